#!/usr/bin/env python3
"""Keeps flow results whose inputs are unchanged in content, and removes the rest.

ORFS decides by file dates, and a fresh checkout is newer than any result. Each stage gets a hash of its
scripts, of the configuration lines it reads and of the previous stage's hash. Where the hash matches the one
recorded with the results, the stage's files are touched in order, so make sees them as current; from the first
stage that differs, the stage's files and all later ones are removed.

Usage: stamps.py [--config FILE] RESULTS_DIR VAR=VALUE...   (the make variables that change results, such as TAPS)
       stamps.py --accept [--config FILE] RESULTS_DIR VAR=VALUE...   records the present hashes for the results as they are
The configuration is flow/config.mk unless --config names another; a configuration that includes flow/config.mk
reads its lines first. The synthesis stage hashes the sources under MORESCA_RTL_DIR (default rtl).
"""
import glob
import hashlib
import os
import re
import sys
import time

FLOW = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(FLOW)

# Stages in order: result prefixes, own scripts and the configuration variables they read
STAGES = [
    ("synth", ["1_", "mem.json", "clock_period.txt"], ["{MORESCA_RTL_DIR}/*.sv", "flow/moresca_dpd.sdc"],
     ["DESIGN_NAME", "DESIGN_NICKNAME", "PLATFORM", "VERILOG_FILES", "MORESCA_SDC", "SDC_FILE",
      "ABC_CLOCK_PERIOD_IN_PS", "ADDITIONAL_LEFS", "ADDITIONAL_LIBS", "CORNER", "CORNERS", "SLOW_LIB_FILES",
      "FAST_LIB_FILES", "VERILOG_TOP_PARAMS", "SYNTH_HDL_FRONTEND", "ASAP7_USE_VT", "ADDER_MAP_FILE",
      "SYNTH_ARGS", "TAPS"]),
    ("floorplan", ["2_"], ["flow/floorplan.py", "flow/footprint.tcl", "flow/post_floorplan.tcl",
                           "flow/scan_flops.tcl", "flow/check_constraints.tcl", "flow/check_macros.tcl",
                           "flow/tapcell.tcl", "flow/pdn.tcl", "flow/post_pdn.tcl", "flow/check_supplies.tcl"],
     ["DIE_AREA", "CORE_AREA", "FOOTPRINT_TCL", "POST_FLOORPLAN_TCL", "POST_MACRO_PLACE_TCL", "TAPCELL_TCL",
      "PDN_TCL", "POST_PDN_TCL"]),
    ("place", ["3_", "scan_chains.txt", "spares.txt"], ["flow/spares.tcl", "flow/scan_chains.tcl", "flow/port_buffers.tcl",
                                                        "flow/post_global_place.tcl",
                       "flow/pre_resize.tcl", "flow/post_detail_place.tcl"],
     ["GPL_ROUTABILITY_DRIVEN", "GPL_TIMING_DRIVEN", "PLACE_DENSITY", "POST_GLOBAL_PLACE_TCL", "MORESCA_SPARES",
      "PRE_RESIZE_TCL", "POST_DETAIL_PLACE_TCL", "TNS_END_PERCENT", "SETUP_MOVE_SEQUENCE", "SKIP_LAST_GASP",
      "MAX_FANOUT", "PLACE_DENSITY_LB_ADDON", "CELL_PAD_IN_SITES_GLOBAL_PLACEMENT",
      "CELL_PAD_IN_SITES_DETAIL_PLACEMENT", "SLEW_MARGIN", "CAP_MARGIN"]),
    ("cts", ["4_"], ["flow/set_rc.tcl", "flow/pre_cts.tcl", "flow/clock_leaves.tcl", "flow/sram_clocks.tcl",
                     "flow/post_cts.tcl", "flow/clock_balance.tcl"],
     ["CTS_BUF_LIST", "CTS_ARGS", "PRE_CTS_TCL", "SKIP_CTS_REPAIR_TIMING", "HOLD_SLACK_MARGIN",
      "SETUP_SLACK_MARGIN", "POST_CTS_TCL"]),
    ("route", ["5_", "route.guide"], ["flow/pre_global_route.tcl", "flow/route_layers.tcl", "flow/post_global_route.tcl",
                                       "flow/pre_detail_route.tcl", "flow/post_detail_route.tcl"],
     ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL",
      "PRE_DETAIL_ROUTE_TCL", "POST_DETAIL_ROUTE_TCL", "ROUTING_LAYER_ADJUSTMENT", "DETAILED_ROUTE_ARGS",
      "SKIP_ANTENNA_REPAIR", "SKIP_ANTENNA_REPAIR_POST_DRT", "DETAILED_ROUTE_END_ITERATION",
      "SKIP_INCREMENTAL_REPAIR", "GLOBAL_ROUTE_ARGS"]),
    ("final", ["6_"], ["flow/pre_final_report.tcl"],
     ["PRE_FINAL_REPORT_TCL", "SKIP_REPORT_METRICS", "GDS_ALLOW_EMPTY", "USE_FILL"]),
]


