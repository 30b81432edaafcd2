#!/usr/bin/env python3
"""Scan flush of moresca_dpd: every chain traced in the netlist, then shifted in Verilator."""
import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).absolute().parents[1]
BUILD = ROOT / "build" / "scan" / "flush"
DEFAULT_NETLIST = ROOT / "build" / "flow" / "results" / "asap7" / "moresca_dpd" / "base" / "6_final.v"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_OF_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

CHAIN_CLOCKS = ["clk"] * 7 + ["axi_clk"]
EXTRA_BITS = 64

# The kit's ICG model relies on timing-check delayed nets that Verilator never drives, so a behavioural
# cell with the same pins is compiled instead.
ICG_MODEL = """\
module {name} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


class CheckError(Exception):
    pass


# Liberty

def liberty_files(cells):
    vts = set()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if match:
            vts.add(VT_OF_SUFFIX[match.group(1)])
    files = []
    for vt in sorted(vts):
        for family in LIBERTY_FAMILIES:
            found = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{family}_{vt}_SS_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no {family} {vt} Liberty file in {LIBERTY_DIR}")
            files.append(found[-1])
    return files


LIBERTY_ITEM = re.compile(
    r'^\s*(cell|pin|ff|latch|statetable|bus)\s*\(\s*"?([^)"]*)"?\s*\)'
    r'|^\s*(direction|function|clocked_on|next_state|clear|preset|data_in|enable)\s*:\s*"?([^";]*)"?\s*;', re.M)


def read_liberty(cells):
    """Pins, directions, functions and flop groups of the cells that the netlist uses."""
    library = {}
    for path in liberty_files(cells):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        target = None
        for match in LIBERTY_ITEM.finditer(text):
            group, name, attribute, value = match.groups()
            if group == "cell":
                cell = {"pins": {}, "ff": None, "latch": None, "unsupported": []} if name in cells else None
                if cell is not None:
                    library[name] = cell
                target = None
            elif cell is None:
                continue
            elif group == "pin":
                target = cell["pins"].setdefault(name, {})
            elif group == "ff":
                target = cell["ff"] = {"state": name.split(",")[0].strip()}
            elif group == "latch":
                target = cell["latch"] = {"state": name.split(",")[0].strip()}
            elif group:
                cell["unsupported"].append(group)
                target = None
            elif target is not None:
                target[attribute] = value.strip()
    return library


def verilog_expression(function, pins):
    """A Liberty function as a Verilog expression over the cell's pins."""
    if function.strip() in ("0", "1"):
        return "1'b" + function.strip()
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*&+|^()]|\S", function)
    out = []
    for token in tokens:
        if token in pins:
            out.append(token)
        elif token in ("!", "*", "&", "+", "|", "^", "(", ")"):
            out.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        else:
            raise CheckError(f"Liberty function {function!r}: cannot translate {token!r}")
    return " ".join(out)


def cell_models(used, library):
    """Verilog models of the standard cells, from their Liberty functions."""
    models = []
    for name in sorted(used):
        if name.startswith("ICG"):
            models.append(ICG_MODEL.format(name=name))
            continue
        cell = library.get(name)
        if cell is None:
            if used[name]:
                raise CheckError(f"no Liberty cell or model for {name}")
            models.append(f"module {name};\nendmodule\n")
            continue
        if cell["unsupported"]:
            raise CheckError(f"{name}: Liberty groups {cell['unsupported']} have no model here")
        inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
        outputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "output"]
        ports = [f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs]
        body = []
        known = set(inputs)
        flop = cell["ff"]
        if flop:
            if "clear" in flop or "preset" in flop:
                raise CheckError(f"{name}: flops with clear or preset have no model here")
            clock = flop.get("clocked_on", "")
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", clock):
                raise CheckError(f"{name}: clock {clock!r} has no model here")
            body.append(f"  reg {flop['state']};")
            body.append(f"  always @(posedge {clock}) {flop['state']} <= "
                        f"{verilog_expression(flop['next_state'], known)};")
            known.add(flop["state"])
        latch = cell["latch"]
        if latch:
            body.append(f"  reg {latch['state']};")
            body.append(f"  always_latch if ({verilog_expression(latch['enable'], known)}) {latch['state']} = "
                        f"{verilog_expression(latch['data_in'], known)};")
            known.add(latch["state"])
        for pin in outputs:
            function = cell["pins"][pin].get("function")
            if function is None:
                raise CheckError(f"{name}/{pin} has no function")
            body.append(f"  assign {pin} = {verilog_expression(function, known)};")
        models.append(f"module {name} ({', '.join(ports)});\n" + "\n".join(body) + "\nendmodule\n")
    return "\n".join(models)


