#!/bin/bash
# Four-state reset check of the RTL with Icarus Verilog

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=""
while [ $# -gt 0 ]; do
  case "$1" in
    --patch)
      patch_file=$(realpath "$2")
      shift 2
      ;;
    *)
      echo "fourstate: unknown option $1"
      echo "FAIL"
      exit 2
      ;;
  esac
done

fail() {
  echo "fourstate: $1"
  echo "FAIL"
  exit 1
}

# Check the tools and kit files
for tool in iverilog vvp python3 patch; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
srams="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$srams/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
            "$srams/sky130_sram_1kbyte_1rw1r_32x256_8.v"; do
  [ -f "$file" ] || fail "missing kit model $file"
done

# Copy the RTL, and apply the patch if one is given
work=$(mktemp -d /tmp/tas_fourstate.XXXXXX)
trap 'rm -rf "$work"' EXIT
cp -r "$root/rtl" "$work/rtl"
if [ -n "$patch_file" ]; then
  echo "fourstate: applying $patch_file to a copy of the RTL"
  (cd "$work" && patch -p1 --no-backup-if-mismatch < "$patch_file") || fail "the patch did not apply"
fi

# Icarus needs the SRAM models' memory declared before the messages that
# print it, so compile temporary copies with the declaration moved up and the
# per-access messages off
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  python3 - "$srams/$macro.v" "$work/$macro.v" <<'PY' || fail "could not prepare the $macro model"
import re, sys
text = open(sys.argv[1]).read()
declaration = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
text = text.replace(declaration.group(0), "")
text = re.sub(r"(parameter T_HOLD[^\n]*\n)", lambda m: m.group(1) + declaration.group(0), text, count=1)
text = re.sub(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", text)
open(sys.argv[2], "w").write(text)
PY
done

# Compile the RTL in design.json order with the kit's models
mapfile -t rtl < <(cd "$root" && python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
sources=()
for file in "${rtl[@]}"; do
  sources+=("$work/$file")
done
echo "fourstate: compiling ${#sources[@]} RTL files with the kit's cell and SRAM models"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -o "$work/sim" -s tas_fourstate_tb -I "$work/rtl" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$work/sky130_sram_1kbyte_1rw1r_32x256_8.v" "${sources[@]}" "$root/tb/tas_fourstate_tb.sv" \
  > "$work/compile.log" 2>&1
status=$?
grep -v -e "warning" -e "sorry: constant selects" "$work/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog failed"

# Run; the SRAM models report every access, which is left out of the log
echo "fourstate: simulating"
timeout 600 vvp -n "$work/sim" > "$work/run.log" 2>&1
status=$?
grep -v -e "Reading " -e "Writing " -e "WARNING: Writing and reading" "$work/run.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"
grep -q "^FOURSTATE PASS" "$work/run.log" || fail "a control output was unknown after reset"
echo "PASS"
