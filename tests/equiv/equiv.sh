#!/bin/bash
# Equivalence of a module with its base commit
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: tests/equiv/equiv.sh BASE MODULE [GATE_FILE]"
  exit 2
fi
base=$1
module=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
gate_file=${3:-}
gate_commit=${EQUIV_GATE:-HEAD}
work=$(realpath -m "${EQUIV_WORK:-$root/build/equiv}")/$module

rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"

# Take the gold side from the base commit
echo "equiv: $module at $base against ${gate_file:-$gate_commit}"
for file in $(git -C "$root" ls-tree --name-only "$base" rtl/); do
  git -C "$root" show "$base:$file" > "$work/gold/$(basename "$file")"
done
for file in $(git -C "$root" ls-tree --name-only "$gate_commit" rtl/); do
  git -C "$root" show "$gate_commit:$file" > "$work/gate/$(basename "$file")"
done
if [ -n "$gate_file" ]; then
  cp "$gate_file" "$work/gate/$module.sv"
fi

# Read each side with the kit cells as black boxes
read_side() {
  echo "read_slang -D SYNTHESIS --ignore-assertions --empty-blackboxes --top $module $1/tas_pkg.sv $(ls $1/*.sv | grep -v tas_pkg.sv | tr '\n' ' ') $root/tests/equiv/kit_cells.sv"
  echo "setattr -unset init"
  echo "prep -top $module"
  echo "async2sync"
}

cat > "$work/$module.eqy" <<EQY
[gold]
$(read_side "$work/gold")

[gate]
$(read_side "$work/gate")

[strategy sat]
use sat
depth 5
timeout 120

[strategy pdr]
use sby
engine abc pdr
EQY

# Add the module's own match rules
if [ -f "$root/tests/equiv/$module.eqy" ]; then
  cat "$root/tests/equiv/$module.eqy" >> "$work/$module.eqy"
fi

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
