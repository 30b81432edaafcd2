#!/usr/bin/env python3
"""Port timing of the moresca_dpd Liberty models against the extracted netlist, at SS, TT and FF."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).absolute().parents[1]
VIEWS = ROOT / "build" / "flow" / "views"
WORK = ROOT / "build" / "views" / "check_views"
CORNERS = ("ss", "tt", "ff")
TOLERANCE = 10.0

# Each data input gets an arrival from a virtual clock, far enough out that its paths are the worst at every
# endpoint, and the figures are formed as the model writer forms them: setup = data + setup time - capture
# clock latency, hold = capture clock latency - data + hold time. Derates come off first, since the model is
# written without them.
PORT_TIMING = r"""
source $::env(CHECK_CORNERS_TCL)
read_corner_liberty $::env(CHECK_CORNER)
read_verilog $::env(CHECK_NETLIST)
link_design moresca_dpd
read_spef $::env(CHECK_SPEF)

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

set launch 5000
# The launching clock shares axi_clk's period, so that every port clock divides it
create_clock -name port_launch -period [get_property [get_clocks axi_clk] period]
set inputs [all_inputs -no_clocks]
set_input_delay -max $launch -clock port_launch -add_delay $inputs
set_input_delay -min [expr {-$launch}] -clock port_launch -add_delay $inputs

set out [open $::env(CHECK_OUT) w]

# Input setup and hold
foreach port $inputs {
    foreach transition {rise fall} {
        set ends [find_timing_paths -${transition}_from $port -path_delay min_max -group_path_count 100000 \
            -endpoint_path_count 1]
        foreach end $ends {
            set start [[$end path] start_path]
            regexp {^\S+ \S+ [v^](min|max) (\S+)} [$start tag] -> side clock
            if {$clock ne "port_launch"} {
                puts $out "stray [get_full_name $port] [get_full_name [$end pin]] - 0"
                continue
            }
            if {[$end is_output_delay]} {
                puts $out "through [get_full_name $port] [get_full_name [$end pin]] - 0"
                continue
            }
            set latency [sta::time_sta_ui [$end target_clk_delay]]
            set margin [sta::time_sta_ui [$end margin]]
            set target [get_name [$end target_clk]]
            if {$side eq "max"} {
                set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $launch}]
                puts $out "setup [get_full_name $port] $target $transition [expr {$data + $margin - $latency}]"
            } else {
                set data [expr {[sta::time_sta_ui [$end data_arrival_time]] + $launch}]
                puts $out "hold [get_full_name $port] $target $transition [expr {$latency - $data + $margin}]"
            }
        }
    }
}

