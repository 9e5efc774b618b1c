#!/usr/bin/env python3
# Shift-mode static IR

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
SUPPLY_V = 0.63
LIMIT_PCT = 3.0
MARGIN = 1.25
STABLE_PCT = 2.0
ANNOTATED_PCT = 95.0

parser = argparse.ArgumentParser(prog="shift_ir", description="static IR drop in shift mode with random fill, at the slow corner")
parser.add_argument("netlist", help="final netlist")
parser.add_argument("odb", help="routed database of that netlist")
parser.add_argument("spef", help="parasitics extracted from that database")
parser.add_argument("--functional-mw", type=float, help="signoff's functional power, macros included")
parser.add_argument("--signoff-report", default=str(ROOT / "build/signoff/dieppe/report.json"),
                    help="signoff's report.json, read for power_mw when --functional-mw is not given")
parser.add_argument("--sdc", default=str(ROOT / "sdc/dieppe_shift.sdc"), help="shift-mode constraints")
parser.add_argument("--sources", default=str(ROOT / "signoff/dieppe.toml"),
                    help="signoff configuration whose power.sources give the feed points")
parser.add_argument("--cycles", type=int, default=800, help="test_clk cycles in the recorded window")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--out", default=str(ROOT / "build/metrics/ir"))
parser.add_argument("--report", help="IR report to write (default: OUT/shift_ir.rpt)")
args = parser.parse_args()
out = Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)
report_path = Path(args.report) if args.report else out / "shift_ir.rpt"


def cannot_run(reason):
    print(f"shift_ir: FAIL, cannot run: {reason}")
    sys.exit(2)


def run(command, log, **options):
    print(f"shift_ir: {command[0]} ..., log in {log}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, **options)
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-5:])
        cannot_run(f"{command[0]} stopped with {result.returncode}; see {log}\n{tail}")
    return result.stdout


# Check the inputs
for path in (args.netlist, args.odb, args.spef, args.sdc):
    if not os.path.isfile(path):
        cannot_run(f"no file at {path}")

# Take signoff's feed points
points_file = out / "feed_points.txt"
try:
    sources = tomllib.loads(Path(args.sources).read_text()).get("power", {}).get("sources", {})
except (OSError, tomllib.TOMLDecodeError) as error:
    cannot_run(f"{args.sources} does not read as a configuration ({error})")
if not sources:
    cannot_run(f"{args.sources} gives no power.sources")
if set(sources) != {"VDD", "VSS"}:
    cannot_run(f"power.sources in {args.sources} names {sorted(sources)}, not VDD and VSS")
rows = []
for net, listed in sources.items():
    for point in listed:
        if not (isinstance(point, list) and len(point) == 3 and point[0] == "M9"):
            cannot_run(f"power.sources.{net} holds {point}, not a point on M9")
        rows.append(f"{net} M9 {float(point[1])} {float(point[2])}")
