#!/bin/bash
# Dieppe-MCDI four-state check
set -u
cd "$(dirname "$0")/../.."

# take a netlist in place of the RTL when one is given
design=()
if [ "${1:-}" = "--netlist" ]; then
  design=("$2")
  shift 2
else
  for file in rtl/*.sv; do
    [ "$file" = rtl/dieppe_pkg.sv ] || design+=("$file")
  done
fi

build=build/xcheck
mkdir -p "$build"
kit_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
kit_cells=("$kit_models/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit_models/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit_models/asap7sc7p5t_INVBUF_RVT_TT_201020.v")

# The package goes first, for the bench as well as the RTL. Specify blocks
# are left out, so that the kit cells act without timing checks.
sources=(rtl/dieppe_pkg.sv "${design[@]}" sim/*.sv "${kit_cells[@]}" tests/xcheck/xcheck_tb.sv)
echo "xcheck: compiling ${#sources[@]} files with Icarus"
if ! iverilog -g2012 -gno-specify -o "$build/xcheck.vvp" -s xcheck_tb "${sources[@]}" > "$build/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/compile.log"
  echo "xcheck: FAIL, Icarus cannot compile the design"
  exit 1
fi

echo "xcheck: simulating $*"
vvp -n "$build/xcheck.vvp" "$@" | tee "$build/run.log"
if grep -q "^XCHECK PASS" "$build/run.log"; then
  echo "xcheck: PASS"
  exit 0
fi
echo "xcheck: FAIL"
exit 1
