#!/usr/bin/env python3
"""Mutants of the clipping monitor (release 1.1) against the patched testbench (Verilator)."""
import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).absolute().parents[1]
sys.path.insert(0, str(ROOT))

from tests.cell_models import ICG_MODEL  # noqa: E402

SOURCES = ROOT / "build" / "clip" / "src"
BUILD = ROOT / "build" / "clip" / "mutants"
RUNS = ["clipped", "registers", "sync_swap", "core_reset", "axi_reset"]
RUN_TIMEOUT = 120

DATAPATH = "rtl/dpd_datapath.sv"
REGS = "rtl/dpd_regs.sv"
OUT_OF_RANGE = "return value[18] ? value[17:11] != 7'h7f : value[17:11] != 7'd0;"
DAC_CLIP = "dac_clip <= valid_pipe[10] & (clipped[0] | clipped[1]);"
CLEAR = "clipped <= clipped & ~req_wdata[9];"
IRQ_TERM = "| clipped & irq_enable[2];"
STATUS_WORD = "{22'd0, clipped, capture_error,"

# Each mutant is a list of (file, text, replacement), and every text must occur exactly once
MUTANTS = {
    "upper_bound_2047": [(DATAPATH, OUT_OF_RANGE,
                          "return value[18] ? value[17:11] != 7'h7f : value[17:0] > 18'd2046;")],
    "upper_bound_4096": [(DATAPATH, OUT_OF_RANGE,
                          "return value[18] ? value[17:11] != 7'h7f : value[17:12] != 6'd0;")],
    "lower_bound_2048": [(DATAPATH, OUT_OF_RANGE,
                          "return value[18] ? value[17:0] <= 18'h3f800 : value[17:11] != 7'd0;")],
    "lower_bound_4097": [(DATAPATH, OUT_OF_RANGE,
                          "return value[18] ? value[17:12] != 6'h3f : value[17:11] != 7'd0;")],
    "valid_ignored": [(DATAPATH, DAC_CLIP, "dac_clip <= clipped[0] | clipped[1];")],
    "valid_of_next_sample": [(DATAPATH, DAC_CLIP, "dac_clip <= valid_pipe[9] & (clipped[0] | clipped[1]);")],
    "parts_and": [(DATAPATH, DAC_CLIP, "dac_clip <= valid_pipe[10] & (clipped[0] & clipped[1]);")],
    "i_only": [(DATAPATH, DAC_CLIP, "dac_clip <= valid_pipe[10] & clipped[0];")],
    "q_only": [(DATAPATH, DAC_CLIP, "dac_clip <= valid_pipe[10] & clipped[1];")],
    "dac_clip_reset_lost": [(DATAPATH, "      dac_clip <= 1'b0;\n", "")],
    "clear_wrong_bit": [(REGS, CLEAR, "clipped <= clipped & ~req_wdata[8];")],
    "clear_any_write": [(REGS, CLEAR, "clipped <= 1'b0;")],
    "clear_never": [(REGS, CLEAR, "clipped <= clipped;")],
    "clear_lane_0": [(REGS, CLEAR, "clipped <= clipped;"),
                     (REGS, "update_done <= update_done & ~req_wdata[3];",
                      "update_done <= update_done & ~req_wdata[3];\n        " + CLEAR)],
    "clear_wins": [(REGS, "if (dac_clip) begin",
                    "if (dac_clip && !(accept_write && select_status && req_wstrb[1] && req_wdata[9])) begin")],
    "flag_not_held": [(REGS, "if (dac_clip) begin", "begin"),
                      (REGS, "clipped <= 1'b1;", "clipped <= dac_clip;")],
    "flag_reset_lost": [(REGS, "      clipped <= 1'b0;\n", "")],
    "irq_unmasked": [(REGS, IRQ_TERM, "| clipped;")],
    "irq_term_lost": [(REGS, IRQ_TERM, ";")],
    "irq_wrong_enable": [(REGS, IRQ_TERM, "| clipped & irq_enable[1];")],
    "enable_write_lost": [(REGS, "irq_enable <= req_wdata[2:0];", "irq_enable <= {1'b0, req_wdata[1:0]};")],
    "enable_read_lost": [(REGS, "{29'd0, irq_enable}", "{29'd0, 1'b0, irq_enable[1:0]}")],
    "enable_reset_set": [(REGS, "irq_enable <= 3'b000;", "irq_enable <= 3'b100;")],
    "revision_01": [(REGS, "{16'h4D44, 8'h02,", "{16'h4D44, 8'h01,")],
    "status_bit_10": [(REGS, STATUS_WORD, "{21'd0, clipped, 1'b0, capture_error,")],
    "status_bit_lost": [(REGS, STATUS_WORD, "{22'd0, 1'b0, capture_error,")],
}


