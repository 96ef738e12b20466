#!/bin/bash
# Testbench runs with the slot map monitor

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/slot_monitor}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(stall workload)
fi

fail() {
  echo "slot monitor: $1"
  echo "FAIL"
  exit 1
}

# Check the tools and kit models
for tool in verilator python3 make; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
srams="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog"
for file in "$srams/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$srams/sky130_sram_1kbyte_1rw1r_32x256_8.v"; do
  [ -f "$file" ] || fail "missing kit model $file"
done
mkdir -p "$out" || fail "cannot create $out"

# Write the models of the kit cells and SRAMs. The SRAM models are taken
# quiet, because their verbose setting prints every access.
models="$out/models.sv"
{
  for file in "$srams/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$srams/sky130_sram_2kbyte_1rw1r_32x512_8.v"; do
    sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$file"
  done
  cat <<'MODELS'
module sky130_fd_sc_hd__mux2_1(input wire A0, input wire A1, input wire S, output wire X);
  assign X = S ? A1 : A0;
endmodule
module sky130_fd_sc_hd__sdlclkp_1(input wire CLK, input wire GATE, output wire GCLK, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
MODELS
} > "$models" || fail "cannot write $models"

# Take the sources from design.json, with the monitor after the bench's own files
sources=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"] + design["bench"]["files"]))
' "$root/design.json") || fail "cannot read design.json"

# Build
echo "slot monitor: building the testbench in $out"
cd "$root" || fail "cannot enter $root"
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 2 \
  --output-split-cfuncs 1000 --Mdir "$out/obj" --prefix Vbench --top-module tas_tb -o bench -Irtl -Itb \
  "$models" $sources tb/tas_slot_monitor.sv > "$out/build.log" 2>&1 \
  || fail "verilator failed, see $out/build.log"
# Compile without optimization, because the largest generated file of the
# bench took over 15 minutes at -O1 and takes about one at -O0
make -s -C "$out/obj" -f Vbench.mk -j 2 OPT_FAST=-O0 OPT_GLOBAL=-O0 >> "$out/build.log" 2>&1 \
  || fail "compile failed, see $out/build.log"

# Run each test and read its verdict and the monitor's figures
status=0
for test in "${tests[@]}"; do
  log="$out/run.test=$test.log"
  echo "slot monitor: running test=$test"
  "$out/obj/bench" +test="$test" +period_ns=13.33 > "$log" 2>&1
  figures=$(grep "^tas_tb: slot map monitor:" "$log")
  if [ -z "$figures" ]; then
    echo "slot monitor: test=$test: the monitor was not bound, see $log"
    status=1
  elif [ "$(grep "^BENCH " "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "slot monitor: test=$test failed, see $log"
    grep "ERROR" "$log" | head -n 5
    status=1
  else
    echo "slot monitor: test=$test passed, ${figures#*slot map monitor: }"
  fi
done
if [ $status -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
