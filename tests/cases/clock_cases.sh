#!/usr/bin/env bash
# Bad inputs for the clock and hold-buffer checks

set -u

if [ $# -ne 1 ]; then
    echo "usage: $0 CTS_DB" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
cts_db=$(realpath -m "$1")
out=${CLOCK_CASES_OUT:-$root/build/clock_cases}
export TAS_SDC=$root/constraints/tas.sdc
export SRAM_VIEWS=${SRAM_VIEWS:-$root/build/flow/macros}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"
started=$(date +%s)

# Build the databases without a clock tree and with renamed hold buffers
for case in clock_tree_removed hold_buffers_renamed; do
    echo "clock_cases: building $case from $cts_db"
    if ! CHECK_ODB=$cts_db BAD_ODB=$out/$case.odb \
            openroad -no_init -no_splash -exit "$root/tests/cases/$case.tcl" > "$out/$case.log" 2>&1; then
        echo "clock_cases: FAIL $case could not be built, see $out/$case.log"
        exit 1
    fi
done

echo "clock_cases: writing a SPEF with ideal clocks"
if ! CHECK_ODB=$cts_db BAD_SPEF=$out/clock_spef_ideal.spef \
        openroad -no_init -no_splash -exit "$root/tests/cases/clock_spef_ideal.tcl" > "$out/clock_spef_ideal.log" 2>&1; then
    echo "clock_cases: FAIL the SPEF could not be written, see $out/clock_spef_ideal.log"
    exit 1
fi

# Run one case of clock_report at ss in func mode, with the given settings
clock_case() {
    local name=$1
    shift
    env "$@" CHECK_CORNER=ss SIGNOFF_MODE=func \
        timeout 3600 openroad -no_init -no_splash -threads 1 -exit "$root/scripts/clock_report.tcl" > "$out/$name.log" 2>&1
    echo "exit $?" >> "$out/$name.log"
}

# Run the clock cases four at a time, one thread each
loose="CLOCK_INSERTION_MAX=1000 CLOCK_SKEW_MAX=1000"
echo "clock_cases: running clock_report on seven inputs"
clock_case no_database CHECK_ODB="$out/missing.odb" $loose
clock_case control CHECK_ODB="$cts_db" $loose &
clock_case insertion CHECK_ODB="$cts_db" CLOCK_INSERTION_MAX=0.01 CLOCK_SKEW_MAX=1000 &
clock_case skew CHECK_ODB="$cts_db" CLOCK_INSERTION_MAX=1000 CLOCK_SKEW_MAX=0.001 &
clock_case slew CHECK_ODB="$cts_db" TAS_SDC="$root/tests/cases/clock_slew_limit.sdc" $loose &
wait -n
clock_case no_tree CHECK_ODB="$out/clock_tree_removed.odb" $loose &
wait -n
clock_case spef_ideal CHECK_ODB="$cts_db" CHECK_SPEF="$out/clock_spef_ideal.spef" $loose &
wait

# Run the hold-buffer cases
hold_case() {
    local name=$1
    shift
    env "$@" openroad -no_init -no_splash -exit "$root/scripts/hold_buffers.tcl" > "$out/$name.log" 2>&1
    echo "exit $?" >> "$out/$name.log"
}
echo "clock_cases: running hold_buffers on two inputs"
hold_case hold_limit CHECK_ODB="$cts_db" HOLD_BUFFER_MAX_PERCENT=0
hold_case hold_renamed CHECK_ODB="$out/hold_buffers_renamed.odb"

# Check that the control passed and that each case failed for its planted reason
status=0
expect() {
    local name=$1 tool=$2 verdict=$3 reason=$4
    local log=$out/$name.log
    local last
    last=$(grep "^$tool: \(PASS\|FAIL\)" "$log" | tail -1)
    local code
    code=$(tail -1 "$log")
    if [ "$verdict" = PASS ] && [[ "$last" == "$tool: PASS"* ]] && [ "$code" = "exit 0" ]; then
        echo "clock_cases: ok   $name passed"
    elif [ "$verdict" = FAIL ] && [[ "$last" == "$tool: FAIL"*"$reason"* ]] && [ "$code" != "exit 0" ]; then
        echo "clock_cases: ok   $name failed: ${last#"$tool: FAIL "}" | cut -c 1-200
    else
        echo "clock_cases: MISS $name should $verdict on '$reason', got '${last:-nothing}' ($code)"
        status=1
    fi
}
expect control clock_report PASS ""
expect insertion clock_report FAIL "insertion"
expect skew clock_report FAIL "skew"
expect slew clock_report FAIL "slew over"
expect no_tree clock_report FAIL "tree is missing"
expect spef_ideal clock_report FAIL "without parasitics"
expect no_database clock_report FAIL "cannot read"
expect hold_limit hold_buffers FAIL "of standard cells"
expect hold_renamed hold_buffers FAIL "no log shows"

echo "clock_cases: $(( $(date +%s) - started )) s, logs in $out"
if [ "$status" -ne 0 ]; then
    echo "clock_cases: FAIL"
    exit 1
fi
echo "clock_cases: every bad input failed"