def config_lines(path):
    """The configuration's variable lines, with those of an included configuration from this folder first."""
    values = {}
    for line in open(path):
        included = re.match(r"\s*include\s+.*?([\w.]+\.mk)\s*$", line)
        if included:
            values.update(config_lines(os.path.join(FLOW, included.group(1))))
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def config_values(path, overrides):
    values = config_lines(path)
    values.update(overrides)
    return values


def stage_hashes(values):
    known = {name for stage in STAGES for name in stage[3]}
    # A variable that no stage claims goes to synthesis, so a new setting never leaves results stale.
    unclaimed = sorted(set(values) - known - {"FLOW_DIR", "PROJECT_DIR"})
    previous = ""
    hashes = []
    for index, (name, _, scripts, variables) in enumerate(STAGES):
        digest = hashlib.sha256(previous.encode())
        for pattern in scripts:
            pattern = pattern.format(MORESCA_RTL_DIR=values.get("MORESCA_RTL_DIR", "rtl"))
            for path in sorted(glob.glob(os.path.join(PROJECT, pattern))):
                digest.update(os.path.relpath(path, PROJECT).encode())
                digest.update(open(path, "rb").read())
        for variable in variables + (unclaimed if index == 0 else []):
            digest.update(f"{variable}={values.get(variable, '')}\n".encode())
        previous = digest.hexdigest()
        hashes.append(previous)
    return hashes


def stage_files(results, prefixes):
    files = []
    for prefix in prefixes:
        files += glob.glob(os.path.join(results, prefix + "*"))
    return sorted(files, key=os.path.getmtime)


def main():
    arguments = sys.argv[1:]
    accept = arguments[:1] == ["--accept"]
    if accept:
        arguments = arguments[1:]
    config = os.path.join(FLOW, "config.mk")
    if arguments[:1] == ["--config"]:
        config = os.path.join(PROJECT, arguments[1])
        arguments = arguments[2:]
    results = arguments[0]
    overrides = dict(argument.split("=", 1) for argument in arguments[1:])
    values = config_values(config, overrides)
    hashes = stage_hashes(values)
    os.makedirs(results, exist_ok=True)
    stamp_path = os.path.join(results, "stage_hashes.txt")
    recorded = {}
    if os.path.exists(stamp_path):
        for line in open(stamp_path):
            name, digest = line.split()
            recorded[name] = digest

    if accept:
        with open(stamp_path, "w") as stamp:
            for (name, _, _, _), digest in zip(STAGES, hashes):
                stamp.write(f"{name} {digest}\n")
        print("stamps: present results recorded as current")
        return

    stale = False
    now = time.time()
    kept = []
    for (name, prefixes, _, _), digest in zip(STAGES, hashes):
        files = stage_files(results, prefixes)
        if not stale and recorded.get(name) == digest and files:
            for path in files:
                now += 0.001
                os.utime(path, (now, now))
            kept.append(name)
            continue
        stale = True
        for path in files:
            os.remove(path)
    with open(stamp_path, "w") as stamp:
        for (name, _, _, _), digest in zip(STAGES, hashes):
            stamp.write(f"{name} {digest}\n")
    print(f"stamps: kept {', '.join(kept) or 'nothing'}; from "
          f"{next((stage[0] for stage in STAGES if stage[0] not in kept), 'none')} on the flow runs again")


if __name__ == "__main__":
    main()
