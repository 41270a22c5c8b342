#!/bin/bash
# The project's own checks on the final layout, after the sign-off run.
# Each check runs even when an earlier one fails. The summary lists every
# check as PASS or FAIL, and the script exits 1 if any failed.
set -u
cd "$(dirname "$0")/.."

OUT=${1:-build/signoff-own}
LEVEL=${2:-ptu}
PYTHON=${PYTHON_EXE:-python3}
case $LEVEL in
    ptu)
        FLOW=build/flow
        RESULTS=$FLOW/results/asap7/ptu/base
        FINAL_ODB=$FLOW/ptu_final.odb
        CONFIG=signoff/ptu.toml
        REVISION=0x04
        ;;
    *)
        echo "FAIL: no level $LEVEL"
        exit 1
        ;;
esac
SIGNOFF_OUT=${SIGNOFF_OUT:-build/signoff/$LEVEL}
mkdir -p "$OUT"
: > "$OUT/summary.txt"
failed=0

run_check() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" > "$OUT/$name.log" 2>&1; then
        echo "PASS  $name" | tee -a "$OUT/summary.txt"
    else
        echo "FAIL  $name (see $OUT/$name.log)" | tee -a "$OUT/summary.txt"
        failed=1
    fi
    grep -E '^(FAIL|pass|clk |axi_clk |scan shift|reset|FIGURE|macro|gate |clock slew worst)' "$OUT/$name.log" | head -60 | sed 's/^/      /'
}

# CLOCK TREE

run_check clock_tree make --no-print-directory clock-tree-report FLOW_BUILD="$FLOW" CHECK_ODB="$PWD/$FINAL_ODB" \
    CLOCK_SPEF="$PWD/$SIGNOFF_OUT/parasitics/SS.spef"

# REGISTER 0 READ OF THE REVISION BITS

for corner in slow fast; do
    spef=SS
    [ $corner = fast ] && spef=FF
    run_check revision_read_$corner make --no-print-directory revision-read-report FLOW_BUILD="$FLOW" \
        CHECK_ODB="$PWD/$FINAL_ODB" REVISION_CORNER=$corner REVISION_SPEF="$PWD/$SIGNOFF_OUT/parasitics/$spef.spef"
done

# MACRO CLOCK PINS AND GATE ENABLES

for corner in slow fast; do
    spef=SS
    [ $corner = fast ] && spef=FF
    run_check macro_clocks_$corner make --no-print-directory macro-clock-report FLOW_BUILD="$FLOW" \
        CHECK_ODB="$PWD/$FINAL_ODB" MACRO_CORNER=$corner MACRO_SPEF="$PWD/$SIGNOFF_OUT/parasitics/$spef.spef"
done

# FLOORPLAN, PINS AND MACROS ON THE FINAL LAYOUT

run_check floorplan env PTU_ODB="$FINAL_ODB" PTU_FLOW_CONFIG=flow/config.mk PTU_SPARES_TAKEN="${SPARES_TAKEN:-}" PTU_REVISION=$REVISION \
    openroad -no_splash -exit -threads 1 scripts/check_floorplan.tcl

# SLVT SHARE OF THE FINAL DATABASE

run_check slvt_share env PTU_ODB="$FINAL_ODB" openroad -no_splash -exit -threads 1 scripts/slvt_share.tcl

# DRIVERS WITHOUT LOAD

run_check unloaded_drivers env PTU_ODB="$FINAL_ODB" openroad -no_splash -exit -threads 1 scripts/unloaded_drivers.tcl

# LAYOUT CHECKS OF THE FLOW STAGES

layout_stages() {
    if [ -s "$FLOW/layout_failures.txt" ]; then
        cat "$FLOW/layout_failures.txt"
        return 1
    fi
    for stage in cts grt route final; do
        log=$FLOW/logs/asap7/ptu/base/check_layout_$stage.log
        [ -f "$log" ] || { echo "FAIL: no layout check log for $stage"; return 1; }
        grep -H -E 'SLVT|utilization|violations|overflow|clean' "$log"
    done
    # Clock pin slew at the typical corner, from global routing on
    # (flow/checks.mk).
    for stage in grt route repair final; do
        log=$FLOW/logs/asap7/ptu/base/check_clock_typ_$stage.log
        [ -f "$log" ] || { echo "FAIL: no typical-corner clock check log for $stage"; return 1; }
        grep -H -E '^clock slew: |within limits' "$log"
    done
}
run_check layout_stages layout_stages

# SCAN SHIFT AND RESET SIMULATIONS OF THE FINAL NETLIST

NETLIST=$RESULTS/6_final.v
run_check gate_models "$PYTHON" scripts/gate_models.py build/gatesim/models
run_check scan_shift "$PYTHON" scripts/scan_shift.py "$NETLIST" --models build/gatesim/models --work build/gatesim/$LEVEL/scan
run_check reset_xcheck "$PYTHON" scripts/reset_xcheck.py "$NETLIST" --models build/gatesim/models --work build/gatesim/$LEVEL/reset

# MACRO POWER FOR IR

run_check macro_power "$PYTHON" scripts/check_macro_power.py "$SIGNOFF_OUT" "$CONFIG"

# WORKLOAD POWER FROM LIBERTY ALONE

run_check liberty_power "$PYTHON" scripts/liberty_power.py "$SIGNOFF_OUT" "$CONFIG"

exit $failed
