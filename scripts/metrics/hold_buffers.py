#!/usr/bin/env -S openroad -python -no_splash -exit
# Hold buffer area

import argparse
import fnmatch
import os
import sys

import odb

LIMIT_PCT = 10.0

parser = argparse.ArgumentParser(prog="hold_buffers", description="area of the hold repair's buffers over the cell area")
parser.add_argument("odb", help="database after hold repair")
parser.add_argument("--pattern", action="append", help="instance names of hold buffers (default: hold*)")
args = parser.parse_args()
patterns = args.pattern or ["hold*"]


def cannot_run(reason):
    print(f"hold_buffers: FAIL, cannot run: {reason}")
    sys.exit(2)


# Read the database
# The reader aborts on a foreign file, so its header is checked first.
if not os.path.isfile(args.odb):
    cannot_run(f"no database at {args.odb}")
with open(args.odb, "rb") as stream:
    if stream.read(8) != b"EHTABDAN":
        cannot_run(f"{args.odb} is not an OpenDB database")
print(f"hold_buffers: reading {args.odb}")
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    cannot_run(f"{args.odb} holds no block")
dbu = block.getDbUnitsPerMicron()

# Sum the cell area and the hold buffers
# repair_timing -hold names each buffer it inserts hold<N>, and the tree
# builder names its buffers clkbuf_*. A match that is not a buffer or delay
# cell came from the RTL and is not counted.
cell_area = 0.0
tree_buffers = 0
hold_area = 0.0
by_master = {}
not_buffers = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.getType().startswith("CORE"):
        continue
    if not any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms()):
        continue
    area = master.getWidth() * master.getHeight() / dbu / dbu
    cell_area += area
    if inst.getName().startswith("clkbuf_"):
        tree_buffers += 1
    if not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in patterns):
        continue
    if not master.getName().startswith(("BUF", "HB")):
        not_buffers.append(inst.getName())
        continue
    hold_area += area
    count, total = by_master.get(master.getName(), (0, 0.0))
    by_master[master.getName()] = (count + 1, total + area)

# Judge the share
if cell_area == 0:
    cannot_run("the database has no standard cell")
if not_buffers:
    print(f"hold_buffers: note: {len(not_buffers)} matching instances are not buffers and are not counted, such as {not_buffers[:3]}")
for name, (count, total) in sorted(by_master.items()):
    print(f"hold_buffers: {name:24s} {count:6d} cells {total:9.2f} um2")
buffers = sum(count for count, _ in by_master.values())
if buffers == 0 and tree_buffers == 0:
    cannot_run("the database has no clock tree (no clkbuf_* cells), so hold repair has not run yet")
if buffers == 0:
    print(f"hold_buffers: note: no instance matches {' '.join(patterns)}")
share = 100.0 * hold_area / cell_area
verdict = "PASS" if share < LIMIT_PCT else "FAIL"
print(f"hold_buffers: {buffers} buffers, {hold_area:.2f} um2 of {cell_area:.2f} um2 of cells, {share:.2f}%, target under {LIMIT_PCT:g}%: {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
