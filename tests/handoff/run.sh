#!/usr/bin/env bash
# Hand-off read-back test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
handoff=$(realpath "${1:-$root/build/handoff}")
signoff=$(realpath "${2:-$root/build/signoff/full}")
database=$(realpath "${3:-$root/build/flow/results/asap7/dieppe/base/6_final.odb}")
work=${HANDOFF_TEST_WORK:-$root/build/handoff_test}
threads=${HANDOFF_THREADS:-4}
python=${PYTHON_EXE:-python3}

for file in "$handoff/sdc/dieppe_func_FF.sdc" "$handoff/sdc/dieppe_func_SS.sdc" "$handoff/dieppe.v" \
  "$handoff/spef/dieppe.spef" "$signoff/report.json" "$database"; do
  if [ ! -f "$file" ]; then
    echo "handoff test: FAIL, $file is missing"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"
echo "handoff test: views $handoff, sign-off $signoff"

# Make a copy of the views and of the sign-off folder out of links
# $1 folder to make, $2 views or sign-off folder to link to
link_folder() {
  mkdir -p "$1"
  for entry in "$2"/*; do
    case "$(basename "$entry")" in
      work | readback.log | manifest.tsv | sdc) ;;
      *) ln -s "$entry" "$1/" ;;
    esac
  done
}
make_views() {
  link_folder "$1" "$handoff"
  mkdir -p "$1/sdc" "$1/work"
  ln -s "$handoff"/sdc/*.sdc "$1/sdc/"
}

# Run the read-back of func at FF
# $1 case, $2 views, $3 sign-off folder; the exit status is echoed
read_back() {
  local status=0
  echo "handoff test: $1, reading back func at FF"
  "$python" "$root/scripts/handoff/readback.py" "$2" --signoff "$3" --database "$database" \
    --threads "$threads" --session func_FF > "$work/$1.log" 2>&1 || status=$?
  grep -E "MISS|PASS$|FAIL$|^readback: func +FF" "$work/$1.log" | sed 's/^/  /' || true
  return_status=$status
}

faults=()

# Read back the views as written
make_views "$work/views"
read_back written "$work/views" "$signoff"
if [ "$return_status" -ne 0 ]; then
  faults+=("the views as written fail their read-back (exit $return_status)")
fi

# Read back func at FF with the SS constraints in its place
# The SS file counts the port delays from another register. That moved
# hold at FF by about 3 ps in run RC5, and in run RC7, whose worst hold at
# FF is internal, only the reference registers show it.
make_views "$work/wrong_corner"
ln -sf "$handoff/sdc/dieppe_func_SS.sdc" "$work/wrong_corner/sdc/dieppe_func_FF.sdc"
read_back wrong_corner "$work/wrong_corner" "$signoff"
if [ "$return_status" -ne 1 ] || ! grep -qE "MISS func at FF: (hold|the port delays of clk count from)" "$work/wrong_corner.log"; then
  faults+=("the SS constraints at FF were not caught (exit $return_status)")
fi

# Read back without the derates of on-chip variation
make_views "$work/no_derates"
rm "$work/no_derates/sdc/dieppe_func_FF.sdc"
grep -v "^set_timing_derate" "$handoff/sdc/dieppe_func_FF.sdc" > "$work/no_derates/sdc/dieppe_func_FF.sdc"
read_back no_derates "$work/no_derates" "$signoff"
if [ "$return_status" -ne 1 ] || ! grep -q "MISS func at FF: the hand-off SDC lacks sign-off's 'set_timing_derate" "$work/no_derates.log"; then
  faults+=("the SDC without derates was not caught (exit $return_status)")
fi

# Read back against a sign-off hold figure moved by 2 ps and a TT
# extraction that differs from the others
link_folder "$work/doctored_signoff" "$signoff"
rm "$work/doctored_signoff/report.json" "$work/doctored_signoff/parasitics"
mkdir "$work/doctored_signoff/parasitics"
ln -s "$signoff"/parasitics/*.spef "$work/doctored_signoff/parasitics/"
ln -sf "$signoff/report.json" "$work/doctored_signoff/parasitics/TT.spef"
"$python" - "$signoff/report.json" "$work/doctored_signoff/report.json" <<'EOF'
import json
import sys

with open(sys.argv[1]) as stream:
    report = json.load(stream)
report["figures"]["hold_slack_func_FF_ns"] += 0.002
with open(sys.argv[2], "w") as stream:
    json.dump(report, stream)
print(f"handoff test: hold_slack_func_FF_ns moved to {report['figures']['hold_slack_func_FF_ns']:.6f} ns")
EOF
make_views "$work/doctored"
read_back doctored_figure "$work/doctored" "$work/doctored_signoff"
if [ "$return_status" -ne 1 ] || ! grep -q "MISS func at FF: hold" "$work/doctored_figure.log"; then
  faults+=("the moved sign-off figure was not caught (exit $return_status)")
fi
if ! grep -q "MISS spef/dieppe.spef differs from sign-off's TT parasitics" "$work/doctored_figure.log"; then
  faults+=("the differing TT extraction was not caught")
fi

# Write the IR report from sign-off's folder, then from one whose VSS log
# gives a worst drop 0.3 mV away from the report's, beyond both roundings
echo "handoff test: IR report as signed off"
ir_status=0
"$python" "$root/scripts/handoff/ir_report.py" "$signoff" "$work/ir_written.rpt" > "$work/ir_written.log" 2>&1 || ir_status=$?
tail -n 1 "$work/ir_written.log" | sed 's/^/  /'
if [ "$ir_status" -eq 2 ]; then
  faults+=("the IR report cannot be written from sign-off's folder")
fi
link_folder "$work/ir_signoff" "$signoff"
rm "$work/ir_signoff/ir"
mkdir "$work/ir_signoff/ir"
ln -s "$signoff"/ir/* "$work/ir_signoff/ir/"
rm "$work/ir_signoff/ir/VSS.log"
"$python" - "$signoff/ir/VSS.log" "$work/ir_signoff/ir/VSS.log" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
found = re.search(r"Worstcase IR drop:\s*(\S+) V", text)
moved = float(found[1]) + 0.0003
open(sys.argv[2], "w").write(text.replace(found[0], f"Worstcase IR drop: {moved:.2e} V"))
print(f"handoff test: VSS worst drop moved from {found[1]} to {moved:.2e} V")
EOF
echo "handoff test: IR report with a moved VSS drop"
ir_status=0
"$python" "$root/scripts/handoff/ir_report.py" "$work/ir_signoff" "$work/ir_moved.rpt" > "$work/ir_moved.log" 2>&1 || ir_status=$?
tail -n 1 "$work/ir_moved.log" | sed 's/^/  /'
if [ "$ir_status" -ne 2 ] || ! grep -q "ir/VSS.log does not give" "$work/ir_moved.log"; then
  faults+=("the moved VSS drop was not caught (exit $ir_status)")
fi

# Give the verdict
for fault in "${faults[@]}"; do
  echo "handoff test: $fault"
done
if [ "${#faults[@]}" -ne 0 ]; then
  echo "handoff test: FAIL, logs in $work"
  exit 1
fi
echo "handoff test: PASS, the read-back passes the views and fails every bad input"
