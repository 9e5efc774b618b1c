#!/usr/bin/env python3
# Chain and phase definitions as text

import argparse
import json
import re
import sys

PHASES = 4
TEST_CLK_PS = 2500

parser = argparse.ArgumentParser(prog="chains", description="write the scan chains and shift phases as text, checked against the netlist")
parser.add_argument("chains", help="chain definition from the scan stitching stage (JSON)")
parser.add_argument("netlist", help="final netlist whose flops the chains must name")
parser.add_argument("output", help="text file to write")
args = parser.parse_args()


def unescape(name):
    return name.replace("\\", "")


# Read the chains and the netlist's scan flops
print(f"chains: reading {args.chains}")
with open(args.chains) as stream:
    data = json.load(stream)
chains = sorted(data["chains"], key=lambda chain: chain["chain"])
phases = {phase["phase"]: phase for phase in data["phases"]}
print(f"chains: reading {args.netlist}")
with open(args.netlist) as stream:
    netlist = stream.read()
scan_flops = {unescape(name) for name in re.findall(r"^\s*SDFH\w+\s+\\?(\S+)\s*\(", netlist, re.M)}

# Check every chain against the netlist
faults = []
listed = set()
for chain in chains:
    flops = [unescape(name) for name in chain["flops"]]
    if len(flops) != chain["length"]:
        faults.append(f"chain {chain['chain']} states {chain['length']} flops and lists {len(flops)}")
    absent = [flop for flop in flops if flop not in scan_flops]
    if absent:
        faults.append(f"chain {chain['chain']}: {len(absent)} flops are no scan flops of the netlist, such as {absent[0]}")
    listed.update(flops)
unlisted = scan_flops - listed
if unlisted:
    faults.append(f"{len(unlisted)} scan flops of the netlist are on no chain, such as {sorted(unlisted)[0]}")
if sorted(phases) != list(range(PHASES)):
    faults.append(f"phases are {sorted(phases)}, not 0 to {PHASES - 1}")

# Write the phases
lines = [
    "# Dieppe-MCDI scan chains and shift phases",
    f"# Written by make handoff (scripts/handoff/chains.py) from {data.get('design', 'dieppe')}'s chain",
    "# definition and checked against the final netlist. Times in ns.",
    "",
    "[phases]",
    "# In shift mode (test_mode 1, scan_en 1) test_clk runs at 2.5 ns. Count its rising",
    "# edges n = 0, 1, 2, ... from the first edge with scan_en at 1. Phase p passes",
    "# the edges with n mod 4 = p, so each phase clock has a period of 10 ns.",
    "# phase  test_clk_edges  rise_ns  fall_ns  period_ns  chains       scan_flops  gate",
]
for phase in range(PHASES):
    entry = phases.get(phase, {})
    members = ",".join(str(chain["chain"]) for chain in chains if chain["phase"] == phase)
    gate = f"u_clock_reset.g_phase[{phase}].u_phase_gate.u_icg"
    if entry.get("register_domain"):
        gate += " and u_clock_reset.u_reg_phase_gate.u_icg"
    rise = phase * TEST_CLK_PS / 1000
    lines.append(f"{phase:<7d}  4n+{phase:<11d}  {rise:<7.2f}  {rise + TEST_CLK_PS / 2000:<7.3f}  {PHASES * TEST_CLK_PS / 1000:<9.1f}  "
                 f"{members:<11s}  {sum(chain['length'] for chain in chains if chain['phase'] == phase):<10d}  {gate}")

# Write the chain table
lines += [
    "",
    "[chains]",
    "# Each flop is an SDFHx1, whose QN drives the next flop's SI, so a chain inverts",
    "# the data once per flop: inverted 1 means scan_out gives the complement of the",
    "# bit that entered at scan_in.",
    "# chain  phase  scan_in       scan_out       length  inverted",
]
for chain in chains:
    lines.append(f"{chain['chain']:<5d}  {chain['phase']:<5d}  {chain['scan_in']:<12s}  {chain['scan_out']:<13s}  "
                 f"{chain['length']:<6d}  {chain['inversion']}")

# Write the flops in shift order
lines += ["", "# Flops of each chain in shift order: the first takes scan_in, the last drives scan_out."]
for chain in chains:
    lines += ["", f"[chain {chain['chain']}]"]
    lines += [unescape(name) for name in chain["flops"]]

with open(args.output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
lengths = [chain["length"] for chain in chains]
print(f"chains: {len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
      f"{len(scan_flops)} scan flops in the netlist")
for fault in faults:
    print(f"chains: {fault}")
print(f"chains: wrote {args.output}" if not faults else "chains: FAIL")
sys.exit(1 if faults else 0)
