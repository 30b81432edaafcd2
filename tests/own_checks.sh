#!/usr/bin/env bash
# Own checks on the routed block, beside the sign-off command
set -u
cd "$(dirname "$0")/.."
# Arguments: variant, views folder, folder with rtl/ and tb/ (a patched copy for an ECO variant), flow
# configuration, and for an ECO on the grade the file that names the spare cells it took. The 1.25 GHz grade
# (flow/config_1250.mk) also checks its spares and its abstract against release 1.0's in build/flow/views.
variant=${1:-base}
views=${2:-build/flow/views}
sources=${3:-.}
config=${4:-flow/config.mk}
spares_used=${5:-}
grade=$(sed -n 's/^export MORESCA_GRADE *= *//p' "$config")
if [ -n "$grade" ]; then
    export MORESCA_GRADE=$grade
fi
results=build/flow/results/asap7/moresca_dpd/$variant
logs=build/own_checks/$variant
# Generated files go to a folder of each variant, since make signoff runs two variants' own checks side by side
work=build/own_checks/$variant/work
mkdir -p "$logs" "$work"
export TMPDIR=/tmp

source tests/tally.sh

run() {
    local name=$1
    shift
    "$@" > "$logs/$name.log" 2>&1
    local status=$?
    tail -n 12 "$logs/$name.log"
    record "$name" "$status"
}

for file in 6_final.odb 6_final.v 6_final.spef 1_synth.odb; do
    if [ ! -f "$results/$file" ]; then
        echo "FAIL missing $results/$file"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

run floorplan openroad -python -exit -no_splash tests/check_floorplan.py "$config" "$results/6_final.odb" \
    --synth "$results/1_synth.odb"
run scan_arcs python3 tests/check_scan_arcs.py "$results/6_final.v"
run scan_flush python3 tests/check_scan.py "$results/6_final.v" --work "$work/scan_flush"
run supply_shorts openroad -python -exit -no_splash tests/check_supply_shorts.py "$results/6_final.odb"
# The grid must be right as the flow draws it, before any ECO
routed=build/flow/results/asap7/moresca_dpd/${variant%_eco}/6_final.odb
run supply_shorts_routed openroad -python -exit -no_splash tests/check_supply_shorts.py "$routed"
run vt_mix openroad -python -exit -no_splash tests/check_vt_mix.py "$results/6_final.odb"
run clock_tree tclsh tests/check_clock_tree.tcl -db "$results/6_final.odb" -spef "$results/6_final.spef"
run views make --no-print-directory check-views VARIANT="$variant" VIEWS_DIR="$views" VIEWS_WORK="$work/views"
run array python3 tests/check_array.py --results "$results"
run reset_x python3 tests/check_reset_x.py --sources "$sources" --work "$work/reset_x"
run taps python3 tests/check_taps.py --sources "$sources" --work "$work/taps"
if [ -n "$grade" ]; then
    run spares openroad -python -exit -no_splash tests/check_spares.py "$results/6_final.odb" \
        ${spares_used:+--used "$spares_used"}
    run pins_lef python3 tests/check_pins.py lef "$views/moresca_dpd.lef" build/flow/views/moresca_dpd.lef
fi

echo "listed misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
