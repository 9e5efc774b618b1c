#!/usr/bin/env python3
# Read the hand-off views back

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SESSIONS = [("func", "SS"), ("shift", "SS"), ("capture", "SS"), ("func", "TT"), ("func", "FF")]

# The kit's own Liberty has output pins with timing groups, and taps, fill
# and decap have no Liberty cell
KNOWN_WARNINGS = {"STA-1212", "ORD-2011"}

parser = argparse.ArgumentParser(prog="readback", description="read every hand-off view back and list what is missing")
parser.add_argument("out", help="hand-off folder")
parser.add_argument("--signoff", required=True, help="sign-off folder whose report.json names the database that it read")
parser.add_argument("--database", required=True, help="final database that the views were written from")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
out = Path(args.out).resolve()
work = out / "work"
log_lines = []
misses = []


def say(line):
    print(f"readback: {line}", flush=True)
    log_lines.append(line)


def miss(line):
    say(f"MISS {line}")
    misses.append(line)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def session(name, environment):
    log = work / f"readback_{name}.log"
    say(f"session {name}, log in {log.relative_to(out)}")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                             str(ROOT / "scripts/handoff/readback.tcl")],
                            env=os.environ | {"HANDOFF_OUT": str(out), "HANDOFF_SIGNOFF": args.signoff} | environment,
                            capture_output=True, text=True)
    text = result.stdout + result.stderr
    log.write_text(text)
    in_sdc = False
    for line in text.splitlines():
        if line.startswith("readback: reading sdc"):
            in_sdc = True
        elif line.startswith("readback: sdc/"):
            in_sdc = False
        if line.startswith("readback: "):
            say(f"  {line[len('readback: '):]}")
        elif line.startswith("MISS "):
            miss(line[5:])
        elif found := re.search(r"\[(WARNING|ERROR) (\w+-\d+)\]", line):
            if found[2] in KNOWN_WARNINGS:
                continue
            if found[1] == "ERROR" or in_sdc or "not found" in line:
                miss(f"{name}: {line.strip()}")
            else:
                say(f"  note: {line.strip()}")
    if result.returncode != 0 or "DONE" not in text.splitlines():
        miss(f"session {name} did not finish (exit {result.returncode}); see {log}")


# Check that sign-off read this database and GDS
try:
    inputs = json.loads((Path(args.signoff) / "report.json").read_text())["inputs"]
except (OSError, ValueError, KeyError) as error:
    inputs = {}
    miss(f"no sign-off inputs in {args.signoff}/report.json ({error})")
for label, path in (("database", args.database), ("GDS", out / "dieppe.gds")):
    stem = "6_final" + Path(path).suffix
    recorded = [digest for name, digest in inputs.items() if Path(name).name == stem]
    actual = sha256(path)
    if not recorded:
        miss(f"sign-off's report.json names no {stem}")
    elif actual not in recorded:
        miss(f"{path} is not the {stem} that sign-off read (SHA-256 {actual[:12]}, sign-off {recorded[0][:12]})")
    else:
        say(f"{label} {path} is the file that sign-off read (SHA-256 {actual[:12]})")

# Read the netlist with each constraint set and parasitics
for mode, corner in SESSIONS:
    session(f"{mode}_{corner}", {"HANDOFF_CHECK": "netlist", "HANDOFF_MODE": mode, "HANDOFF_CORNER": corner})

# Read the abstract and the models against the netlist's ports
session("views", {"HANDOFF_CHECK": "views"})

# Read the GDS
try:
    import klayout.db as kdb
except ImportError as error:
    miss(f"no KLayout module in {sys.executable} ({error})")
else:
    layout = kdb.Layout()
    layout.read(str(out / "dieppe.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    say(f"dieppe.gds: top cells {tops}, {layout.cells()} cells, dbu {layout.dbu} um")
    if tops != ["dieppe"]:
        miss(f"dieppe.gds: top cells are {tops}, not dieppe alone")
    else:
        box = layout.top_cell().dbbox()
        say(f"dieppe.gds: bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", (out / "dieppe.lef").read_text())
        width, height = float(size[1]), float(size[2])
        if box.left < -1e-3 or box.bottom < -1e-3 or box.right > width + 1e-3 or box.top > height + 1e-3:
            miss(f"dieppe.gds: the bounding box leaves the abstract's outline of {width} x {height} um")

# Give the verdict
say(f"{len(misses)} misses")
say("FAIL" if misses else "PASS")
(out / "readback.log").write_text("\n".join(log_lines) + "\n")
sys.exit(1 if misses else 0)
