#!/usr/bin/env python3
# Scan chain balance

import argparse
import json
import re
import sys

CHAINS = 16
PHASES = 4
LIMIT_PCT = 5.0

parser = argparse.ArgumentParser(prog="chain_balance", description="count, phases and lengths of the stitched scan chains")
parser.add_argument("chains", help="chain definition written by the scan stitching stage (JSON, or text rows of index, phase, length)")
args = parser.parse_args()


def cannot_run(reason):
    print(f"chain_balance: FAIL, cannot run: {reason}")
    sys.exit(2)


def first(entry, *keys):
    return next((entry[key] for key in keys if key in entry), None)


# Read the chain definition
print(f"chain_balance: reading {args.chains}")
try:
    with open(args.chains) as stream:
        text = stream.read()
except OSError as error:
    cannot_run(str(error))
chains = []
members = {}
try:
    data = json.loads(text)
except ValueError:
    data = None
if data is not None:
    entries = data.get("chains") if isinstance(data, dict) else data
    if not isinstance(entries, list):
        cannot_run("the JSON holds no list of chains")
    for position, entry in enumerate(entries):
        if not isinstance(entry, dict):
            cannot_run(f"chain entry {position} is not an object")
        index = first(entry, "index", "chain", "id")
        if index is None:
            port = str(first(entry, "scan_in", "input") or "")
            found = re.fullmatch(r"scan_in\[(\d+)\]", port)
            index = int(found[1]) if found else position
        phase = first(entry, "phase")
        length = first(entry, "length")
        flops = first(entry, "flops", "cells", "registers")
        if isinstance(flops, list):
            members[index] = flops
            if length is None:
                length = len(flops)
            elif length != len(flops):
                cannot_run(f"chain {index} states {length} flops and lists {len(flops)}")
        chains.append((index, phase, length))
else:
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3:
            cannot_run(f"line {number} is not 'index phase length': {line.strip()}")
        chains.append(tuple(words))

# Check the fields of each chain
parsed = []
for index, phase, length in chains:
    try:
        parsed.append((int(index), int(phase), int(length)))
    except (TypeError, ValueError):
        cannot_run(f"chain {index} has no whole index, phase and length ({index}, {phase}, {length})")
chains = sorted(parsed)
for index, phase, length in chains:
    print(f"chain_balance: chain {index:2d} phase {phase} length {length}")

# Judge count, phases and balance
faults = []
indices = [index for index, _, _ in chains]
if sorted(indices) != list(range(CHAINS)):
    faults.append(f"chains are {indices}, not 0 to {CHAINS - 1} once each")
for phase in range(PHASES):
    count = sum(1 for _, on, _ in chains if on == phase)
    if count != CHAINS // PHASES:
        faults.append(f"phase {phase} has {count} chains, not {CHAINS // PHASES}")
for index, phase, _ in chains:
    if phase != index % PHASES:
        faults.append(f"chain {index} is on phase {phase}, not {index % PHASES}")
listed = [flop for flops in members.values() for flop in flops]
if len(set(listed)) != len(listed):
    faults.append(f"{len(listed) - len(set(listed))} entries repeat a flop that another place lists")
lengths = [length for _, _, length in chains]
if not lengths or min(lengths) <= 0:
    cannot_run("a chain is empty")
spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
print(f"chain_balance: {len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")
print(f"chain_balance: longest {spread:.2f}% over the shortest, target at most {LIMIT_PCT:g}%")
if spread > LIMIT_PCT:
    faults.append(f"lengths differ by {spread:.2f}%")
for fault in faults:
    print(f"chain_balance: {fault}")
print(f"chain_balance: {'FAIL' if faults else 'PASS'}")
sys.exit(1 if faults else 0)