# Clock to output
foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^])} [$path tag] -> clock edge]} continue
            if {$clock eq "port_launch" || $edge ne "^"} continue
            set arrival [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
            puts $out "output [get_full_name $port] $clock $transition $arrival"
        }
        $paths finish
    }
}
close $out
"""


def liberty_groups(text):
    """Pin timing groups of a Liberty cell: (pin, attributes, tables) for every timing() group."""
    found = []
    stack = []
    pin = None
    timing = None
    table = None
    for token in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;|(\w+)\s*\(\s*"([^)]*)"\s*\)\s*;',
                             text):
        if token.group(1):
            name, argument = token.group(1), token.group(2).strip().strip('"')
            stack.append(name)
            if name == "pin":
                pin = argument
            elif name == "timing":
                timing = ({}, {})
            elif timing is not None:
                table = {}
                timing[1][name] = table
        elif token.group(0) == "}":
            name = stack.pop() if stack else None
            if name == "timing":
                found.append((pin, timing[0], timing[1]))
                timing = None
            elif name == "pin":
                pin = None
            elif timing is not None:
                table = None
        elif token.group(3):
            if timing is not None and table is None:
                timing[0][token.group(3)] = token.group(4).strip()
        elif token.group(5) and table is not None:
            table[token.group(5)] = [float(value) for value in token.group(6).replace('"', "").split(",")]
    return found


def interpolate(table, load):
    values = table["values"]
    if "index_1" not in table:
        return values[0]
    index = table["index_1"]
    for position in range(len(index) - 1):
        if load <= index[position + 1] or position == len(index) - 2:
            low, high = index[position], index[position + 1]
            return values[position] + (values[position + 1] - values[position]) * (load - low) / (high - low)
    return values[0]


def model_figures(path, load):
    figures = {}
    kinds = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}
    tables = {"setup": ("rise_constraint", "fall_constraint"), "hold": ("rise_constraint", "fall_constraint"),
              "output": ("cell_rise", "cell_fall")}
    for pin, attributes, groups in liberty_groups(path.read_text()):
        kind = kinds.get(attributes.get("timing_type"))
        if kind is None:
            if "related_pin" in attributes and attributes.get("timing_type", "combinational") == "combinational":
                figures[("through", attributes["related_pin"], pin, "-")] = 0.0
            continue
        for transition, name in zip(("rise", "fall"), tables[kind]):
            if name in groups:
                figures[(kind, pin, attributes["related_pin"], transition)] = interpolate(groups[name], load)
    return figures


def netlist_figures(corner, args):
    out = WORK / f"{corner}.txt"
    log = WORK / f"{corner}.log"
    out.unlink(missing_ok=True)
    environment = {
        "CHECK_CORNERS_TCL": str(ROOT / "flow" / "views" / "corners.tcl"),
        "CHECK_CORNER": corner,
        "CHECK_NETLIST": str(args.netlist),
        "CHECK_SPEF": str(args.spef),
        "CHECK_SDC": str(args.sdc),
        "CHECK_OUT": str(out),
    }
    script = WORK / "port_timing.tcl"
    script.write_text(PORT_TIMING)
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_splash", "-no_init", "-threads", "2", "-exit", str(script)],
                                env={**os.environ, **environment}, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not out.exists():
        return None
    figures = {}
    for line in out.read_text().splitlines():
        kind, port, clock, transition, value = line.split()
        key = (kind, port, clock, transition)
        value = float(value)
        figures[key] = max(figures.get(key, value), value)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, default=VIEWS, help="folder of the models, netlist and SDC copy")
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--sdc", type=Path)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--model-corner", help="read this corner's model at every corner")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="ps")
    parser.add_argument("--work", type=Path, help="folder for generated files (default build/views/check_views); "
                        "checks that run side by side need folders of their own")
    args = parser.parse_args()
    global WORK
    if args.work:
        WORK = args.work.resolve()
    args.netlist = args.netlist or args.views / "moresca_dpd.v"
    args.spef = args.spef or args.views / "moresca_dpd.spef"
    args.sdc = args.sdc or args.views / "moresca_dpd.sdc"
    WORK.mkdir(parents=True, exist_ok=True)

    failures = []
    for path in (args.netlist, args.spef, args.sdc):
        if not path.exists():
            failures.append(f"no file {path}")
    load = None
    if args.sdc.exists():
        match = re.search(r"^set_load\s+([\d.]+)\s+\[all_outputs\]", args.sdc.read_text(), re.M)
        if match:
            load = float(match.group(1))
        else:
            failures.append(f"no set_load on all outputs in {args.sdc}")

    rows = []
    worst_rows = []
    for corner in args.corners if not failures else []:
        model_path = args.views / f"moresca_dpd_{args.model_corner or corner}.lib"
        if not model_path.exists():
            failures.append(f"no model {model_path}")
            continue
        model = model_figures(model_path, load)
        netlist = netlist_figures(corner, args)
        if netlist is None:
            failures.append(f"{corner}: sta session failed, see {WORK / (corner + '.log')}")
            continue
        for key in netlist:
            if key[0] == "stray":
                failures.append(f"{corner}: worst path from {key[1]} to {key[2]} is not the model's launch")
        netlist = {key: value for key, value in netlist.items() if key[0] != "stray"}

        listing = open(WORK / f"{corner}_arcs.txt", "w")
        counts = {"setup": 0, "hold": 0, "output": 0}
        worst = {kind: (0.0, None) for kind in counts}
        for key in sorted(set(model) | set(netlist)):
            kind, port, clock, transition = key
            if kind == "through":
                failures.append(f"{corner}: combinational path from {port} to {clock} is not compared")
                continue
            if key not in model or key not in netlist:
                side = "model" if key not in model else "netlist"
                failures.append(f"{corner}: {kind} {port} {transition} against {clock} is missing in the {side}")
                continue
            difference = model[key] - netlist[key]
            listing.write(f"{kind} {port} {clock} {transition} {model[key]:.2f} {netlist[key]:.2f} {difference:.2f}\n")
            counts[kind] += 1
            if abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, key)
            if abs(difference) > args.tolerance:
                worst_rows.append((corner, key, model[key], netlist[key], difference))
        listing.close()
        for kind in counts:
            difference, key = worst[kind]
            where = f"{key[1]} {key[3]} / {key[2]}" if key else "-"
            rows.append((corner, kind, counts[kind], difference, where))
        if not any(counts.values()):
            failures.append(f"{corner}: no arcs compared")

    print(f"views {args.views}, parasitics {args.spef}, output load {load} fF")
    if args.model_corner:
        print(f"model of corner {args.model_corner} read at every corner")
    print(f"{'corner':6} {'arc':7} {'arcs':>5} {'worst diff (ps)':>16}  port / clock")
    for corner, kind, count, difference, where in rows:
        print(f"{corner:6} {kind:7} {count:5d} {difference:16.1f}  {where}")
    if worst_rows:
        print(f"\n{len(worst_rows)} arcs differ by more than {args.tolerance:g} ps, largest first:")
        print(f"{'corner':6} {'arc':7} {'port':22} {'clock':8} {'data':5} {'model':>8} {'netlist':>8}")
        for corner, key, model_value, netlist_value, difference in sorted(worst_rows, key=lambda row: -abs(row[4]))[:15]:
            print(f"{corner:6} {key[0]:7} {key[1]:22} {key[2]:8} {key[3]:5} {model_value:8.1f} {netlist_value:8.1f}")
        failures.append(f"{len(worst_rows)} arcs differ by more than {args.tolerance:g} ps")

    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: {len(failures) - 40} more")
    print("views check:", "FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
