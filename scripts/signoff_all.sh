#!/bin/bash
# Whole sign-off run
#
# Runs every group of signoff and, beside it, the project's own checks on the final layout.
# Each step runs even if an earlier one failed; the summary lists every step and the
# script fails if any step failed or could not run.

set -u
cd "$(dirname "$0")/.."

flow_build=${FLOW_BUILD:-build/flow}
results=$flow_build/results/sky130hd/tas/base
logs=$flow_build/logs/sky130hd/tas/base
out=${SIGNOFF_OWN:-build/signoff_own}
python=${PYTHON:-python3}
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0

# Run one step and record its verdict
step() {
    local name=$1
    shift
    echo "signoff_all: $name ..."
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$summary"
    else
        echo "FAIL $name ($((SECONDS - start)) s), see $out/$name.log" | tee -a "$summary"
        tail -5 "$out/$name.log"
        failed=1
    fi
}

# Every group of signoff, in the background beside the project's own checks
# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv, for the record check
jobs=${SIGNOFF_JOBS:-8}
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record=(--record)
fi
step signoff signoff run signoff/tas.toml -j "$jobs" "${record[@]}" &
signoff_pid=$!

# Check that the final files exist
for file in "$results/1_2_yosys.v" "$results/6_final.odb" "$results/6_final.gds" "$results/6_final.v"; do
    if [ ! -s "$file" ]; then
        echo "FAIL inputs: $file is missing" | tee -a "$summary"
        failed=1
    fi
done

# Approved cells on every netlist the flow wrote
step approved_cells "$python" scripts/approved_cells.py report --list "$flow_build/approved" \
    "$results/1_2_yosys.v" "$results"/[2-6]*.odb "$results/6_final.v"

# Outline, utilization, macros, pins and layers on the final database
step floorplan env LEGALIZED=1 CHECK_ODB="$results/6_final.odb" TAS_ROOT="$PWD" TAS_SDC="$PWD/constraints/tas.sdc" \
    MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 SRAM_VIEWS="$flow_build/macros" \
    SLOW_LIB="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Hold-buffer area
step hold_buffers env CHECK_ODB="$results/6_final.odb" HOLD_LOG="$logs/4_1_cts.log $logs/5_1_grt.log" \
    openroad -no_init -no_splash -exit scripts/hold_buffers.tcl

# Shift through every chain of the final netlist
step scan_shift bash scripts/scan_shift.sh "$results/6_final.v" "$out/scan_shift"

# Hand-off views from the final database, with their read-back
step handoff env FLOW_BUILD="$flow_build" HANDOFF_OUT=build/handoff bash scripts/handoff.sh

# Clock insertion, skew and slew at every corner and mode, on the hand-off's extraction of
# each corner (maximum RC at ss, minimum at ff)
step clock_tree env CLOCK_REPORT_OUT="$out/clock_report" bash scripts/clock_report.sh "$results/6_final.odb" build/handoff

# Each of these checkers fails on its bad input
step case_handoff bash tests/cases/handoff_damaged.sh build/handoff "$out/case_handoff"
step case_scan_broken bash tests/cases/scan_broken.sh "$results/6_final.v" "$out/case_scan_broken"
step case_clock env CLOCK_CASES_OUT="$out/case_clock" bash tests/cases/clock_cases.sh "$results/4_cts.odb"

# No unknown control output after reset
step fourstate bash scripts/fourstate.sh

wait $signoff_pid

# A step that failed in the background shows only in the summary
if grep -q "^FAIL" "$summary"; then
    failed=1
fi
echo "signoff_all: summary"
cat "$summary"
exit $failed
