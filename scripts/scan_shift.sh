#!/bin/bash
# Scan shift simulation of a netlist

set -u

usage="usage: bash scripts/scan_shift.sh NETLIST.v OUTDIR"
root=$(cd "$(dirname "$0")/.." && pwd)
jobs=4
seed=${SCAN_SHIFT_SEED:-1}

fail() {
  echo "scan_shift: FAIL $1"
  exit 1
}

[ $# -eq 2 ] || { echo "$usage"; fail "expected a netlist and an output folder"; }
[ -f "$1" ] || fail "no netlist $1"
netlist=$(realpath "$1")
mkdir -p "$2" || fail "cannot create $2"
out=$(realpath "$2")
rm -rf "$out/obj"
rm -f "$out"/{yosys,trace,build,sim}.log "$out"/{cells,extra_cells}.v "$out"/scan_{chains,dut}.svh "$out/chains.txt"

# Check the tools and kit files
for tool in python3 yosys verilator make timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
srams="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog"
[ -f "$liberty" ] || fail "missing $liberty"
[ -d "$srams" ] || fail "missing $srams"
echo "scan_shift: netlist $netlist"

# Write the cell models from the Liberty
start=$(date +%s)
echo "scan_shift: writing cell models from $(basename "$liberty")"
yosys -q -l "$out/yosys.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not model the Liberty cells (see $out/yosys.log)"

# Trace the chains and write the bench's parameters
timeout 600 python3 "$root/scripts/scan_chains.py" --netlist "$netlist" --liberty "$liberty" --models "$out/cells.v" \
  --srams "$srams" --seed "$seed" --out "$out" 2>&1 | tee "$out/trace.log"
trace_status=${PIPESTATUS[0]}
[ "$trace_status" -le 1 ] || fail "the chains could not be traced (see $out/trace.log)"

# Build the simulation
# Verilator's own optimizations are kept, since they fold the held scan enable and leave little
# more than the chains to simulate. The C++ is built at -O1 to keep the compile short.
echo "scan_shift: building the simulation with Verilator, $jobs jobs"
timeout 1200 verilator --binary --timing -j "$jobs" --top-module tas_scan_tb -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
  -Mdir "$out/obj" -o tas_scan_tb -I"$out" "$out/cells.v" "$out/extra_cells.v" "$netlist" \
  "$root/tb/tas_scan_tb.sv" > "$out/build.log" 2>&1
status=$?
grep "%Error" "$out/build.log" | head -10
[ $status -ne 124 ] || fail "the Verilator build timed out (see $out/build.log)"
[ $status -eq 0 ] || fail "the Verilator build failed with status $status (see $out/build.log)"
built=$(date +%s)
echo "scan_shift: built in $((built - start)) s"

# Shift from a random start state
echo "scan_shift: simulating, seed $seed"
timeout 600 "$out/obj/tas_scan_tb" "+verilator+seed+$seed" +verilator+rand+reset+2 > "$out/sim.log" 2>&1
status=$?
grep "^scan_shift:\|%Error\|Assertion" "$out/sim.log"
finished=$(date +%s)
echo "scan_shift: simulated in $((finished - built)) s"
[ $status -ne 124 ] || fail "the simulation timed out (see $out/sim.log)"
[ $status -eq 0 ] || fail "the simulation ended with status $status (see $out/sim.log)"

# Give the verdict
failed=$(grep "^scan_shift: chain [0-9]* FAIL" "$out/sim.log" | awk '{print $3}' | sort -n -u | paste -sd' ' -)
passed=$(grep -c "^scan_shift: chain [0-9]* PASS" "$out/sim.log")
flops=$(grep "^scan_shift: chain [0-9]* PASS" "$out/sim.log" | awk '{sum += $5} END {print sum + 0}')
grep -q "^scan_shift: bench PASS" "$out/sim.log" || [ -n "$failed" ] || fail "the bench gave no verdict (see $out/sim.log)"
[ "$passed" -gt 0 ] || [ -n "$failed" ] || fail "the bench compared no chain (see $out/sim.log)"
summary="build $((built - start)) s, run $((finished - built)) s"
if [ -n "$failed" ]; then
  fail "chains failed: $failed; chains passed: $passed ($summary)"
fi
if [ "$trace_status" -ne 0 ]; then
  fail "$passed chains shift, but the trace found problems: $(grep '^scan_chains: problem' "$out/trace.log" | \
    sed 's/^scan_chains: problem: //' | paste -sd';' -) ($summary)"
fi
echo "scan_shift: PASS $passed chains, $flops flops, every output repeats its input after its chain length ($summary)"