points_file.write_text("\n".join(rows) + "\n")
print(f"shift_ir: {len(rows)} feed points from power.sources in {args.sources}")
functional_mw = args.functional_mw
if functional_mw is None:
    try:
        functional_mw = float(json.loads(Path(args.signoff_report).read_text())["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        cannot_run(f"no functional power: give --functional-mw, or a signoff report with power_mw ({error})")
    print(f"shift_ir: functional power {functional_mw:.2f} mW from {args.signoff_report}")
if not functional_mw > 0:
    cannot_run(f"the functional power {functional_mw} mW is not above zero")

# Copy the macro views with combinational arcs
# The activity search never passes a macro's clock-to-output arc, so every
# pin behind a macro would keep no activity, whatever the simulation says.
macro_libs = []
for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64"):
    text = (KIT / f"{macro}.lib").read_text()
    macro_libs.append(out / f"{macro}.lib")
    macro_libs[-1].write_text(re.sub(r'timing_type\s*:\s*"?(rising|falling)_edge"?', "timing_type : combinational", text))

# Model the cells from their Liberty
# The clock gate's function is a state table, which this leaves out, so the
# gate has a model of its own.
models = out / "cells.v"
groups = ["AO_%_SS_nldm_211120.lib.gz", "INVBUF_%_SS_nldm_220122.lib.gz", "OA_%_SS_nldm_211120.lib.gz",
          "SIMPLE_%_SS_nldm_211120.lib.gz", "SEQ_%_SS_nldm_220123.lib"]
libraries = [KIT / f"asap7sc7p5t_{group.replace('%', flavor)}" for group in groups for flavor in ("LVT", "RVT", "SLVT")]
script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries) + f"write_verilog -noattr {models}"
run(["yosys", "-q", "-p", script], out / "cells.log")

# Size the fill from the scan flops
netlist_text = Path(args.netlist).read_text()
scan_flops = len(re.findall(r"^\s*SDFH\w+_ASAP7_75t_\w+\s", netlist_text, re.M))
if scan_flops == 0:
    cannot_run(f"{args.netlist} has no scan flip-flop")
warmup = 4 * scan_flops + 16
print(f"shift_ir: {scan_flops} scan flops, so {warmup} test_clk cycles of fill before the window")

# Stub the physical cells
# Taps, fill and decap stand in the netlist without connections, and
# have no Liberty function.
unconnected = re.findall(r"^\s*(\w+)\s+\\?(\S+)\s*\(\s*\)\s*;", netlist_text, re.M)
physical = sorted({cell for cell, _ in unconnected})
physical_instances = {instance for _, instance in unconnected}
stubs = out / "physical.v"
stubs.write_text("".join(f"module {name};\nendmodule\n" for name in physical))
print(f"shift_ir: {len(physical)} physical cell types stubbed")

# Model every clock gate drive that the netlist uses
# The flow upsizes some clock gates, and the drives share one function.
icg_model = (ROOT / "scripts/ir/ICGx1_ASAP7_75t_R.sv").read_text()
icg_names = sorted(set(re.findall(r"^\s*(ICGx\d+_ASAP7_75t_\w+)\s", netlist_text, re.M)))
if not icg_names:
    cannot_run(f"{args.netlist} has no clock gate")
icg_models = out / "clock_gates.sv"
icg_models.write_text("".join(icg_model.replace("ICGx1_ASAP7_75t_R", name) for name in icg_names))
print(f"shift_ir: clock gate models {' '.join(icg_names)}")

# Build the shift bench on the netlist
build = out / "obj"
sources = [models, stubs, icg_models, *sorted((ROOT / "sim").glob("fakeram*.sv")),
           Path(args.netlist).resolve(), ROOT / "scripts/ir/shift_bench.sv"]
run(["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--trace-depth", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
     "--timescale", "1ns/1ps", "--top-module", "shift_bench", "-j", str(args.threads), "-Mdir", str(build),
     "-o", "shift_bench", *map(str, sources)], out / "verilator.log")

# Record a window and its first half
windows = []
for name, cycles in (("half", args.cycles // 2), ("full", args.cycles)):
    vcd = out / f"shift_{name}.vcd"
    log = run([str(build / "shift_bench"), f"+warmup={warmup}", f"+cycles={cycles}", f"+seed={args.seed}", f"+vcd={vcd}"],
              out / f"bench_{name}.log")
    if "every scan_out changed" not in log:
        cannot_run(f"the shift bench did not shift every chain; see {out / f'bench_{name}.log'}")
    windows.append(vcd)

# Analyze power and the grid
environment = os.environ | {
    "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
    "SHIFT_IR_ODB": str(Path(args.odb).resolve()),
    "SHIFT_IR_SPEF": str(Path(args.spef).resolve()),
    "SHIFT_IR_SDC": str(Path(args.sdc).resolve()),
    "SHIFT_IR_MACRO_LIBS": " ".join(map(str, macro_libs)),
    "SHIFT_IR_VCDS": " ".join(map(str, windows)),
    "SHIFT_IR_SCOPE": "shift_bench/dut",
    "SHIFT_IR_OUT": str(out),
    "SHIFT_IR_POINTS": str(points_file),
}
log = run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(ROOT / "scripts/ir/shift_ir.tcl")],
          out / "openroad.log", env=environment)
if "\nDONE" not in log:
    cannot_run(f"the power and grid session did not finish; see {out / 'openroad.log'}")
if found := re.search(r"\[WARNING PSM-007[123]\].*", log):
    cannot_run(f"the solver found no node under some feed points ({found[0]})")

# Collect the power of both windows
power = []
for line in re.findall(r"^WINDOW (.*)$", log, re.M):
    words = line.split()
    fields = dict(zip(words[1::2], words[2::2]))
    power.append({key: float(value) for key, value in fields.items()})
if len(power) != 2:
    cannot_run("the session gave no power for both windows")
half, full = power
shift_mw = full["cells_mw"] + full["macros_mw"]
half_mw = half["cells_mw"] + half["macros_mw"]
annotated_pct = 100.0 * full["annotated"] / full["pins"] if full["pins"] else 0.0
drift_pct = 100.0 * abs(shift_mw - half_mw) / shift_mw
target_mw = MARGIN * max(functional_mw, shift_mw)
scale = target_mw / shift_mw
layers = dict(re.findall(r"^LAYER (\S+) (\S+)$", log, re.M))
fed = dict(re.findall(r"^SOURCES (\S+) points (\d+)$", log, re.M))

# Check that the solver drew the power found
solved = [1e3 * float(value) for value in re.findall(r"^Total power\s*:\s*(\S+) W$", log, re.M)]
if len(solved) != 2 or any(abs(value - shift_mw) > 0.01 * shift_mw for value in solved):
    cannot_run(f"the solver drew {solved} mW, not the {shift_mw:.3f} mW found")

# Find the worst drops of each rail
# Taps, fill and decap draw nothing, so only cells with signal pins and
# macros count, as in signoff's own IR check.
rails = {}
for net in ("VDD", "VSS"):
    path = out / f"{net}.voltage.csv"
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream))
    except OSError:
        cannot_run(f"the solver wrote no voltages for {net}")
    nodes = []
    for row in rows:
        try:
            volts = float(row["Voltage"])
        except (KeyError, ValueError):
            cannot_run(f"{path} has a row without a voltage: {row}")
        drop = SUPPLY_V - volts if net == "VDD" else volts
        instance = row.get("Instance", "").replace("\\", "")
        if instance not in physical_instances:
            nodes.append((drop, instance, row.get("X location", ""), row.get("Y location", "")))
    if not nodes:
        cannot_run(f"{path} holds no node")
    nodes.sort(reverse=True)
    rails[net] = nodes

