#!/usr/bin/env python3
# Clock skew, insertion delay and clock-path slew

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MODES = ["func", "shift", "capture"]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

parser = argparse.ArgumentParser(prog="clock_tree", description="clock figures per mode and corner, one corner a session")
parser.add_argument("odb", help="routed database")
parser.add_argument("parasitics", help="folder of SS.spef, TT.spef and FF.spef extracted from that database")
parser.add_argument("--sdc-dir", default=str(ROOT / "sdc"), help="folder of dieppe_<mode>.sdc")
parser.add_argument("--out", default=str(ROOT / "build/metrics/clock_tree"), help="folder for logs and the constraints as read")
parser.add_argument("--max-skew-ps", type=float, help="limit on each clock's skew, if one is set")
parser.add_argument("--max-insertion-ps", type=float, help="limit on each clock's latest insertion delay, if one is set")
args = parser.parse_args()


def cannot_run(reason):
    print(f"clock_tree: FAIL, cannot run: {reason}")
    sys.exit(2)


# Check the inputs
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
spefs = {corner: Path(args.parasitics) / f"{process}.spef" for corner, process in CORNERS.items()}
for path in [args.odb, *spefs.values()]:
    if not os.path.isfile(path):
        cannot_run(f"no file at {path}")
sdcs = {mode: Path(args.sdc_dir) / f"dieppe_{mode}.sdc" for mode in MODES}
for sdc in sdcs.values():
    if not sdc.is_file():
        cannot_run(f"no constraints at {sdc}")

# Run one session for each mode and corner
clocks = {}
misses = []
for mode in MODES:
    for corner in CORNERS:
        log = out / f"{mode}.{corner}.log"
        print(f"clock_tree: timing {mode} at the {corner} corner, log in {log}", flush=True)
        environment = os.environ | {
            "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
            "CLOCK_TREE_ODB": os.path.abspath(args.odb),
            "CLOCK_TREE_SPEF": str(spefs[corner].resolve()),
            "CLOCK_TREE_SDC": str(sdcs[mode].resolve()),
            "CLOCK_TREE_MODE": mode,
            "CLOCK_TREE_CORNER": corner,
            "CLOCK_TREE_OUT": str(out.resolve()),
        }
        command = ["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/metrics/clock_tree.tcl")]
        result = subprocess.run(command, env=environment, cwd=ROOT, capture_output=True, text=True)
        log.write_text(result.stdout + result.stderr)
        lines = [line.split() for line in result.stdout.splitlines() if line.strip()]
        if result.returncode != 0 or ["DONE"] not in lines:
            cannot_run(f"the {mode} {corner} session did not finish; see {log}")

        # Collect the figures of the session
        limits = {}
        worst = {}
        over = []
        pins = {}
        for words in lines:
            if words[0] == "CLOCK" and words[3] != "0":
                fields = dict(zip(words[2::2], words[3::2]))
                clocks[(words[1], mode, corner)] = fields
            elif words[0] == "SLEW_LIMIT":
                limits[words[1]] = float(words[2])
            elif words[0] == "SLEW_WORST":
                worst[words[1]] = float(words[2])
            elif words[0] == "SLEW_OVER":
                over.append(words[1:])
            elif words[0] == "SLEW_PINS":
                pins[words[1]] = int(words[2])

        # Judge the clock-path slew against the limit of each clock
        if not limits:
            print(f"clock_tree: {mode} {corner}: the constraints set no clock-path max transition")
            misses.append(f"no slew limit {mode} {corner}")
        for name, limit in sorted(limits.items()):
            if name not in worst:
                print(f"clock_tree: {mode} {corner}: {name} has a clock-path slew limit but reaches no pin")
                continue
            print(f"clock_tree: {mode} {corner}: {name} slew read at {pins.get(name, 0)} pins")
            verdict = "PASS" if worst[name] <= limit else "FAIL"
            count = sum(1 for entry in over if entry[0] == name)
            print(f"clock_tree: {mode} {corner}: {name} clock-path slew worst {worst[name]:.1f} ps, limit {limit:g} ps, {count} pins over: {verdict}")
            for entry in sorted((entry for entry in over if entry[0] == name), key=lambda entry: -float(entry[2]))[:10]:
                print(f"clock_tree:   {entry[1]} {float(entry[2]):.1f} ps")
            if verdict == "FAIL":
                misses.append(f"slew {name} {mode} {corner}")

# Print the table of clocks
if not clocks:
    cannot_run("no clock reaches a register in any mode")
print(f"clock_tree: {'clock':14s} {'mode':8s} {'corner':6s} {'sinks':>6s} {'earliest':>9s} {'latest':>9s} {'skew':>8s}  (ps)")
for (name, mode, corner), fields in clocks.items():
    earliest, latest, skew = (float(fields[key]) for key in ("earliest", "latest", "skew"))
    print(f"clock_tree: {name:14s} {mode:8s} {corner:6s} {fields['sinks']:>6s} {earliest:9.1f} {latest:9.1f} {skew:8.1f}")
    if args.max_skew_ps is not None and skew > args.max_skew_ps:
        misses.append(f"skew {name} {mode} {corner} {skew:.1f} ps")
    if args.max_insertion_ps is not None and latest > args.max_insertion_ps:
        misses.append(f"insertion {name} {mode} {corner} {latest:.1f} ps")

# Give the verdict
for name, limit in (("skew", args.max_skew_ps), ("insertion delay", args.max_insertion_ps)):
    print(f"clock_tree: {name}: " + (f"limit {limit:g} ps" if limit is not None else "no limit set, reported only"))
if misses:
    print(f"clock_tree: FAIL: {'; '.join(misses)}")
    sys.exit(1)
print("clock_tree: PASS")
