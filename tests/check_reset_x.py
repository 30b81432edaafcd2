#!/usr/bin/env python3
"""Four-state check (Icarus) that no control output of moresca_dpd is unknown once reset has acted."""
import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).absolute().parents[1]
sys.path.insert(0, str(ROOT))
from tests.cell_models import ICG_MODEL  # noqa: E402

BUILD = ROOT / "build" / "xcheck"



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--from-start", action="store_true",
                        help="check from cycle 0, before reset has acted (shows that the check fails)")
    parser.add_argument("--sources", type=Path, default=ROOT,
                        help="folder with rtl/ and tb/ (a patched copy for an ECO)")
    parser.add_argument("--work", type=Path, help="folder for generated files, emptied first (default "
                        "build/xcheck); checks that run side by side need folders of their own")
    arguments = parser.parse_args()
    global BUILD
    if arguments.work:
        BUILD = arguments.work.resolve()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"FAIL {tool} not found")
            return 1

    shutil.rmtree(BUILD, ignore_errors=True)
    BUILD.mkdir(parents=True)
    (BUILD / "icg.sv").write_text(ICG_MODEL)
    root = arguments.sources
    sources = sorted((root / "rtl").glob("*.sv")) + sorted((root / "tb" / "models").glob("*.sv"))
    sources.append(BUILD / "icg.sv")
    compile_command = ["iverilog", "-g2012", "-s", "xcheck_tb", "-o", str(BUILD / "xcheck.vvp"),
                       *map(str, sources), str(root / "tb" / "xcheck_tb.sv")]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    (BUILD / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print(f"FAIL iverilog returned {result.returncode}")
        return 1

    run_command = ["vvp", "-n", str(BUILD / "xcheck.vvp")]
    if arguments.from_start:
        run_command.append("+check_from=0")
    result = subprocess.run(run_command, capture_output=True, text=True, timeout=1800)
    (BUILD / "run.log").write_text(result.stdout + result.stderr)
    print(result.stdout.strip())
    if result.returncode != 0 or "BENCH PASS" not in result.stdout:
        print(f"FAIL (vvp returned {result.returncode}, log in {BUILD / 'run.log'})")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
