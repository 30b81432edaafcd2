#!/usr/bin/env python3
"""Latency and update cycles of moresca_dpd at TAPS = 1, 2 and 3 (Verilator)."""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).absolute().parents[1]
sys.path.insert(0, str(ROOT))

from model import dpd, loop, pa  # noqa: E402
from tests.cell_models import ICG_MODEL  # noqa: E402

BUILD = ROOT / "build" / "taps"
LATENCY = 12
CYCLES_PER_K_SQUARED = 987.655
LOADING = 1024.0



def window(taps):
    """Window image, register values and the model's coefficients for one PA capture."""
    chain = pa.TransmitChain()
    dac = [(i, q, 1) for i, q in pa.quantize(loop.test_signal(1))[:dpd.CAPTURE_SAMPLES]]
    observation = chain.observe(chain.transmit(dac))
    loop_gain = 1 / (chain.feedback_gain * chain.small_signal_gain())
    gain = dpd.pack_complex16((round(loop_gain.real * 16384), round(loop_gain.imag * 16384)))
    loading = loop.float_bits(LOADING)
    coefficients, error, _ = dpd.update(dac, observation, gain, loading, taps)
    words = dpd.capture_words(dac) + dpd.capture_words(observation)
    expected = None if error else [dpd.pack_complex16(c) for c in coefficients]
    return words, gain, loading, expected


def run(taps, threads, source_root):
    """Build and run the bench; returns (figures, coefficients, expected, passed, note)."""
    folder = BUILD / f"taps{taps}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    words, gain, loading, expected = window(taps)
    (folder / "window.hex").write_text("".join(f"{w:016x}\n" for w in words))

    (folder / "icg.sv").write_text(ICG_MODEL)
    sources = sorted((source_root / "rtl").glob("*.sv")) + sorted((source_root / "tb" / "models").glob("*.sv"))
    sources.append(folder / "icg.sv")
    build = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-j", str(threads), "--top-module", "taps_tb", f"-GTAPS={taps}", "-Mdir", str(folder / "obj"),
             "-o", "taps_tb", *map(str, sources), str(source_root / "tb" / "taps_tb.sv")]
    log = folder / "build.log"
    with open(log, "w") as handle:
        status = subprocess.run(build, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        return {}, [], expected, False, f"build failed ({status}), see {log}"

    simulate = [str(folder / "obj" / "taps_tb"), f"+window={folder / 'window.hex'}",
                f"+gain={gain:08x}", f"+loading={loading:08x}"]
    result = subprocess.run(simulate, capture_output=True, text=True, timeout=3600)
    (folder / "run.log").write_text(result.stdout + result.stderr)
    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (\d+)", result.stdout, re.M)}
    coefficients = [int(value, 16) for value in re.findall(r"^COEFFICIENT \d+ ([0-9a-f]{8})", result.stdout, re.M)]
    passed = result.returncode == 0 and "BENCH PASS" in result.stdout
    return figures, coefficients, expected, passed, f"see {folder / 'run.log'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--expect-latency", type=int, default=LATENCY,
                        help="expected latency in cycles (a wrong value shows that the check fails)")
    parser.add_argument("--taps", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--sources", type=Path, default=ROOT,
                        help="folder with rtl/ and tb/ (a patched copy for an ECO)")
    parser.add_argument("--work", type=Path, help="folder for generated files (default build/taps); "
                        "checks that run side by side need folders of their own")
    arguments = parser.parse_args()
    global BUILD
    if arguments.work:
        BUILD = arguments.work.resolve()

    if shutil.which("verilator") is None:
        print("FAIL verilator not found")
        return 1

    failures = []
    print(f"{'TAPS':>4}{'K':>4}{'latency':>9}{'update':>9}{'budget':>9}{'model':>7}  bench")
    for taps in arguments.taps:
        k = dpd.coefficient_count(taps)
        budget = CYCLES_PER_K_SQUARED * k * k
        figures, coefficients, expected, passed, note = run(taps, arguments.threads, arguments.sources)
        latency = figures.get("latency_cycles")
        cycles = figures.get("update_cycles")
        matches = expected is not None and coefficients == expected
        print(f"{taps:4}{k:4}{str(latency):>9}{str(cycles):>9}{budget:9.0f}{'same' if matches else 'differ':>7}"
              f"  {'pass' if passed else 'fail'} ({note})")
        if not passed:
            failures.append(f"TAPS={taps}: bench failed")
        if latency != arguments.expect_latency:
            failures.append(f"TAPS={taps}: latency {latency}, expected {arguments.expect_latency}")
        if cycles is None or cycles > budget:
            failures.append(f"TAPS={taps}: update cycles {cycles} over {budget:.0f}")
        if not matches:
            read = " ".join(f"{c:08x}" for c in coefficients)
            model = " ".join(f"{c:08x}" for c in expected or [])
            failures.append(f"TAPS={taps}: coefficients [{read}] differ from the model's [{model}]")

    for failure in failures:
        print("FAIL " + failure)
    print("PASS" if not failures else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