# Judge and write the report
limit_mv = LIMIT_PCT / 100 * SUPPLY_V * 1e3
lines = [
    "Dieppe-MCDI static IR drop in shift mode",
    "",
    f"netlist   {args.netlist}",
    f"layout    {args.odb}",
    f"spef      {args.spef}",
    f"corner    SS, {SUPPLY_V} V, 100 C",
    f"activity  test_mode 1, scan_en 1, test_clk 2.5 ns, random scan_in on 16 chains, seed {args.seed}",
    f"window    {args.cycles} test_clk cycles after {warmup} cycles of fill, {annotated_pct:.1f}% of {int(full['pins'])} pins annotated",
    "",
    "Power (mW)",
    f"  shift, standard cells          {full['cells_mw']:9.3f}  (internal {full['internal_mw']:.3f}, switching {full['switching_mw']:.3f}, leakage {full['leakage_mw']:.3f})",
    f"  shift, macros as specified     {full['macros_mw']:9.3f}  (the kit's own view gives {full['kit_macros_mw']:.3f})",
    f"  shift, total                   {shift_mw:9.3f}  (first half of the window {half_mw:.3f}, {drift_pct:.2f}% apart)",
    f"  functional, from signoff       {functional_mw:9.3f}",
    f"  IR target, {MARGIN} x the larger   {target_mw:9.3f}",
    "",
    "Grid",
    "  sheet resistance (ohm/sq)      " + ", ".join(f"{layer} {float(value):.3f}" for layer, value in layers.items()),
    "  feed points on M9              " + ", ".join(f"{net} {points}" for net, points in fed.items())
    + f", from {args.sources}",
    f"  The solver ran at the shift power. The grid is linear, so each drop is scaled by {scale:.3f} to the IR target power.",
    "",
]
faults = []
if annotated_pct < ANNOTATED_PCT:
    faults.append(f"only {annotated_pct:.1f}% of pins have simulated activity")
if drift_pct > STABLE_PCT:
    faults.append(f"the window's halves differ by {drift_pct:.2f}%, so the average is not stable")
for net, nodes in rails.items():
    worst_mv = nodes[0][0] * 1e3
    scaled_mv = worst_mv * scale
    verdict = "PASS" if scaled_mv <= limit_mv else "FAIL"
    if verdict == "FAIL":
        faults.append(f"{net} drops {scaled_mv:.2f} mV")
    lines.append(f"{net}: worst {worst_mv:.3f} mV at the shift power, {scaled_mv:.3f} mV ({100 * scaled_mv / 1e3 / SUPPLY_V:.2f}%) "
                 f"at the target power, limit {limit_mv:.1f} mV ({LIMIT_PCT:g}%): {verdict}")
    lines.append(f"  {'scaled mV':>10s} {'x um':>9s} {'y um':>9s}  instance")
    for drop, instance, x, y in nodes[:10]:
        lines.append(f"  {drop * 1e3 * scale:10.3f} {float(x or 0):9.2f} {float(y or 0):9.2f}  {instance}")
    lines.append("")
lines.append("Result: " + ("FAIL, " + "; ".join(faults) if faults else "PASS"))
report_path.write_text("\n".join(lines) + "\n")
for line in lines:
    print(f"shift_ir: {line}" if line else "shift_ir:")
print(f"shift_ir: wrote {report_path}")
sys.exit(1 if faults else 0)
