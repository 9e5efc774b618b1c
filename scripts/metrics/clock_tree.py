#!/usr/bin/env python3
# Clock skew, insertion delay and clock-path slew

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MODES = ["func", "shift", "capture"]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Spread of the flops' clock arrivals, in ps
# Release 1.2 holds the core clock of each mode to these. reg_clk and
# test_clk are reported only.
SPREAD_LIMITS = {"slow": 75.0, "fast": 50.0}
JUDGED = {
    "func": ["clk"],
    "shift": [f"shift_clk{phase}" for phase in range(4)],
    "capture": [f"capture_clk{phase}" for phase in range(4)],
}

# Insertion delay bound, mean and latest flop arrival in ps
# Figures of run RC5 (release 1.1, commit b48d68d), read by this script on
# RC5's 6_final.odb with sign-off's parasitics. A later tree must not be
# later at any of them.
RC5_INSERTION = {
    ("clk", "func", "slow"): (508.8, 622.9),
    ("clk", "func", "typical"): (375.2, 462.9),
    ("clk", "func", "fast"): (299.2, 371.0),
    ("reg_clk", "func", "slow"): (482.6, 487.1),
    ("reg_clk", "func", "typical"): (354.4, 359.1),
    ("reg_clk", "func", "fast"): (279.4, 284.2),
    ("test_clk", "func", "slow"): (698.5, 698.6),
    ("test_clk", "func", "typical"): (519.9, 519.9),
    ("test_clk", "func", "fast"): (419.5, 419.6),

    ("shift_clk0", "shift", "slow"): (600.7, 710.7),
    ("shift_clk0", "shift", "typical"): (441.9, 526.2),
    ("shift_clk0", "shift", "fast"): (351.9, 421.1),
    ("shift_clk1", "shift", "slow"): (602.6, 642.5),
    ("shift_clk1", "shift", "typical"): (442.3, 473.2),
    ("shift_clk1", "shift", "fast"): (351.6, 377.4),
    ("shift_clk2", "shift", "slow"): (596.6, 667.7),
    ("shift_clk2", "shift", "typical"): (438.0, 491.3),
    ("shift_clk2", "shift", "fast"): (348.4, 391.0),
    ("shift_clk3", "shift", "slow"): (587.2, 628.3),
    ("shift_clk3", "shift", "typical"): (432.8, 467.9),
    ("shift_clk3", "shift", "fast"): (345.6, 377.3),
    ("test_clk", "shift", "slow"): (644.9, 698.6),
    ("test_clk", "shift", "typical"): (478.4, 519.9),
    ("test_clk", "shift", "fast"): (384.1, 419.6),

    ("capture_clk0", "capture", "slow"): (600.7, 710.7),
    ("capture_clk0", "capture", "typical"): (441.9, 526.2),
    ("capture_clk0", "capture", "fast"): (351.9, 421.1),
    ("capture_clk1", "capture", "slow"): (602.6, 642.5),
    ("capture_clk1", "capture", "typical"): (442.3, 473.2),
    ("capture_clk1", "capture", "fast"): (351.6, 377.4),
    ("capture_clk2", "capture", "slow"): (596.6, 667.7),
    ("capture_clk2", "capture", "typical"): (438.0, 491.3),
    ("capture_clk2", "capture", "fast"): (348.4, 391.0),
    ("capture_clk3", "capture", "slow"): (587.2, 628.3),
    ("capture_clk3", "capture", "typical"): (432.8, 467.9),
    ("capture_clk3", "capture", "fast"): (345.6, 377.3),
    ("test_clk", "capture", "slow"): (644.9, 698.6),
    ("test_clk", "capture", "typical"): (478.4, 519.9),
    ("test_clk", "capture", "fast"): (384.1, 419.6),
}

parser = argparse.ArgumentParser(prog="clock_tree", description="clock figures per mode and corner, one corner a session")
parser.add_argument("odb", help="routed database, or a tree-stage database with --estimate")
parser.add_argument("parasitics", nargs="?", help="folder of SS.spef, TT.spef and FF.spef extracted from that database")
parser.add_argument("--estimate", action="store_true",
                    help="use placement estimates instead of parasitics, at the slow and fast corners, with no insertion bound")
parser.add_argument("--sdc-dir", default=str(ROOT / "sdc"), help="folder of dieppe_<mode>.sdc")
parser.add_argument("--out", default=str(ROOT / "build/metrics/clock_tree"), help="folder for logs and the constraints as read")
parser.add_argument("--jobs", type=int, default=3, choices=[1, 2, 3], help="sessions run at once, one thread each")
parser.add_argument("--max-skew-ps", type=float, help="limit on every clock's flop spread, beside the fixed limits")
parser.add_argument("--max-insertion-ps", type=float, help="limit on every clock's latest flop arrival, beside the RC5 bound")
args = parser.parse_args()


