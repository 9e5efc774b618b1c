#!/usr/bin/env -S openroad -python -no_splash -exit
# Core utilization

import argparse
import os
import sys

import odb

TARGET_PCT = 52.0

# The die is fixed once from the area measured at RTL freeze, and the clock
# tree, repair and hold buffers then move the cell area from run to run. One
# point is about 400 um2 on the 40,000 um2 core, or 5% of the cell area.
TOLERANCE_PCT = 1.0

parser = argparse.ArgumentParser(prog="utilization", description="cells, taps and macros over the core area")
parser.add_argument("odb", help="placed or routed database")
args = parser.parse_args()


def cannot_run(reason):
    print(f"utilization: FAIL, cannot run: {reason}")
    sys.exit(2)


# Read the database
# The reader aborts on a foreign file, so its header is checked first.
if not os.path.isfile(args.odb):
    cannot_run(f"no database at {args.odb}")
with open(args.odb, "rb") as stream:
    if stream.read(8) != b"EHTABDAN":
        cannot_run(f"{args.odb} is not an OpenDB database")
print(f"utilization: reading {args.odb}")
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    cannot_run(f"{args.odb} holds no block")
dbu = block.getDbUnitsPerMicron()


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


# Sum the areas as signoff's placement check does
# Cells are row cells with signal pins, so fill and decap stay out, and a
# tap counts only once it is placed.
cell_area = 0.0
tap_area = 0.0
macro_area = 0.0
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    signals = any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms())
    if not inst.isPlaced():
        unplaced += 1
    if kind.startswith("BLOCK"):
        macro_area += area(inst.getBBox())
    elif kind.startswith("CORE") and signals:
        cell_area += area(inst.getBBox())
    elif "WELLTAP" in kind and not signals and inst.isPlaced():
        tap_area += area(inst.getBBox())

# Judge the utilization
core_area = area(block.getCoreArea())
if core_area <= 0:
    cannot_run("the database has no core area")
if unplaced:
    print(f"utilization: note: {unplaced} instances are not placed yet, and count by their size")
utilization = 100.0 * (cell_area + tap_area + macro_area) / core_area
print(f"utilization: cells {cell_area:.1f} um2, taps {tap_area:.1f} um2, macros {macro_area:.1f} um2, core {core_area:.1f} um2")
low = TARGET_PCT - TOLERANCE_PCT
high = TARGET_PCT + TOLERANCE_PCT
verdict = "PASS" if low <= utilization <= high else "FAIL"
print(f"utilization: {utilization:.2f}%, target {TARGET_PCT:g}% within {TOLERANCE_PCT:g} points ({low:g} to {high:g}%): {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
