#!/usr/bin/env python3
"""Proof behind the func-mode setup exception on scan_in[6:0].

For every scan flop cell in the netlist, the Liberty next-state function is evaluated over all inputs with
SE held at the func value: SI must not change the next state. Every SE pin of the netlist must reach the
port scan_en through buffers only, so that the SDC's case analysis holds all of them at that value.
"""
import argparse
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).absolute().parent))
import check_scan  # noqa: E402


def evaluate(function, values):
    expression = function
    for token in ("!", "*", "+", "^"):
        expression = expression.replace(token, {"!": " not ", "*": " and ", "+": " or ", "^": " != "}[token])
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) - {"not", "and", "or"}, key=len,
                   reverse=True)
    for name in names:
        if name not in values:
            raise check_scan.CheckError(f"function {function!r} uses {name}, which is not an input")
    return bool(eval(expression, {"__builtins__": {}}, dict(values)))


def scan_input_matters(cell_name, cell, enable_value):
    flop = cell["ff"]
    if not flop or "next_state" not in flop:
        raise check_scan.CheckError(f"{cell_name} has no next_state in Liberty")
    inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
    for pin in ("SE", "SI"):
        if pin not in inputs:
            raise check_scan.CheckError(f"{cell_name} has no pin {pin}")
    others = [pin for pin in inputs if pin not in ("SE", "SI")]
    for bits in itertools.product((False, True), repeat=len(others)):
        values = dict(zip(others, bits))
        values["SE"] = enable_value
        results = {evaluate(flop["next_state"], {**values, "SI": scan_bit}) for scan_bit in (False, True)}
        if len(results) > 1:
            return values
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", type=Path, default=check_scan.DEFAULT_NETLIST)
    parser.add_argument("--enable", type=int, default=0, choices=(0, 1),
                        help="SE value to hold (func holds 0; 1 must fail)")
    arguments = parser.parse_args()
    if not arguments.netlist.exists():
        print(f"FAIL netlist {arguments.netlist} not found")
        return 1

    try:
        netlist = check_scan.Netlist(arguments.netlist)
        used = {cell for cell, _ in netlist.instances.values()}
        scan_cells = sorted(cell for cell in used if cell.startswith("SDFH"))
        if not scan_cells:
            print("FAIL no scan flop in the netlist")
            return 1
        library = check_scan.read_liberty(set(used) & {cell for cell in used if "_ASAP7_75t_" in cell})
        failures = 0
        for cell in scan_cells:
            witness = scan_input_matters(cell, library[cell], bool(arguments.enable))
            if witness is None:
                print(f"PASS {cell}: next state independent of SI with SE={arguments.enable}")
            else:
                print(f"FAIL {cell}: SI changes the next state with SE={arguments.enable} at {witness}")
                failures += 1

        design = check_scan.Design(netlist, library)
        # Spare flops have SE tied low and join no chain
        flops = [name for name, (cell, _) in netlist.instances.items()
                 if cell.startswith("SDFH") and not name.startswith("spare_")]
        stray = []
        for name in flops:
            origin, inversions = design.source(design.pin_net(name, "SE"))
            if origin != "scan_en" or inversions % 2:
                stray.append(f"{name} ({origin}, {inversions} inversions)")
        if stray:
            print(f"FAIL {len(stray)} of {len(flops)} SE pins do not follow scan_en, for example {stray[0]}")
            failures += 1
        else:
            print(f"PASS all {len(flops)} SE pins follow scan_en through buffers")
    except check_scan.CheckError as error:
        print(f"FAIL {error}")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