def cannot_run(reason):
    print(f"clock_tree: FAIL, cannot run: {reason}")
    sys.exit(2)


# Check the inputs
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
if args.estimate == (args.parasitics is not None):
    cannot_run("give either a parasitics folder or --estimate")
corners = ["slow", "fast"] if args.estimate else list(CORNERS)
spefs = {corner: "" if args.estimate else str((Path(args.parasitics) / f"{CORNERS[corner]}.spef").resolve()) for corner in corners}
for path in [args.odb, *filter(None, spefs.values())]:
    if not os.path.isfile(path):
        cannot_run(f"no file at {path}")
sdcs = {mode: Path(args.sdc_dir) / f"dieppe_{mode}.sdc" for mode in MODES}
for sdc in sdcs.values():
    if not sdc.is_file():
        cannot_run(f"no constraints at {sdc}")


# Run one session of a mode at a corner
# A session on the routed block takes about 45 s.
SESSION_TIMEOUT = 900


def session(mode, corner):
    log = out / f"{mode}.{corner}.log"
    print(f"clock_tree: timing {mode} at the {corner} corner, log in {log}", flush=True)
    environment = os.environ | {
        "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
        "CLOCK_TREE_ODB": os.path.abspath(args.odb),
        "CLOCK_TREE_SPEF": spefs[corner],
        "CLOCK_TREE_SDC": str(sdcs[mode].resolve()),
        "CLOCK_TREE_MODE": mode,
        "CLOCK_TREE_CORNER": corner,
        "CLOCK_TREE_OUT": str(out.resolve()),
    }
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/metrics/clock_tree.tcl")]
    try:
        result = subprocess.run(command, env=environment, cwd=ROOT, capture_output=True, text=True, timeout=SESSION_TIMEOUT)
    except subprocess.TimeoutExpired:
        print(f"clock_tree: {mode} {corner} session timed out after {SESSION_TIMEOUT} s", flush=True)
        return None
    log.write_text(result.stdout + result.stderr)
    lines = [line.split() for line in result.stdout.splitlines() if line.strip()]
    finished = result.returncode == 0 and ["DONE"] in lines
    print(f"clock_tree: {mode} {corner} session {'done' if finished else 'FAILED'}", flush=True)
    return lines if finished else None


sessions = [(mode, corner) for mode in MODES for corner in corners]
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    outputs = dict(zip(sessions, pool.map(lambda key: session(*key), sessions)))
for (mode, corner), lines in outputs.items():
    if lines is None:
        cannot_run(f"the {mode} {corner} session did not finish; see {out / f'{mode}.{corner}.log'}")

# Collect the arrivals and judge the slew of each session
clocks = {}
extremes = {}
misses = []
for (mode, corner), lines in outputs.items():
    limits = {}
    worst = {}
    over = []
    pins = {}
    for words in lines:
        if words[0] == "ARRIVAL":
            entry = clocks.setdefault((words[1], mode, corner), {"flop": [], "sram": []})
            entry[words[2]].append((float(words[4]), words[3]))
        elif words[0] == "EXTREME":
            extremes.setdefault((words[1], mode, corner, words[2]), []).append(words[3:])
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

# Reduce each clock to its flop figures
if not clocks:
    cannot_run("no clock reaches a register in any mode")
figures = {}
for key, entry in clocks.items():
    if not entry["flop"]:
        continue
    values = [value for value, pin in entry["flop"]]
    mean = sum(values) / len(values)
    figures[key] = {
        "flops": len(values),
        "mean": mean,
        "earliest": min(values),
        "latest": max(values),
        "spread": max(values) - min(values),
        "leads": [(mean - value, pin) for value, pin in entry["sram"]],
    }
for mode, names in JUDGED.items():
    for name in names:
        for corner in corners:
            if (name, mode, corner) not in figures:
                misses.append(f"{name} reaches no flop in {mode} at {corner}")

# Judge spread and insertion delay, and print the table
print("clock_tree: flop clock arrivals from the clock's source port, midway between early and late path (ps)")
print(f"clock_tree: {'clock':13s} {'mode':8s} {'corner':7s} {'flops':>5s} {'mean':>7s} {'earliest':>8s} {'latest':>7s} "
      f"{'spread':>7s} {'limit':>5s} {'RC5 mean':>8s} {'latest':>7s} {'srams':>5s} {'lead':>12s}  verdict")