def prepare(name, edits):
    """Copies the patched sources to build/clip/mutants/NAME and applies the edits."""
    folder = BUILD / name
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(SOURCES, folder / "src")
    for relative, text, replacement in edits:
        path = folder / "src" / relative
        content = path.read_text()
        count = content.count(text)
        if count != 1:
            raise RuntimeError(f"{name}: '{text.strip()}' occurs {count} times in {relative}")
        path.write_text(content.replace(text, replacement))
    return folder


def build(folder, files, jobs, optimize):
    """Builds the bench with Verilator; returns the executable or None."""
    source = folder / "src"
    (folder / "icg.sv").write_text(ICG_MODEL)
    models = sorted((source / "tb" / "models").glob("*.sv"))
    rtl = [source / Path(name).relative_to("build/clip/src") for name in files]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-j", str(jobs), "--top-module", "moresca_dpd_tb", "--Mdir", str(folder / "obj"),
               "-o", "bench"]
    # Compiling the generated C++ without optimization halves the build, and the runs are short.
    if not optimize:
        command += ["-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0"]
    command += [*map(str, models), str(folder / "icg.sv"), *map(str, rtl), str(source / "tb" / "moresca_dpd_tb.sv")]
    with open(folder / "build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    executable = folder / "obj" / "bench"
    return executable if status == 0 and executable.exists() else None


def run(executable, test, period):
    """Runs one test from the project root; returns (passed, first error line)."""
    command = [str(executable), f"+test={test}", f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        return False, f"no end within {RUN_TIMEOUT} s"
    (executable.parent.parent / f"run.{test}.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    failed = any("BENCH FAIL" in line or "$error" in line or line.startswith("%Error") for line in lines)
    passed = result.returncode == 0 and not failed and bool(lines) and lines[-1].strip() == "BENCH PASS"
    errors = [line for line in lines if line.startswith("ERROR") or line.startswith("%Error")]
    return passed, (errors[0] if errors else (lines[-1] if lines else "no output"))


def judge(name, edits, files, period, arguments):
    """Builds one copy and runs the tests until one fails; returns (built, failing test, message)."""
    folder = prepare(name, edits)
    executable = build(folder, files, arguments.jobs, arguments.optimize)
    if executable is None:
        return False, None, f"build failed, see {folder / 'build.log'}"
    for test in arguments.runs:
        passed, message = run(executable, test, period)
        if not passed:
            return True, test, message
    return True, None, "all runs passed"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=4, help="Verilator build threads (2 to 4)")
    parser.add_argument("--runs", nargs="+", default=RUNS, help="bench runs, in the order tried")
    parser.add_argument("--only", nargs="+", default=None, help="mutants to judge, by name")
    parser.add_argument("--optimize", action="store_true", help="compile the bench with Verilator's optimization")
    arguments = parser.parse_args()
    arguments.jobs = max(1, min(arguments.jobs, 4))

    if shutil.which("verilator") is None:
        print("FAIL verilator not found")
        return 1

    status = subprocess.run(["make", "-s", "clip-sources"], cwd=ROOT, capture_output=True, text=True)
    if status.returncode != 0:
        print("FAIL make clip-sources:\n" + status.stdout + status.stderr)
        return 1
    design = json.loads((ROOT / "eco" / "clip" / "design.json").read_text())
    files = design["files"]
    period = design["clocks"][0]["period_ns"]
    selected = arguments.only or list(MUTANTS)
    unknown = [name for name in selected if name not in MUTANTS]
    if unknown:
        print("FAIL unknown mutants: " + " ".join(unknown))
        return 1

    start = time.monotonic()
    built, test, message = judge("clean", [], files, period, arguments)
    print(f"{'clean':22} {'pass' if built and test is None else 'FAIL'}  {message}", flush=True)
    if not built or test is not None:
        print("FAIL the unmutated bench does not pass")
        return 1

    survivors = []
    errors = []
    for name in selected:
        try:
            built, test, message = judge(name, MUTANTS[name], files, period, arguments)
        except RuntimeError as problem:
            built, test, message = False, None, str(problem)
        if not built:
            errors.append(name)
            verdict = "ERROR"
        elif test is None:
            survivors.append(name)
            verdict = "SURVIVED"
        else:
            verdict = f"caught by {test}"
        print(f"{name:22} {verdict:22} {message}", flush=True)

    minutes = (time.monotonic() - start) / 60
    caught = len(selected) - len(survivors) - len(errors)
    print(f"{caught} of {len(selected)} mutants caught, {len(survivors)} survived, {len(errors)} not built, "
          f"{minutes:.1f} min")
    if survivors or errors:
        print("FAIL " + " ".join(survivors + errors))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
