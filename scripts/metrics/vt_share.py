#!/usr/bin/env -S openroad -python -no_splash -exit
# SLVT share of the standard cells

import argparse
import os
import sys

import odb

LIMIT_PCT = 32.0
FLAVORS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}

parser = argparse.ArgumentParser(prog="vt_share", description="SLVT share of the standard cells in a database")
parser.add_argument("odb", help="placed or routed database")
args = parser.parse_args()


def cannot_run(reason):
    print(f"vt_share: FAIL, cannot run: {reason}")
    sys.exit(2)


# Read the database
# The reader aborts on a foreign file, so its header is checked first.
if not os.path.isfile(args.odb):
    cannot_run(f"no database at {args.odb}")
with open(args.odb, "rb") as stream:
    if stream.read(8) != b"EHTABDAN":
        cannot_run(f"{args.odb} is not an OpenDB database")
print(f"vt_share: reading {args.odb}")
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    cannot_run(f"{args.odb} holds no block")

# Count cells by flavor
# A cell without signal pins (tap, fill, decap) carries no logic and is left
# out whatever its LEF class, as in signoff's cell count.
flavors = dict.fromkeys(FLAVORS.values(), 0)
left_out = {}
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if not any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms()):
        kind = master.getType()
        left_out[kind] = left_out.get(kind, 0) + 1
        continue
    name = master.getName()
    flavor = next((flavor for suffix, flavor in FLAVORS.items() if name.endswith(suffix)), None)
    if flavor is None:
        unknown.append(name)
        continue
    flavors[flavor] += 1

# Judge the share
if unknown:
    cannot_run(f"{len(unknown)} cells of no known threshold flavor, such as {sorted(set(unknown))[:3]}")
cells = sum(flavors.values())
if cells == 0:
    cannot_run("the database has no standard cell")
for kind, count in sorted(left_out.items()):
    print(f"vt_share: left out {count} cells of class {kind} without signal pins")
for flavor, count in flavors.items():
    print(f"vt_share: {flavor:5s} {count:7d} cells {100.0 * count / cells:6.2f}%")
share = 100.0 * flavors["SLVT"] / cells
verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
print(f"vt_share: SLVT {share:.2f}% of {cells} cells, target at most {LIMIT_PCT:g}%: {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
