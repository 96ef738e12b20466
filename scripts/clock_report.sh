#!/usr/bin/env bash
# Clock report at every corner and mode

set -u

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: $0 DB [SPEF_DIR]" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
db=$(realpath -m "$1")
spef_dir=${2:+$(realpath -m "$2")}
out=${CLOCK_REPORT_OUT:-$root/build/clock_report}
jobs=${CLOCK_REPORT_JOBS:-3}
export TAS_SDC=${TAS_SDC:-$root/constraints/tas.sdc}
export SRAM_VIEWS=${SRAM_VIEWS:-$root/build/flow/macros}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Keep to four threads in all, one for each session
if [ "$jobs" -lt 1 ] || [ "$jobs" -gt 4 ]; then
    echo "clock_report: CLOCK_REPORT_JOBS must be 1 to 4" >&2
    exit 2
fi
if ! command -v openroad > /dev/null; then
    echo "clock_report: FAIL openroad not found"
    exit 1
fi
mkdir -p "$out"
rm -f "$out"/clock_report_*.log

# Find the extraction of a corner: tas_CORNER.spef or the hand-off's name for it. The slow
# corner must be timed on the maximum extraction and the fast one on the minimum, so one
# SPEF is never taken for every corner.
spef_for() {
    local full
    case $1 in
        ss) full=ss_100C_1v60 ;;
        tt) full=tt_025C_1v80 ;;
        ff) full=ff_n40C_1v95 ;;
    esac
    if [ -z "$spef_dir" ]; then
        echo ""
    elif [ -f "$spef_dir/tas_$full.spef" ]; then
        echo "$spef_dir/tas_$full.spef"
    else
        echo "$spef_dir/tas_$1.spef"
    fi
}

run_one() {
    local corner=$1 mode=$2
    local log=$out/clock_report_${corner}_${mode}.log
    CHECK_ODB=$db CHECK_SPEF=$(spef_for "$corner") CHECK_CORNER=$corner SIGNOFF_MODE=$mode \
        timeout 3600 openroad -no_init -no_splash -threads 1 -exit "$root/scripts/clock_report.tcl" > "$log" 2>&1
    echo "exit $?" >> "$log"
}

# Run the six sessions a few at a time
started=$(date +%s)
echo "clock_report: $db, logs in $out, $jobs sessions at a time"
running=0
for corner in ss tt ff; do
    for mode in func shift; do
        echo "clock_report: start $corner $mode"
        run_one "$corner" "$mode" &
        running=$((running + 1))
        if [ "$running" -ge "$jobs" ]; then
            wait -n
            running=$((running - 1))
        fi
    done
done
wait

# Summarize every session and clock
status=0
printf '\n%-6s %-6s %-9s %7s %9s %9s %9s  %s\n' corner mode clock sinks "insert ns" "skew ns" "slew ns" result
for corner in ss tt ff; do
    for mode in func shift; do
        log=$out/clock_report_${corner}_${mode}.log
        verdict=$(grep '^clock_report: \(PASS\|FAIL\)' "$log" | tail -1)
        rows=$(awk -v corner="$corner" -v mode="$mode" '
            /^clock_report: [^ ]+ +(ss|tt|ff) +(func|shift) +sinks/ {
                match($0, /insertion [0-9.]+/); insertion = substr($0, RSTART + 10, RLENGTH - 10)
                match($0, / skew [0-9.]+/); skew = substr($0, RSTART + 6, RLENGTH - 6)
                match($0, /worst slew [0-9.]+/); slew = substr($0, RSTART + 11, RLENGTH - 11)
                match($0, /sinks [0-9]+/); sinks = substr($0, RSTART + 6, RLENGTH - 6)
                printf "%-6s %-6s %-9s %7s %9s %9s %9s  %s\n", corner, mode, $2, sinks, insertion, skew, slew, $NF
            }' "$log")
        if [ -n "$rows" ]; then
            echo "$rows"
        fi
        if [ "$verdict" = "clock_report: PASS" ] && [ "$(tail -1 "$log")" != "exit 0" ]; then
            verdict="clock_report: FAIL PASS printed, but $(tail -1 "$log")"
        fi
        if [ "$verdict" != "clock_report: PASS" ]; then
            status=1
            if [ -z "$verdict" ]; then
                verdict="clock_report: FAIL no verdict, $(tail -1 "$log")"
            fi
            printf '%-6s %-6s %s\n' "$corner" "$mode" "${verdict#clock_report: }"
        fi
    done
done
echo
echo "clock_report: $(( $(date +%s) - started )) s"
if [ "$status" -ne 0 ]; then
    echo "clock_report: FAIL"
    exit 1
fi
echo "clock_report: PASS"