# Netlist

TOKEN = re.compile(r"(\s+|//[^\n]*|/\*.*?\*/)|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
                   r"|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\].,;:={}])", re.S)


class Netlist:
    def __init__(self, path):
        self.text = path.read_text()
        self.instances = {}
        self.spans = {}
        self.ports = {}
        self.assigns = []
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                raise CheckError(f"unparsed netlist text at line {self.line(position)}")
            position = match.end()
            if match.group(1):
                continue
            kind = ("escaped", "name", "number", "symbol")[[match.group(i) is not None for i in (2, 3, 4, 5)].index(True)]
            self.tokens.append((kind, match.group(match.lastindex), match.start()))
        if position != len(self.text):
            raise CheckError(f"unparsed netlist text at line {self.line(position)}")
        self.index = 0
        self.parse()

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "", len(self.text))

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise CheckError(f"netlist line {self.line(token[2])}: expected {value or 'more'}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        token = self.take()
        if token[0] not in ("name", "escaped"):
            raise CheckError(f"netlist line {self.line(token[2])}: expected a name, found {token[1]!r}")
        return token[1]

    def net(self):
        """One connection: a net, a bit of a bus, a constant or a concatenation (as a tuple)."""
        if self.peek()[1] == "{":
            self.take("{")
            parts = [self.net()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.net())
            self.take("}")
            return tuple(parts)
        if self.peek()[0] == "number":
            return "const:" + self.take()[1]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            bit = self.take()[1]
            self.take("]")
            name = f"{name}[{bit}]"
        return name

    def parse(self):
        self.take("module")
        self.identifier()
        self.take("(")
        while self.peek()[1] != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            kind, value, start = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.take()
                width = None
                if self.peek()[1] == "[":
                    self.take("[")
                    high = int(self.take()[1])
                    self.take(":")
                    low = int(self.take()[1])
                    self.take("]")
                    width = (high, low)
                names = [self.identifier()]
                while self.peek()[1] == ",":
                    self.take(",")
                    names.append(self.identifier())
                self.take(";")
                if value != "wire":
                    for name in names:
                        self.ports[name] = (value, width)
            elif value == "assign":
                self.take()
                target = self.net()
                self.take("=")
                source = self.net()
                self.take(";")
                self.assigns.append((target, source))
            elif kind in ("name", "escaped"):
                cell = self.identifier()
                name = self.identifier()
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    pins[pin] = self.net() if self.peek()[1] != ")" else None
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                end = self.take(";")[2] + 1
                self.instances[name] = (cell, pins)
                self.spans[name] = (start, end)
            else:
                raise CheckError(f"unparsed netlist statement at line {self.line(start)}: {value!r}")
        if self.index != len(self.tokens):
            raise CheckError(f"unparsed netlist text after endmodule at line {self.line(self.peek()[2])}")


# Chain trace

class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.loads = {}
        self.driver = {}
        self.kinds = {}
        for name, (cell, pins) in netlist.instances.items():
            kind = self.kind(cell)
            for pin, net in pins.items():
                if not isinstance(net, str):
                    continue
                direction = library.get(cell, {}).get("pins", {}).get(pin, {}).get("direction")
                if kind == "gate" and pin == "GCLK":
                    direction = "output"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for number, (target, source) in enumerate(netlist.assigns):
            if not isinstance(target, str) or not isinstance(source, str):
                raise CheckError(f"assign {target} = {source} is not between two single nets")
            name = f"assign:{number}"
            netlist.instances[name] = ("assign", {"A": source, "Y": target})
            self.driver[target] = (name, "Y")
            self.loads.setdefault(source, []).append((name, "A"))

    def kind(self, cell):
        """flop, buffer, inverter, gate (ICG) or other."""
        if cell not in self.kinds:
            self.kinds[cell] = self.classify(cell)
        return self.kinds[cell]

    def classify(self, cell):
        if cell == "assign":
            return "buffer"
        if cell.startswith("SDFH"):
            return "flop"
        if cell.startswith("ICG"):
            return "gate"
        if self.library.get(cell, {}).get("latch"):
            return "latch"
        pins = self.library.get(cell, {}).get("pins", {})
        inputs = [pin for pin, data in pins.items() if data.get("direction") == "input"]
        outputs = [data for data in pins.values() if data.get("direction") == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            function = outputs[0].get("function", "").replace(" ", "").strip("()")
            if function == inputs[0]:
                return "buffer"
            if function in (f"!{inputs[0]}", f"!({inputs[0]})"):
                return "inverter"
        return "other"

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def pin_net(self, instance, pin):
        return self.netlist.instances[instance][1].get(pin)

    def single_output(self, instance):
        cell = self.cell(instance)
        if cell == "assign":
            return "Y"
        outputs = [pin for pin, data in self.library[cell]["pins"].items() if data.get("direction") == "output"]
        return outputs[0]

    def source(self, net):
        """Walks back through buffers and inverters: (driving instance and pin, or port name; inversions)."""
        inversions = 0
        for _ in range(64):
            if self.netlist.ports.get(net, ("",))[0] == "input":
                return net, inversions
            if net is None or net not in self.driver:
                return None, inversions
            instance, pin = self.driver[net]
            kind = self.kind(self.cell(instance))
            if kind not in ("buffer", "inverter"):
                return (instance, pin), inversions
            inversions += kind == "inverter"
            input_pin = "A" if self.cell(instance) == "assign" else \
                [p for p, d in self.library[self.cell(instance)]["pins"].items() if d.get("direction") == "input"][0]
            net = self.pin_net(instance, input_pin)
        raise CheckError(f"buffer loop behind {net}")

    def clock_of(self, instance, cache):
        net = self.pin_net(instance, "CLK")
        trail = []
        while True:
            if net in cache:
                clock = cache[net]
                break
            trail.append(net)
            origin, inversions = self.source(net)
            if isinstance(origin, str):
                clock = origin if inversions % 2 == 0 else f"inverted {origin}"
                break
            if origin is None or self.kind(self.cell(origin[0])) != "gate":
                clock = "none"
                break
            net = self.pin_net(origin[0], "CLK")
        for name in trail:
            cache[name] = clock
        return clock

    def port_bit(self, port, bit):
        name = f"{port}[{bit}]"
        direction, width = self.netlist.ports.get(port, (None, None))
        if width is None:
            raise CheckError(f"netlist has no port {port}[7:0]")
        self.netlist.ports[name] = (direction, None)
        return name

    def chain_ends(self):
        """The AND gate behind each scan_out bit: (instance, data pin) -> (chain, inversions after it)."""
        ends = {}
        for chain in range(len(CHAIN_CLOCKS)):
            origin, inversions = self.source(self.port_bit("scan_out", chain))
            if not isinstance(origin, tuple) or not self.cell(origin[0]).startswith("AND2"):
                raise CheckError(f"scan_out[{chain}] is not driven by an AND gate with scan_en (driver {origin})")
            instance = origin[0]
            data_pins = []
            for pin in ("A", "B"):
                enable, enable_inversions = self.source(self.pin_net(instance, pin))
                if enable == "scan_en" and enable_inversions % 2 == 0:
                    continue
                data_pins.append(pin)
            if len(data_pins) != 1:
                raise CheckError(f"scan_out[{chain}]: AND gate {instance} does not take scan_en on one input")
            ends[(instance, data_pins[0])] = (chain, inversions)
        return ends

    def reach(self, net, ends):
        """SI pins and chain ends that a net reaches through buffers and inverters."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                kind = self.kind(self.cell(instance))
                if (instance, pin) in ends or (kind == "flop" and pin == "SI"):
                    found.append((instance, pin, inversions))
                elif kind in ("buffer", "inverter") or kind == "latch" and pin == "D":
                    output = self.pin_net(instance, self.single_output(instance))
                    if isinstance(output, str):
                        queue.append((output, inversions + (kind == "inverter")))
        return found

    def trace(self):
        self.port_bit("scan_in", 0)
        ends = self.chain_ends()
        clocks = {}
        # Spare flops (the 1.25 GHz grade's spare cells) belong to no chain
        flops = [name for name, (cell, _) in self.netlist.instances.items()
                 if self.kind(cell) == "flop" and not name.startswith("spare_")]
        self.spare_flops = {name for name, (cell, _) in self.netlist.instances.items()
                            if self.kind(cell) == "flop" and name.startswith("spare_")}
        flop_clock = {name: self.clock_of(name, clocks) for name in flops}
        chains = []
        problems = []
        placed = set()
        for chain, expected_clock in enumerate(CHAIN_CLOCKS):
            members = []
            inversions = 0
            net = self.port_bit("scan_in", chain)
            problem = None
            while True:
                found = self.reach(net, ends)
                if len(found) != 1:
                    where = f"after {members[-1]}" if members else "at scan_in"
                    problem = f"broken {where}: {len(found)} scan inputs reached"
                    break
                instance, pin, hop_inversions = found[0]
                inversions += hop_inversions
                if (instance, pin) in ends:
                    end_chain, end_inversions = ends[(instance, pin)]
                    inversions += end_inversions
                    if end_chain != chain:
                        problem = f"ends at scan_out[{end_chain}]"
                    break
                if instance in placed:
                    problem = f"reaches {instance} a second time"
                    break
                if instance in self.spare_flops:
                    problem = f"reaches the spare flop {instance}"
                    break
                placed.add(instance)
                members.append(instance)
                inversions += 1
                net = self.pin_net(instance, "QN")
            wrong = [name for name in members if flop_clock[name] != expected_clock]
            if problem is None and wrong:
                problem = f"{len(wrong)} flops not on {expected_clock}, for example {wrong[0]} on {flop_clock[wrong[0]]}"
            chains.append({"clock": expected_clock, "flops": members, "parity": inversions % 2, "problem": problem})

        # Expected lengths
        for clock in sorted(set(CHAIN_CLOCKS)):
            indices = [index for index, name in enumerate(CHAIN_CLOCKS) if name == clock]
            total = sum(1 for name in flops if flop_clock[name] == clock)
            shortest = total // len(indices)
            longest = -(-total // len(indices))
            for index in indices:
                length = len(chains[index]["flops"])
                if chains[index]["problem"] is None and not shortest <= length <= longest:
                    chains[index]["problem"] = f"length {length}, expected {shortest} to {longest} of {total} {clock} flops"
        unclocked = [name for name in flops if flop_clock[name] not in CHAIN_CLOCKS]
        if unclocked:
            problems.append(f"{len(unclocked)} flops on neither clock, for example {unclocked[0]} ({flop_clock[unclocked[0]]})")
        missing = [name for name in flops if name not in placed]
        if missing:
            problems.append(f"{len(missing)} flops on no chain, for example {missing[0]}")
        return chains, problems


# Flush simulation

def simulate(netlist_path, models, chains, threads):
    BUILD.mkdir(parents=True, exist_ok=True)
    (BUILD / "cells.v").write_text(models)
    memories = sorted((ROOT / "tb" / "models").glob("*.sv"))
    harness = ROOT / "tests" / "scan" / "harness.sv"
    for path in [*memories, harness]:
        if not path.exists():
            raise CheckError(f"missing {path}")

    cycles = max(len(chain["flops"]) for chain in chains) + EXTRA_BITS
    patterns = []
    for index, chain in enumerate(chains):
        generator = random.Random(index + 1)
        patterns.append([generator.getrandbits(1) for _ in range(cycles)])
    stimulus = BUILD / "stimulus.hex"
    stimulus.write_text("".join(f"{sum(patterns[i][cycle] << i for i in range(len(chains))):02x}\n"
                                for cycle in range(cycles)))

    objects = BUILD / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_harness",
               "--Mdir", str(objects), "-o", "flush", "--x-assign", "fast", "--x-initial", "fast",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-MULTIDRIVEN",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               str(netlist_path), str(BUILD / "cells.v"), *map(str, memories), str(harness)]
    started = time.time()
    build = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (BUILD / "verilator.log").write_text(build.stdout)
    if build.returncode != 0:
        print(build.stdout[-3000:])
        raise CheckError(f"Verilator build failed (log in {BUILD / 'verilator.log'})")
    print(f"Verilator build: {time.time() - started:.0f} s")

    response = BUILD / "response.hex"
    run = subprocess.run([str(objects / "flush"), f"+stimulus={stimulus}", f"+response={response}",
                          f"+cycles={cycles}"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode != 0:
        print(run.stdout[-3000:])
        raise CheckError("flush simulation failed")
    lines = response.read_text().split()
    if len(lines) != cycles or any(not re.fullmatch(r"[0-9a-f]{2}", line) for line in lines):
        raise CheckError(f"response has {len(lines)} lines of {cycles}, or unknown values")
    observed = [int(line, 16) for line in lines]

    # scan_out in cycle c must be scan_in of cycle c - length, inverted once per inverting stage
    results = []
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        bits = [(value >> index) & 1 for value in observed]
        expected = [patterns[index][cycle - length] ^ chain["parity"] for cycle in range(length, length + EXTRA_BITS)]
        if bits[length:length + EXTRA_BITS] == expected:
            results.append(None)
            continue
        delays = [delay for delay in range(cycles - EXTRA_BITS + 1)
                  for polarity in (0, 1)
                  if bits[delay:delay + EXTRA_BITS] == [bit ^ polarity for bit in patterns[index][:EXTRA_BITS]]]
        results.append(f"pattern seen after {delays[0]} cycles" if delays else "pattern never seen at scan_out")
    return results


# Mutations that the check must catch

def mutate(netlist, design, chains, kind):
    text = netlist.text

    def rewire(instance, pin, new):
        start, end = netlist.spans[instance]
        statement = text[start:end]
        changed, count = re.subn(rf"\.{pin}\(\s*[^)]*?\s*\)", f".{pin}({new})", statement)
        if count != 1:
            raise CheckError(f"cannot rewire {instance}/{pin}")
        return start, end, changed

    edits = []
    if kind == "swap":
        first = chains[0]["flops"][10]
        second = chains[7]["flops"][10]
        first_net, second_net = design.pin_net(first, "SI"), design.pin_net(second, "SI")
        edits = [rewire(first, "SI", escape(second_net)), rewire(second, "SI", escape(first_net))]
        description = f"SI of {first} (chain 0) and {second} (chain 7) swapped"
    elif kind == "cut":
        victim = chains[3]["flops"][len(chains[3]["flops"]) // 2]
        edits = [rewire(victim, "SI", "1'b0")]
        description = f"SI of {victim} (chain 3) tied low"
    else:
        victim = chains[5]["flops"][len(chains[5]["flops"]) // 2]
        edits = [rewire(victim, "SE", "1'b0")]
        description = f"SE of {victim} (chain 5) tied low"
    for start, end, changed in sorted(edits, reverse=True):
        text = text[:start] + changed + text[end:]
    BUILD.mkdir(parents=True, exist_ok=True)
    path = BUILD / f"mutated_{kind}.v"
    path.write_text(text)
    return path, description


def escape(net):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net):
        return net
    return f"\\{net} "


def check(netlist_path, threads, trace_only=False):
    started = time.time()
    netlist = Netlist(netlist_path)
    used = {}
    for cell, pins in netlist.instances.values():
        used[cell] = used.get(cell, False) or bool(pins)
    standard = {cell: connected for cell, connected in used.items() if cell.endswith(tuple(
        f"_ASAP7_75t_{suffix}" for suffix in VT_OF_SUFFIX))}
    macros = sorted(set(used) - set(standard))
    library = read_liberty(set(standard))
    design = Design(netlist, library)
    chains, problems = design.trace()
    print(f"Netlist {netlist_path}: {len(netlist.instances)} instances, macros {', '.join(macros)}, "
          f"traced in {time.time() - started:.0f} s")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems or any(chain["problem"] for chain in chains):
        for index, chain in enumerate(chains):
            status = f"FAIL {chain['problem']}" if chain["problem"] else "traced"
            print(f"chain {index}  {chain['clock']:<7} {len(chain['flops']):5d} flops  {status}")
        traced = sum(1 for chain in chains if not chain["problem"])
        print(f"0 of {len(chains)} chains pass ({traced} traced, no flush run on a broken netlist)")
        return 1, netlist, design, chains

    if trace_only:
        return 0, netlist, design, chains
    results = simulate(netlist_path, cell_models(standard, library), chains, threads)
    for index, (chain, result) in enumerate(zip(chains, results)):
        status = "PASS" if result is None else f"FAIL {result}"
        print(f"chain {index}  {chain['clock']:<7} {len(chain['flops']):5d} flops  "
              f"{'inverting' if chain['parity'] else 'non-inverting'}  {status}")
    passed = results.count(None)
    print(f"{passed} of {len(chains)} chains pass ({time.time() - started:.0f} s)")
    return (0 if passed == len(chains) else 1), netlist, design, chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", type=Path, default=DEFAULT_NETLIST)
    parser.add_argument("--mutate", choices=("swap", "cut", "scan-enable"),
                        help="check a copy with one fault put in (the check must fail)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--work", type=Path, help="folder for generated files (default build/scan/flush); "
                        "checks that run side by side need folders of their own")
    arguments = parser.parse_args()
    global BUILD
    if arguments.work:
        BUILD = arguments.work.resolve()

    if shutil.which("verilator") is None:
        print("FAIL verilator not found")
        return 1
    if not arguments.netlist.exists():
        print(f"FAIL netlist {arguments.netlist} not found")
        return 1
    try:
        status, netlist, design, chains = check(arguments.netlist, arguments.threads, bool(arguments.mutate))
        if arguments.mutate:
            if status != 0:
                print("FAIL the netlist chains must trace before a mutated copy means anything")
                return 1
            path, description = mutate(netlist, design, chains, arguments.mutate)
            print(f"\nMutated copy {path}: {description}")
            status = check(path, arguments.threads)[0]
    except CheckError as error:
        print(f"FAIL {error}")
        return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