for (name, mode, corner), figure in sorted(figures.items(), key=lambda item: (MODES.index(item[0][1]), item[0][0], corners.index(item[0][2]))):
    failed = []
    limit = SPREAD_LIMITS.get(corner) if name in JUDGED[mode] else None
    if limit is not None and figure["spread"] > limit:
        failed.append("spread")
    if args.max_skew_ps is not None and figure["spread"] > args.max_skew_ps:
        failed.append("spread over --max-skew-ps")
    if args.max_insertion_ps is not None and figure["latest"] > args.max_insertion_ps:
        failed.append("latest over --max-insertion-ps")
    bound = None if args.estimate else RC5_INSERTION.get((name, mode, corner))
    if not args.estimate:
        if bound is None:
            failed.append("no RC5 bound")
        else:
            if round(figure["mean"], 1) > bound[0]:
                failed.append("mean later than RC5")
            if round(figure["latest"], 1) > bound[1]:
                failed.append("latest later than RC5")
    leads = [lead for lead, pin in figure["leads"]]
    lead_text = f"{min(leads):5.1f}..{max(leads):5.1f}" if leads else "-"
    bound_text = f"{bound[0]:8.1f} {bound[1]:7.1f}" if bound else f"{'-':>8s} {'-':>7s}"
    print(f"clock_tree: {name:13s} {mode:8s} {corner:7s} {figure['flops']:5d} {figure['mean']:7.1f} {figure['earliest']:8.1f} "
          f"{figure['latest']:7.1f} {figure['spread']:7.1f} {limit if limit else '-':>5} {bound_text} {len(leads):5d} {lead_text:>12s}  "
          + ("FAIL (" + ", ".join(failed) + ")" if failed else "PASS"))
    for reason in failed:
        misses.append(f"{reason} {name} {mode} {corner}")
if not args.estimate:
    for name, mode, corner in RC5_INSERTION:
        if (name, mode, corner) not in figures:
            misses.append(f"{name} has an RC5 bound in {mode} at {corner} but reaches no flop")

# Print the SRAM clock pins against their clock's flops
print("clock_tree: SRAM clock pins, ahead of the mean flop arrival of their clock (ps), reported only")
for mode in MODES:
    leads = {}
    for (name, each_mode, corner), figure in figures.items():
        if each_mode == mode:
            for lead, pin in figure["leads"]:
                leads.setdefault((name, pin), {})[corner] = lead
    for (name, pin), by_corner in sorted(leads.items()):
        text = "  ".join(f"{corner} {by_corner[corner]:6.1f}" if corner in by_corner else f"{corner} {'-':>6s}" for corner in corners)
        print(f"clock_tree: {mode:8s} {name:13s} {pin:58s} {text}")

# List the earliest and latest flops with the tree above them
# Every list goes to a file. The slow corner's lists of the judged clocks
# are printed too, with each tree shown only where it changes.
listing = out / "extremes.txt"
with listing.open("w") as stream:
    order = lambda item: (MODES.index(item[0][1]), item[0][0], corners.index(item[0][2]), item[0][3])
    for (name, mode, corner, side), rows in sorted(extremes.items(), key=order):
        figure = figures.get((name, mode, corner))
        header = f"{name} {mode} {corner}: the {len(rows)} {'earliest' if side == 'early' else 'latest'} flops"
        shown = corner == "slow" and name in JUDGED[mode]
        print(header, file=stream)
        if shown:
            print(f"clock_tree: {header}")
        previous = None
        for row in rows:
            rank, pin, value, net, cells = row[0], row[1], float(row[2]), row[3], row[4:]
            offset = value - figure["mean"] if figure else 0.0
            line = f"  {rank:>2s} {value:7.1f} ps ({offset:+6.1f} from the mean) {pin} on {net}"
            tree = "     tree: " + " > ".join(cells)
            print(line, file=stream)
            print(tree, file=stream)
            if shown:
                print(f"clock_tree: {line}")
                if cells != previous:
                    print(f"clock_tree: {tree}")
            previous = cells
print(f"clock_tree: the earliest and latest flops of every clock, mode and corner are in {listing}")

# Give the verdict
print(f"clock_tree: spread limits {', '.join(f'{value:g} ps at {corner}' for corner, value in SPREAD_LIMITS.items())} "
      f"on {', '.join(name for names in JUDGED.values() for name in names)}")
if args.estimate:
    print("clock_tree: placement estimates, so the RC5 insertion bound is not applied")
for name, limit in (("skew", args.max_skew_ps), ("insertion delay", args.max_insertion_ps)):
    if limit is not None:
        print(f"clock_tree: extra {name} limit {limit:g} ps")
if misses:
    print(f"clock_tree: FAIL: {'; '.join(misses)}")
    sys.exit(1)
print("clock_tree: PASS")
