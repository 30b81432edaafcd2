#!/usr/bin/env bash
# Checks run on every landing: function, flow through placement, early sign-off, own checks
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export HOME="${HOME:-/tmp/ci-home}"
mkdir -p "$HOME" build/ci

# Tools
missing=0
for tool in signoff openroad yosys verilator iverilog python3 make; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        missing=1
    fi
done
python3 -c "import numpy" || missing=1
if [ "$missing" -ne 0 ]; then
    echo "0 passed, 1 failed"
    exit 1
fi

source tests/tally.sh

# Patched sources of revision 0x02, read by release 1.1's bench and the 1.25 GHz grade's flow, and release 2.1's
# mended copy
make clip-sources > build/ci/clip_sources.log 2>&1
record clip_sources $?
make swap-sources > build/ci/swap_sources.log 2>&1
record swap_sources $?

# Function checks and own simulations, beside the flow
(
    signoff run signoff/moresca_dpd.toml --only lock,design,bench,mutants,coverage -j 6 --out build/ci/function \
        > build/ci/function.log 2>&1
    echo $? > build/ci/function.status
) &
function_job=$!

# Release 1.1's patched RTL and bench
(
    signoff run signoff/moresca_dpd_clip.toml --only design,bench -j 2 --out build/ci/clip_function \
        > build/ci/clip_function.log 2>&1
    echo $? > build/ci/clip_function.status
) &
clip_job=$!

# Release 2.1's mended RTL and bench, and its taps bench with the swap status sweep
(
    signoff run signoff/moresca_dpd_swap.toml --only design,bench -j 2 --out build/ci/swap_function \
        > build/ci/swap_function.log 2>&1
    echo $? > build/ci/swap_function.status
    python3 tests/check_taps.py --sources build/swap/src --work build/ci/swap_taps > build/ci/swap_taps.log 2>&1
    echo $? > build/ci/swap_taps.status
) &
swap_job=$!

(
    python3 tests/check_taps.py > build/ci/check_taps.log 2>&1
    echo $? > build/ci/check_taps.status
    python3 tests/check_reset_x.py > build/ci/check_reset_x.log 2>&1
    echo $? > build/ci/check_reset_x.status
    python3 tests/check_row.py > build/ci/check_row.log 2>&1
    echo $? > build/ci/check_row.status
) &
own_job=$!

# Flow through placement of the newest base, the 1.25 GHz grade with its spare cells, with its own checks for
# unconstrained endpoints, unmatched constraints, macros and supplies. CI places as the variant ci, without the
# placer's timing-driven mode: global placement then takes about 1.5 minutes against 19.5 (runs/place_ci.rst).
# The checks below read constraints, taps, macros, pins, spares, scan and the placed area, which the resize
# stage's repair still sets; the timed placement is make place's.
make place GRADE=1250 VARIANT=ci GPL_TIMING_DRIVEN=0 NUM_CORES=6 CHECK_FLOORPLAN=0 > build/ci/flow.log 2>&1
record flow $?
tail -n 20 build/ci/flow.log

# Four independent checks of the placed database at once
make early GRADE=1250 VARIANT=ci > build/ci/early.log 2>&1 &
early_job=$!
make check-floorplan GRADE=1250 VARIANT=ci > build/ci/check_floorplan.log 2>&1 &
floorplan_job=$!
make scan-check GRADE=1250 VARIANT=ci > build/ci/scan_check.log 2>&1 &
scan_job=$!
openroad -python -exit -no_splash tests/check_spares.py build/flow/results/asap7/moresca_dpd/ci/3_place.odb \
    > build/ci/check_spares.log 2>&1 &
spares_job=$!
wait "$early_job"
record early $?
tail -n 25 build/ci/early.log
wait "$floorplan_job"
record check_floorplan $?
cat build/ci/check_floorplan.log
wait "$scan_job"
record scan_check $?
tail -n 12 build/ci/scan_check.log
wait "$spares_job"
record check_spares $?
tail -n 12 build/ci/check_spares.log

wait "$own_job"
for name in check_taps check_reset_x check_row; do
    tail -n 8 "build/ci/$name.log"
    record "$name" "$(cat build/ci/$name.status 2>/dev/null || echo 1)"
done

wait "$swap_job"
tail -n 12 build/ci/swap_function.log
record swap_function "$(cat build/ci/swap_function.status 2>/dev/null || echo 1)"
tail -n 8 build/ci/swap_taps.log
record swap_taps "$(cat build/ci/swap_taps.status 2>/dev/null || echo 1)"

wait "$clip_job"
tail -n 12 build/ci/clip_function.log
record clip_function "$(cat build/ci/clip_function.status 2>/dev/null || echo 1)"

wait "$function_job"
tail -n 30 build/ci/function.log
record function "$(cat build/ci/function.status 2>/dev/null || echo 1)"

echo "listed misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
