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
MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
TOLERANCE_NS = 0.001

# The kit's own Liberty has output pins with timing groups, and taps, fill
# and decap have no Liberty cell
KNOWN_WARNINGS = {"STA-1212", "ORD-2011"}

parser = argparse.ArgumentParser(prog="readback", description="read every hand-off view back and list what is missing")
parser.add_argument("out", help="hand-off folder")
parser.add_argument("--signoff", required=True, help="sign-off folder whose report.json names the database that it read")
parser.add_argument("--database", required=True, help="final database that the views were written from")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--session", action="append", metavar="MODE_CORNER",
                    help="time only these modes and corners, such as func_FF (default: every one)")
args = parser.parse_args()
sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
if args.session:
    unknown = set(args.session) - {f"{mode}_{corner}" for mode, corner in sessions}
    if unknown:
        parser.error(f"no such mode and corner: {', '.join(sorted(unknown))}")
    sessions = [(mode, corner) for mode, corner in sessions if f"{mode}_{corner}" in args.session]
signoff = Path(args.signoff)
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
    return text


def constraint_lines(path, commands):
    lines = set()
    for line in path.read_text().splitlines():
        if line.split(" ", 1)[0] in commands:
            lines.add(line.strip())
    return lines


def references_in_sdc(path):
    pairs = set()
    name = r"(?:\{([^}]*)\}|([^\s\]]+))"
    pattern = rf"-clock \[get_clocks {name}\].*?-reference_pin \[get_pins {name}\]"
    for found in re.finditer(pattern, path.read_text()):
        pairs.add((found[1] or found[2], found[3] or found[4]))
    return pairs


def references_of_signoff(path):
    pairs = set()
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "nearest" and len(fields) == 2 and "," in fields[1]:
            pairs.add(tuple(fields[1].split(",", 1)))
    return pairs


# Check that sign-off read this database and GDS
try:
    report = json.loads((signoff / "report.json").read_text())
    inputs = report["inputs"]
    figures = report["figures"]
except (OSError, ValueError, KeyError) as error:
    inputs = {}
    figures = {}
    miss(f"no sign-off inputs and figures in {signoff}/report.json ({error})")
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

# Check that the one SPEF is the extraction of every corner
spef = sha256(out / "spef/dieppe.spef")
for corner in CORNERS:
    extracted = signoff / "parasitics" / f"{corner}.spef"
    if not extracted.is_file():
        miss(f"sign-off has no {corner} parasitics ({extracted})")
    elif sha256(extracted) != spef:
        miss(f"spef/dieppe.spef differs from sign-off's {corner} parasitics {extracted}")
    else:
        say(f"spef/dieppe.spef is sign-off's {corner} extraction (SHA-256 {spef[:12]})")

# Time the netlist with each mode's constraints at each corner
# Every figure must come within 1 ps of sign-off's, with the same derates,
# uncertainty and reference registers as sign-off read.
rows = []
for mode, corner in sessions:
    read = work / f"readback_{mode}_{corner}.sdc"
    read.unlink(missing_ok=True)
    text = session(f"{mode}_{corner}", {"HANDOFF_CHECK": "netlist", "HANDOFF_MODE": mode, "HANDOFF_CORNER": corner})
    timed = re.search(rf"^readback: timed {mode} {corner} setup_ns (\S+) hold_ns (\S+)$", text, re.M)
    if not timed:
        miss(f"{mode} at {corner}: the session gave no slack")
        continue
    row = [mode, corner]
    for side, measured in (("setup", float(timed[1])), ("hold", float(timed[2]))):
        key = f"{side}_slack_{mode}_{corner}_ns"
        if key not in figures:
            miss(f"{mode} at {corner}: sign-off's report.json has no figure {key}")
            row += [measured, None]
            continue
        reference = float(figures[key]["value"] if isinstance(figures[key], dict) else figures[key])
        row += [measured, reference]
        if abs(measured - reference) > TOLERANCE_NS:
            miss(f"{mode} at {corner}: {side} {1e3 * measured:.2f} ps against sign-off's {1e3 * reference:.2f} ps, "
                 f"{1e3 * (measured - reference):+.2f} ps")
    rows.append(row)

    # Compare derates, uncertainty and reference registers
    record = signoff / "timing" / mode / corner
    handed = out / f"sdc/dieppe_{mode}_{corner}.sdc"
    if not (record / "effective.sdc").is_file() or not (record / "sta.tsv").is_file():
        miss(f"{mode} at {corner}: sign-off's timing record {record} is missing")
        continue
    if not read.is_file() or not handed.is_file():
        miss(f"{mode} at {corner}: no {handed.name}, or the session wrote no {read.name}")
        continue
    commands = {"set_timing_derate", "set_clock_uncertainty"}
    ours = constraint_lines(read, commands)
    theirs = constraint_lines(record / "effective.sdc", commands)
    if not theirs:
        miss(f"{mode} at {corner}: sign-off's effective.sdc sets no derate or uncertainty")
    elif ours != theirs:
        for line in sorted(theirs - ours)[:5]:
            miss(f"{mode} at {corner}: the hand-off SDC lacks sign-off's '{line}'")
        for line in sorted(ours - theirs)[:5]:
            miss(f"{mode} at {corner}: the hand-off SDC sets '{line}', which sign-off did not")
    else:
        say(f"{mode} at {corner}: {len(ours)} derate and uncertainty lines as sign-off's")
    ours = references_in_sdc(handed)
    theirs = references_of_signoff(record / "sta.tsv")
    if not theirs:
        miss(f"{mode} at {corner}: sign-off's sta.tsv names no reference register")
    elif ours != theirs:
        for clock, pin in sorted(ours - theirs):
            miss(f"{mode} at {corner}: the port delays of {clock} count from {pin}, not from sign-off's register")
        for clock, pin in sorted(theirs - ours):
            miss(f"{mode} at {corner}: sign-off counts the port delays of {clock} from {pin}")
    else:
        say(f"{mode} at {corner}: port delays count from sign-off's {len(ours)} reference registers")

# List the figures beside sign-off's
say("mode     corner  setup ps  sign-off  diff   hold ps  sign-off  diff")
for mode, corner, setup, setup_signoff, hold, hold_signoff in rows:
    cells = []
    for measured, reference in ((setup, setup_signoff), (hold, hold_signoff)):
        cells.append(f"{1e3 * measured:8.2f}  " + ("     n/a   n/a" if reference is None else
                     f"{1e3 * reference:8.2f}  {1e3 * (measured - reference):+5.2f}"))
    say(f"{mode:<7}  {corner:<6}  {cells[0]}  {cells[1]}")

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
