#!/usr/bin/env python3
# Functional static IR as text

import argparse
import json
import re
import sys
from decimal import Decimal
from pathlib import Path

SUPPLY_V = 0.63
LIMIT_PCT = 3.0
MARGIN = 1.25

parser = argparse.ArgumentParser(prog="ir_report", description="write sign-off's functional static IR result as text")
parser.add_argument("signoff", help="sign-off folder (report.json, ir/, grid/)")
parser.add_argument("output", help="text file to write")
parser.add_argument("--run", default="unnamed", help="name of the run that made the sign-off folder")
args = parser.parse_args()
folder = Path(args.signoff)


def cannot_run(reason):
    print(f"ir_report: FAIL, cannot run: {reason}")
    sys.exit(2)


def step(number):
    """The unit of the last digit of a printed number"""
    return float(10 ** Decimal(number).as_tuple().exponent)


# Read sign-off's verdicts and figures
print(f"ir_report: reading {folder / 'report.json'}")
try:
    report = json.loads((folder / "report.json").read_text())
    checks = report["checks"]
    figures = report["figures"]
    power_mw = float(figures["power_mw"])
except (OSError, ValueError, KeyError) as error:
    cannot_run(f"no sign-off report with power and IR figures ({error})")
for name in ("grid", "power", "ir"):
    if checks.get(name, {}).get("status") != "pass":
        cannot_run(f"sign-off's {name} check did not pass ({checks.get(name, {}).get('status')})")

# Read the worst drop of each rail
rails = {}
for item in checks["ir"]["items"]:
    found = re.fullmatch(r"drop/(\w+)", item["name"])
    text = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", item["text"])
    if not found or not text:
        cannot_run(f"cannot read the IR item {item}")
    rails[found[1]] = {"pct": float(text[1]), "limit_pct": float(text[2]), "mv": float(text[3]), "mv_step": step(text[3]),
                       "instance": text[4], "x": float(text[5]), "y": float(text[6])}
if set(rails) != {"VDD", "VSS"}:
    cannot_run(f"the IR check names rails {sorted(rails)}, not VDD and VSS")

# Confirm each rail against the solver's own script and log
# The log prints the total power to three digits only (5.89e-02 W), so the
# power that the solver ran at is summed from the instance powers that the
# script gave it. It must be the workload total of the power check.
for net, rail in rails.items():
    try:
        script = (folder / "ir" / f"{net}.tcl").read_text()
        log = (folder / "ir" / f"{net}.log").read_text()
    except OSError as error:
        cannot_run(f"no IR script and log for {net} ({error})")
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", script, re.M)
    if not watts:
        cannot_run(f"ir/{net}.tcl sets no instance powers")
    values = re.findall(r'"((?:[^"\\]|\\.)*)"', watts[1])[1::2]
    try:
        rail["solved_mw"] = sum(float(value) for value in values) * 1e3
    except ValueError as error:
        cannot_run(f"ir/{net}.tcl has an instance power that is no number ({error})")
    rail["instances"] = len(values)
    worst = re.search(r"Worstcase IR drop:\s*(\S+) V", log)
    total = re.search(r"Total power\s*:\s*(\S+) W", log)
    # Both figures are rounded, the log's to three digits (1.13e-02 V) and
    # the report's to 0.1 mV, so they agree within half a step of each
    if not worst or abs(float(worst[1]) * 1e3 - rail["mv"]) > (step(worst[1]) * 1e3 + rail["mv_step"]) / 2 + 1e-9:
        cannot_run(f"ir/{net}.log does not give the {rail['mv']} mV of the report")
    if not total or f"{rail['solved_mw'] * 1e-3:.2e}" != f"{float(total[1]):.2e}":
        cannot_run(f"ir/{net}.log does not give the {rail['solved_mw']:.3f} mW that its script set")
    if abs(rail["solved_mw"] - power_mw) > 0.001:
        cannot_run(f"the {net} solver ran at {rail['solved_mw']:.3f} mW, not at the workload's {power_mw:.3f} mW")
    print(f"ir_report: {net} solved at {rail['solved_mw']:.3f} mW, the sum of {len(values)} instance powers")

# Write the report
limit_mv = LIMIT_PCT / 100 * SUPPLY_V * 1e3
target_mw = MARGIN * power_mw
lines = [
    "Dieppe-MCDI static IR drop in func mode",
    "",
    f"run       {args.run}",
    f"source    sign-off {report.get('version', '?')} folder {folder}, checks grid, power and ir",
    f"verdict   of that run: SIGNOFF {report.get('verdict', '?')}",
    f"corner    SS, {SUPPLY_V} V, 100 C",
    "activity  testbench run workload (four channels, full rounds), func mode",
    "",
    "Power (mW)",
    f"  workload, total                {power_mw:9.3f}",
    f"  of which macros as specified   {float(figures.get('macro_power_mw', 0)):9.3f}",
    f"  of which clock network         {float(figures.get('clock_power_mw', 0)):9.3f}",
    f"  of which leakage               {float(figures.get('leakage_power_mw', 0)):9.3f}",
    f"  solved, each rail              {power_mw:9.3f}",
    f"  IR target, {MARGIN} x workload       {target_mw:9.3f}",
    "",
    "Grid",
    "  " + "; ".join(checks["ir"].get("notes", [])),
    f"  The solver ran at the workload power. The grid is linear, so each drop is scaled by {MARGIN} to the IR target.",
    f"  Sign-off holds the unscaled drop to {LIMIT_PCT / MARGIN:.1f}% of the supply, which is the same limit.",
    "",
]
faults = []
for net, rail in sorted(rails.items()):
    scaled_mv = rail["mv"] * MARGIN
    verdict = "PASS" if scaled_mv <= limit_mv else "FAIL"
    if verdict == "FAIL":
        faults.append(f"{net} drops {scaled_mv:.2f} mV")
    lines.append(f"{net}: worst {rail['mv']:.3f} mV ({rail['pct']:.2f}%) at the workload power of {rail['solved_mw']:.3f} mW, "
                 f"{scaled_mv:.3f} mV ({100 * scaled_mv / 1e3 / SUPPLY_V:.2f}%) at the target power, "
                 f"limit {limit_mv:.1f} mV ({LIMIT_PCT:g}%): {verdict}")
    lines.append(f"  at {rail['instance']}, ({rail['x']:.3f}, {rail['y']:.3f}) um")
lines += ["", "Result: " + ("FAIL, " + "; ".join(faults) if faults else "PASS")]
Path(args.output).write_text("\n".join(lines) + "\n")
for line in lines:
    print(f"ir_report: {line}" if line else "ir_report:")
print(f"ir_report: wrote {args.output}")
sys.exit(1 if faults else 0)
