#!/bin/bash
# Equivalence of restructured modules against a base commit
#
# Usage: tests/equiv/equiv.sh BASE MODULE [GATE_FILE]
# Proves MODULE as in rtl/ (or GATE_FILE) equivalent to MODULE at commit BASE with eqy.
# Both sides keep the same registers, so every partition is proven by induction.
set -euo pipefail

base=$1
module=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
gate_file=${3:-$root/rtl/$module.sv}
work=${EQUIV_WORK:-$root/build/equiv}/$module
support="tas_pkg.sv tas_clock_gate.sv tas_sram_256x32.sv tas_sram_512x32.sv tas_sync.sv tas_reset_sync.sv tas_clock_mux.sv"

rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"

# Take the gold side from the base commit
echo "equiv: $module at $base against $(basename "$gate_file")"
for file in $support $module.sv; do
  git -C "$root" show "$base:rtl/$file" > "$work/gold/$file"
  cp "$root/rtl/$file" "$work/gate/$file"
done
cp "$gate_file" "$work/gate/$module.sv"

# Keep the kit cells and the SRAM wrappers as black boxes
read_side() {
  echo "read_slang -D SYNTHESIS --ignore-assertions --empty-blackboxes --top $module $1/tas_pkg.sv $1/$module.sv $(for f in $support; do [ $f = tas_pkg.sv ] || echo -n "$1/$f "; done) $root/tests/equiv/kit_cells.sv"
  echo "setattr -unset init"
  echo "prep -top $module"
  echo "async2sync"
}

cat > "$work/$module.eqy" <<EQY
[gold]
$(read_side "$work/gold")

[gate]
$(read_side "$work/gate")

[collect *]

[strategy sat]
use sat
depth 5
EQY

# Run the proof
cd "$work"
if eqy -f "$module.eqy" -j "${EQUIV_JOBS:-4}" > eqy.log 2>&1; then
  grep -E "Successfully proved|PASS" eqy.log | tail -1
  echo "equiv: $module PASS"
else
  grep -E "FAIL|failed|ERROR" eqy.log | head -5
  echo "equiv: $module FAIL (log in $work/eqy.log)"
  exit 1
fi
