#!/bin/bash
# Scan shift check on a netlist with two broken chains

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)

fail() {
  echo "scan_broken: FAIL $1"
  exit 1
}

[ $# -eq 2 ] || fail "usage: bash tests/cases/scan_broken.sh NETLIST.v OUTDIR"
[ -f "$1" ] || fail "no netlist $1"
netlist=$(realpath "$1")
mkdir -p "$2/trace" || fail "cannot create $2"
out=$(realpath "$2")
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"

# Trace the good netlist to choose the flops to break
echo "scan_broken: tracing $netlist"
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/trace/cells.v" > /dev/null 2>&1 \
  || fail "yosys could not model the Liberty cells"
python3 "$root/scripts/scan_chains.py" --netlist "$netlist" --liberty "$liberty" --models "$out/trace/cells.v" \
  --srams "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog" --out "$out/trace" > "$out/trace/trace.log" 2>&1
[ $? -eq 0 ] || fail "the good netlist does not trace cleanly (see $out/trace/trace.log)"

# Tie the scan enable of a flop in the middle of one chain low, which the trace does not see,
# and the scan input of a flop in the middle of another chain low, which it does
python3 - "$netlist" "$out/trace/chains.txt" "$out/broken.v" "$out/broken.txt" <<'PY' || fail "could not break the netlist"
import re
import sys

netlist, chain_list, broken, record = sys.argv[1:]
chains = {}
for line in open(chain_list):
    fields = line.split()
    if fields[0] == "chain":
        current = chains.setdefault(int(fields[1]), [])
    elif fields[0].isdigit():
        current.append(fields[1])
count = len(chains)
if count < 2:
    sys.exit("fewer than two chains")
enable_chain = count // 4
data_chain = 3 * count // 4
text = open(netlist).read()


def span(text, flop):
    head = re.search(r"(?m)^\s*\S+\s+(?:\\" + re.escape(flop) + r" |" + re.escape(flop) + r"\s)\s*\(", text)
    if head is None:
        sys.exit(f"instance {flop} not found")
    return head.end(), text.index(";", head.end())


def connection(text, flop, pin):
    start, end = span(text, flop)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    return match.group(1).strip() if match else None


def tie(text, flop, pin):
    start, end = span(text, flop)
    body = text[start:end]
    match = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    if match is None:
        sys.exit(f"{flop} has no {pin} connection")
    body = body[:match.start()] + f".{pin}(1'b0)" + body[match.end():]
    return text[:start] + body + text[end:]


# Take the first flop from the middle on whose D differs from its SCD, so that loading D is seen
flops = chains[enable_chain]
for offset in range(len(flops)):
    enable_flop = flops[(len(flops) // 2 + offset) % len(flops)]
    if connection(text, enable_flop, "D") != connection(text, enable_flop, "SCD"):
        break
text = tie(text, enable_flop, "SCE")
data_flop = chains[data_chain][len(chains[data_chain]) // 2]
text = tie(text, data_flop, "SCD")
open(broken, "w").write(text)
with open(record, "w") as output:
    output.write(f"{enable_chain} SCE {enable_flop}\n{data_chain} SCD {data_flop}\n")
print(f"scan_broken: chain {enable_chain}: SCE of {enable_flop} tied low")
print(f"scan_broken: chain {data_chain}: SCD of {data_flop} tied low")
PY

# Run the check on the broken copy
read -r enable_chain _ _ < "$out/broken.txt"
read -r data_chain _ _ < <(tail -1 "$out/broken.txt")
bash "$root/scripts/scan_shift.sh" "$out/broken.v" "$out/check" 2>&1 | tee "$out/check.log"
status=${PIPESTATUS[0]}

# Expect a failure on the two broken chains and on no other
[ "$status" -ne 0 ] || fail "scan_shift passed a netlist with broken chains $enable_chain and $data_chain"
tail -1 "$out/check.log" | grep -q "^scan_shift: FAIL" || fail "scan_shift did not end with FAIL"
failed=$(grep "^scan_shift: chain [0-9]* FAIL" "$out/check.log" | awk '{print $3}' | sort -n -u | paste -sd' ' -)
expected=$(printf '%s\n' "$enable_chain" "$data_chain" | sort -n -u | paste -sd' ' -)
[ "$failed" = "$expected" ] || fail "scan_shift failed chains '$failed', expected '$expected'"
grep -q "^scan_chains: chain $data_chain: FAIL tied to constant 0" "$out/check.log" \
  || fail "the trace did not report the tied scan input of chain $data_chain"
echo "scan_broken: PASS scan_shift failed on chains $expected alone"
