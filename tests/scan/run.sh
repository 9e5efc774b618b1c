#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
results=$root/build/flow/results/asap7/dieppe/base
netlist=${1:-$results/3_1_scan_stitch.v}
chains=${2:-$results/3_1_scan_chains.json}
work=${SCAN_WORK:-$root/build/scan/sim}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
shift 2 || shift $#

for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "scan shift: FAIL, $file is missing"
    exit 1
  fi
done
mkdir -p "$work"
echo "scan shift: netlist $netlist"
echo "scan shift: chains $chains"

# Map the LVT and SLVT cells onto the RVT models
# The kit ships behavioural models for RVT only, and the three flavours
# share their function and pins.
sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$work/netlist.v"

# Write the chain table
python3 - "$chains" "$work/chains.txt" <<'EOF'
import json
import sys

with open(sys.argv[1]) as source:
    chains = json.load(source)["chains"]
with open(sys.argv[2], "w") as table:
    for chain in sorted(chains, key=lambda entry: entry["chain"]):
        table.write(f"{chain['chain']} {chain['phase']} {chain['length']} {chain['inversion']}\n")
print(f"scan shift: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops")
EOF

# Compile the netlist with the kit's cell models and the macro models
echo "scan shift: compiling"
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$root/tests/scan/scan_shift_tb.sv" \
  "$work/netlist.v" \
  "$models"/asap7sc7p5t_*_RVT_*.v \
  "$models/empty.v" \
  "$root"/sim/fakeram*.sv \
  2> >(grep -v "sorry: ifnone with an edge-sensitive path" >&2)

# Shift
echo "scan shift: simulating"
status=0
vvp -n "$work/scan_shift.vvp" +chains="$work/chains.txt" "$@" | tee "$work/scan_shift.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q "^scan shift: PASS" "$work/scan_shift.log"; then
  echo "scan shift: FAIL, see $work/scan_shift.log"
  exit 1
fi
