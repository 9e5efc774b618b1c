#!/usr/bin/env -S openroad -python -no_splash -exit
# Hold buffer count, area and setup slack

import argparse
import fnmatch
import json
import os
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parents[2]
LIMIT_PCT = 10.0
MAX_BUFFERS = 2250
MIN_SETUP_PS = 30.0
SETUP_BANDS = [(None, 0), (0, 30), (30, 60), (60, 100), (100, 200), (200, None)]
HOLD_BANDS = [(None, 0), (0, 10), (10, 20), (20, 50), (50, None)]
MODES = ["func", "shift", "capture"]
KIT = "platforms/asap7/lib/NLDM"
GROUPS = ["AO_%_nldm_211120.lib.gz", "INVBUF_%_nldm_220122.lib.gz", "OA_%_nldm_211120.lib.gz",
          "SIMPLE_%_nldm_211120.lib.gz", "SEQ_%_nldm_220123.lib"]
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64"]
CLASSES = ["internal", "scan link", "port input", "SRAM", "other"]
TIE_PS = 1.0

parser = argparse.ArgumentParser(prog="hold_buffers", description="count, area and SS setup slack of the hold buffers")
parser.add_argument("odb", help="final database")
parser.add_argument("signoff", help="sign-off output folder, for parasitics/<corner>.spef and its Liberty copies")
parser.add_argument("--pattern", action="append", help="instance names of hold buffers (default: hold* and ready_delay_*)")
parser.add_argument("--modes", default=",".join(MODES), help="modes whose setup slack is read (default: all three)")
parser.add_argument("--sdc-dir", default=str(ROOT / "sdc"), help="folder of dieppe_<mode>.sdc")
parser.add_argument("--out", default=str(ROOT / "build/metrics/hold_buffers"), help="folder for session logs and tables")
parser.add_argument("--jobs", type=int, default=3, help="timing sessions run at once, one thread each")
parser.add_argument("--classes", action="store_true", help="also find the worst hold path through each buffer at SS and FF and classify it")
args = parser.parse_args()
patterns = args.pattern or ["hold*", "ready_delay_*"]
modes = [mode for mode in args.modes.split(",") if mode]


def cannot_run(reason):
    print(f"hold_buffers: FAIL, cannot run: {reason}", flush=True)
    sys.exit(2)


def band_label(low, high):
    if low is None:
        return f"< {high}"
    if high is None:
        return f">= {low}"
    return f"{low} to {high}"


def band_counts(values, bands):
    counts = []
    for low, high in bands:
        counts.append(sum(1 for value in values if (low is None or value >= low) and (high is None or value < high)))
    return counts


# Check the inputs
if not modes or any(mode not in MODES for mode in modes):
    cannot_run(f"--modes {args.modes} names none or other than {' '.join(MODES)}")
if not os.path.isfile(args.odb):
    cannot_run(f"no database at {args.odb}")
with open(args.odb, "rb") as stream:
    if stream.read(8) != b"EHTABDAN":
        cannot_run(f"{args.odb} is not an OpenDB database")
signoff = Path(args.signoff).resolve()
corners = ["SS", "FF"] if args.classes else ["SS"]
for corner in corners:
    if not (signoff / "parasitics" / f"{corner}.spef").is_file():
        cannot_run(f"no {corner} parasitics under {signoff}/parasitics")
for mode in modes:
    if not (Path(args.sdc_dir) / f"dieppe_{mode}.sdc").is_file():
        cannot_run(f"no {mode} constraints in {args.sdc_dir}")
flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
out = Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)

# Read the database
print(f"hold_buffers: reading {args.odb}", flush=True)
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    cannot_run(f"{args.odb} holds no block")
dbu = block.getDbUnitsPerMicron()

# Sum the cell area and the hold buffers
# repair_timing -hold names each buffer it inserts hold<N>, global route's
# ready select delays are ready_delay_<N>, and the tree builder names its
# buffers clkbuf_*. The ECO only swaps masters, so it adds no name. A match
# that is not a buffer or delay cell came from the RTL and is not counted.
cell_area = 0.0
tree_buffers = 0
hold_area = 0.0
by_master = {}
not_buffers = []
buffer_pins = {}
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
    outputs = [term.getMTerm().getName() for term in inst.getITerms()
               if term.getIoType() == "OUTPUT" and term.getNet() is not None]
    if len(outputs) != 1:
        cannot_run(f"hold buffer {inst.getName()} has {len(outputs)} connected outputs")
    buffer_pins[inst.getName()] = f"{inst.getName()}/{outputs[0]}"
    hold_area += area
    count, total = by_master.get(master.getName(), (0, 0.0))
    by_master[master.getName()] = (count + 1, total + area)

# Judge the count and the share
if cell_area == 0:
    cannot_run("the database has no standard cell")
if not_buffers:
    print(f"hold_buffers: note: {len(not_buffers)} matching instances are not buffers and are not counted, such as {not_buffers[:3]}")
for name, (count, total) in sorted(by_master.items()):
    print(f"hold_buffers: {name:24s} {count:6d} cells {total:9.2f} um2")
buffers = len(buffer_pins)
if buffers == 0 and tree_buffers == 0:
    cannot_run("the database has no clock tree (no clkbuf_* cells), so hold repair has not run yet")
if buffers == 0:
    print(f"hold_buffers: note: no instance matches {' '.join(patterns)}")
faults = []
share = 100.0 * hold_area / cell_area
verdict = "PASS" if share < LIMIT_PCT else "FAIL"
print(f"hold_buffers: {buffers} buffers, {hold_area:.2f} um2 of {cell_area:.2f} um2 of cells, {share:.2f}%, target under {LIMIT_PCT:g}%: {verdict}")
if verdict == "FAIL":
    faults.append(f"area {share:.2f}%")
verdict = "PASS" if buffers <= MAX_BUFFERS else "FAIL"
print(f"hold_buffers: {buffers} buffers, target at most {MAX_BUFFERS}: {verdict}")
if verdict == "FAIL":
    faults.append(f"{buffers} buffers")

# Time the buffers in one session for each mode and corner
# Each session loads one corner, as sign-off does, since the port budgets
# count from the registers' mean clock arrival at the corners in the session.
# The order is sign-off's: parasitics, constraints, then the parasitics again.
SESSION = r"""
suppress_message STA 1212
set buffers {}
set stream [open $::env(HOLD_BUFFERS)]
foreach line [split [read $stream] \n] {
  if {[llength $line] == 2} {
    lappend buffers $line
  }
}
close $stream

# Read the corner, the layout and the mode
foreach library [split $::env(HOLD_LIBERTY) \n] {
  read_liberty $library
}
read_db $::env(HOLD_ODB)
set spef $::env(HOLD_SPEF)
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef
set ::clock_tree_built 1
cd $::env(HOLD_ROOT)
read_sdc $::env(HOLD_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef
puts [format "SESSION read %d buffers, worst setup %.2f ps, worst hold %.2f ps" [llength $buffers] \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Read the worst slack through each buffer
set hold_slack {}
foreach entry $buffers {
  lassign $entry name pin_name
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "no pin $pin_name"
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts "SLACK $name $setup $hold"
  if {$hold ne "INF"} {
    dict set hold_slack $pin_name $name
  }
}

if {$::env(HOLD_PATHS) eq ""} {
  puts DONE
  exit
}

# Keep a path's report for every buffer that it runs through
# A search frees the paths of the one before, so each path is reported
# as soon as it is found.
sta::set_report_path_format json
set reports {}
set chosen {}
proc keep_paths {path_ends} {
  global hold_slack reports chosen
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    set through {}
    foreach point [get_property $path_end points] {
      set name [get_full_name [get_property $point pin]]
      if {[dict exists $hold_slack $name]} {
        set buffer [dict get $hold_slack $name]
        if {![dict exists $chosen $buffer] || [lindex [dict get $chosen $buffer] 0] > $slack} {
          lappend through $buffer
        }
      }
    }
    if {![llength $through]} {
      continue
    }
    sta::redirect_string_begin
    sta::report_path_ends [list $path_end]
    dict set reports [dict size $reports] [sta::redirect_string_end]
    foreach buffer $through {
      dict set chosen $buffer [list $slack [expr {[dict size $reports] - 1}]]
    }
  }
}

# Search from the endpoints, first for their worst path, then for more
# paths at the endpoints of the buffers left over
# A search with -through costs seconds in the shift and capture modes, so
# only unfiltered searches are made. A buffer whose worst path none of
# them finds keeps the worst path found through it, and is counted.
proc left_over {} {
  global hold_slack chosen
  set names {}
  dict for {pin_name name} $hold_slack {
    if {![dict exists $chosen $name] || abs([lindex [dict get $chosen $name] 0] - [get_property [sta::find_pin $pin_name] slack_min]) >= 0.01} {
      lappend names $pin_name
    }
  }
  return $names
}
set endpoints {}
dict for {pin_name name} $hold_slack {
  foreach endpoint [get_fanout -from [sta::find_pin $pin_name] -flat -endpoints_only] {
    dict set endpoints [get_full_name $endpoint] $endpoint
  }
}
dict for {name endpoint} $endpoints {
  keep_paths [find_timing_paths -to $endpoint -path_delay min -group_path_count 1 -endpoint_path_count 1]
}
set first_left [llength [left_over]]
set searched {}
foreach pin_name [left_over] {
  foreach endpoint [get_fanout -from [sta::find_pin $pin_name] -flat -endpoints_only] {
    set name [get_full_name $endpoint]
    if {![dict exists $searched $name]} {
      dict set searched $name 1
      keep_paths [find_timing_paths -to $endpoint -path_delay min -group_path_count 64 -endpoint_path_count 64 -unique_paths_to_endpoint]
    }
  }
}
set inexact [llength [left_over]]
puts "SESSION [dict size $endpoints] endpoints, $first_left buffers off their endpoint's worst path, [dict size $searched] endpoints searched again, $inexact buffers without their own worst path"

# Write the reports and each buffer's path
set stream [open $::env(HOLD_PATHS) w]
puts $stream "\["
set first 1
dict for {index text} $reports {
  puts $stream [expr {$first ? "" : ","}]$text
  set first 0
}
puts $stream "\]"
close $stream
dict for {name entry} $chosen {
  puts "HOLDPATH $name [lindex $entry 1]"
}
puts DONE
"""


# List a corner's Liberty, with sign-off's copies where it holds them
# Sign-off's copies of the sequential cells carry no condition on the clock
# gates' arcs, so that an enable held by case analysis passes the clock.
def liberty(corner):
    libraries = []
    for group in GROUPS:
        for flavor in ["RVT", "LVT", "SLVT"]:
            name = "asap7sc7p5t_" + group.replace("%", f"{flavor}_{corner}")
            kit = flow_home / KIT / name
            copy = signoff / "liberty" / str(kit).lstrip("/")
            libraries.append(str(copy if copy.is_file() else kit))
    libraries += [str(flow_home / KIT / f"{macro}.lib") for macro in MACROS]
    for library in libraries:
        if not os.path.isfile(library):
            cannot_run(f"no Liberty at {library}")
    return libraries


# Run one session and keep its log
def run_session(mode, corner):
    stem = out / f"{mode}.{corner}"
    environment = os.environ | {
        "HOLD_BUFFERS": str(out / "buffers.txt"),
        "HOLD_LIBERTY": "\n".join(libraries[corner]),
        "HOLD_ODB": str(Path(args.odb).resolve()),
        "HOLD_SPEF": str(signoff / "parasitics" / f"{corner}.spef"),
        "HOLD_SDC": str((Path(args.sdc_dir) / f"dieppe_{mode}.sdc").resolve()),
        "HOLD_ROOT": str(ROOT),
        "HOLD_PATHS": str(stem) + ".paths.json" if args.classes else "",
    }
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(out / "session.tcl")]
    result = subprocess.run(command, env=environment, cwd=out, capture_output=True, text=True)
    log = Path(str(stem) + ".log")
    log.write_text(result.stdout + result.stderr)
    lines = [line.split() for line in result.stdout.splitlines() if line.strip()]
    if result.returncode != 0 or ["DONE"] not in lines:
        return None, f"the {mode} {corner} session did not finish; see {log}"
    return lines, None


libraries = {corner: liberty(corner) for corner in corners}
(out / "session.tcl").write_text(SESSION)
(out / "buffers.txt").write_text("".join(f"{name} {pin}\n" for name, pin in buffer_pins.items()))
sessions = [(mode, corner) for corner in corners for mode in modes]
for mode, corner in sessions:
    print(f"hold_buffers: timing {mode} at {corner}, log in {out}/{mode}.{corner}.log", flush=True)
with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
    results = dict(zip(sessions, pool.map(lambda session: run_session(*session), sessions)))

# Collect the slack of every buffer
setup = {}
hold = {}
path_index = {}
for (mode, corner), (lines, error) in results.items():
    if error:
        cannot_run(error)
    for words in lines:
        if words[0] == "SESSION":
            print(f"hold_buffers: {mode} {corner}: {' '.join(words[1:])}")
        elif words[0] == "SLACK" and len(words) == 4:
            name, setup_text, hold_text = words[1:]
            for table, text in ((setup, setup_text), (hold, hold_text)):
                if text != "INF":
                    table.setdefault(name, {})[(mode, corner)] = float(text)
        elif words[0] == "HOLDPATH" and len(words) == 3:
            path_index[(words[1], mode, corner)] = int(words[2])
        elif words[0] in ("SLACK", "HOLDPATH"):
            cannot_run(f"unparsed line in the {mode} {corner} session: {' '.join(words)}")
    timed = sum(1 for values in setup.values() if (mode, corner) in values)
    if buffers and corner == "SS" and timed == 0:
        cannot_run(f"the {mode} session timed no path through any hold buffer")

# Judge the setup slack at SS
worst_setup = {name: min(value for (mode, corner), value in setup.get(name, {}).items() if corner == "SS")
               for name in buffer_pins if any(corner == "SS" for _, corner in setup.get(name, {}))}
header = "".join(f"{band_label(low, high):>12s}" for low, high in SETUP_BANDS)
print(f"hold_buffers: setup slack at SS through each buffer, in ps")
print(f"hold_buffers: {'mode':10s}{header}{'no path':>10s}")
for mode in modes:
    values = [value for name in buffer_pins for (m, corner), value in setup.get(name, {}).items() if m == mode and corner == "SS"]
    counts = band_counts(values, SETUP_BANDS)
    print(f"hold_buffers: {mode:10s}{''.join(f'{count:12d}' for count in counts)}{buffers - len(values):10d}")
counts = band_counts(list(worst_setup.values()), SETUP_BANDS)
print(f"hold_buffers: {'worst':10s}{''.join(f'{count:12d}' for count in counts)}{buffers - len(worst_setup):10d}")
short = sorted((value, name) for name, value in worst_setup.items() if value < MIN_SETUP_PS)
for value, name in short[:10]:
    where = [mode for (mode, corner), slack in setup[name].items() if corner == "SS" and slack == value]
    print(f"hold_buffers:   {name:24s} {value:8.1f} ps in {where[0]}")
verdict = "PASS" if not short else "FAIL"
print(f"hold_buffers: {len(short)} buffers on paths with under {MIN_SETUP_PS:g} ps of setup slack at SS ({', '.join(modes)}): {verdict}")
if short:
    faults.append(f"{len(short)} buffers under {MIN_SETUP_PS:g} ps of setup slack")

# Classify the worst hold path through each buffer
# A scan link runs from a flop's Q or QN to the next flop's SI, and an
# internal path stays within one clock. Clock latency counts from the
# clock's edge at its source port.
def latency(clock_path):
    if not clock_path:
        return None
    return (clock_path[-1]["arrival"] - clock_path[0]["arrival"]) * 1e12


def classify(report):
    source_path = report["source_path"]
    start_cell = source_path[0]["cell"]
    end_cell = source_path[-1]["cell"]
    start_port = source_path[0]["instance"] == ""
    if start_port:
        return "port input"
    if start_cell.startswith("fakeram") or end_cell.startswith("fakeram"):
        return "SRAM"
    if report["endpoint"].endswith("/SI"):
        return "scan link"
    if report.get("source_clock") == report.get("target_clock") and report.get("target_clock"):
        return "internal"
    return "other"


if args.classes:
    reports = {}
    for mode, corner in sessions:
        try:
            reports[(mode, corner)] = json.loads(Path(out / f"{mode}.{corner}.paths.json").read_text())
        except (OSError, ValueError) as error:
            cannot_run(f"cannot read the {mode} {corner} path reports: {error}")
    rows = []
    for name in buffer_pins:
        found = {}
        for mode, corner in sessions:
            index = path_index.get((name, mode, corner))
            if index is None:
                continue
            documents = reports[(mode, corner)]
            if index >= len(documents) or len(documents[index].get("checks", [])) != 1:
                cannot_run(f"no path report {index} in the {mode} {corner} session")
            found[(mode, corner)] = documents[index]["checks"][0]
        if not found:
            rows.append({"buffer": name, "class": "none"})
            continue
        # Take the first mode, in the order func, shift, capture, whose hold
        # slack through the buffer comes within TIE_PS of the lowest. Most
        # paths are timed alike in several modes, since every phase gate
        # passes clk in func and test_clk in shift and capture.
        timed = hold.get(name, {})
        lowest = min(timed.values()) if timed else None
        alike = [m for m in modes if any(value <= lowest + TIE_PS for (other, c), value in timed.items() if other == m)]
        mode, corner = None, None
        for candidate in alike:
            options = [(value, c) for (other, c), value in timed.items() if other == candidate and (other, c) in found]
            if options:
                mode, corner = candidate, min(options)[1]
                break
        if mode is None:
            mode, corner = min(found, key=lambda session: found[session]["slack"])
        report = found[(mode, corner)]
        exact = abs(report["slack"] * 1e12 - timed.get((mode, corner), 1e30)) < 0.01
        row = {
            "buffer": name, "class": classify(report), "mode": mode, "corner": corner, "exact": "yes" if exact else "no",
            "alike": "+".join(alike) if alike else "-",
            "hold_ps": timed.get((mode, corner), report["slack"] * 1e12), "launch": report.get("source_clock", ""),
            "capture": report.get("target_clock", ""), "start": report["startpoint"], "end": report["endpoint"],
            "setup_ps": worst_setup.get(name),
        }
        # Take the skew of the same mode at both corners
        # An input port launches at its reference register's clock arrival
        # plus the minimum input delay, which is where its path starts.
        for skew_corner in ("SS", "FF"):
            other = found.get((mode, skew_corner))
            if not other or not other.get("target_clock_path"):
                continue
            capture = latency(other["target_clock_path"])
            launch = latency(other.get("source_clock_path"))
            if launch is None and other.get("source_clock") == other.get("target_clock"):
                launch = (other["source_path"][0]["arrival"] - other["target_clock_path"][0]["arrival"]) * 1e12
            if launch is not None:
                row[f"skew_{skew_corner}"] = capture - launch
                row[f"crpr_{skew_corner}"] = -other.get("crpr", 0.0) * 1e12
        for other_mode in modes:
            values = [value for (m, c), value in timed.items() if m == other_mode]
            if values:
                row[f"hold_{other_mode}"] = min(values)
        rows.append(row)
    table = out / "classes.tsv"
    columns = ["buffer", "class", "mode", "alike", "corner", "exact", "hold_ps", "hold_func", "hold_shift", "hold_capture", "setup_ps", "launch", "capture",
               "skew_SS", "crpr_SS", "skew_FF", "crpr_FF", "start", "end"]
    with open(table, "w") as stream:
        stream.write("\t".join(columns) + "\n")
        for row in rows:
            cells = []
            for column in columns:
                value = row.get(column, "")
                cells.append(f"{value:.1f}" if isinstance(value, float) else str(value if value is not None else ""))
            stream.write("\t".join(cells) + "\n")
    print(f"hold_buffers: wrote the path of every buffer to {table}")

    # Summarize by class, mode and clock
    print("hold_buffers: class of the worst hold path through each buffer (the mode and corner where it is tightest)")
    print(f"hold_buffers: {'class':12s}{'buffers':>9s}{'func':>7s}{'shift':>7s}{'capture':>9s}"
          f"{'skew SS':>10s}{'skew FF':>10s}{'crpr FF':>10s}{'hold':>8s}")
    for label in CLASSES + ["none"]:
        members = [row for row in rows if row["class"] == label]
        if not members:
            continue
        by_mode = [sum(1 for row in members if row.get("mode") == mode) for mode in MODES]
        medians = []
        for key in ("skew_SS", "skew_FF", "crpr_FF", "hold_ps"):
            values = [row[key] for row in members if row.get(key) is not None]
            medians.append(f"{statistics.median(values):.1f}" if values else "-")
        print(f"hold_buffers: {label:12s}{len(members):9d}{by_mode[0]:7d}{by_mode[1]:7d}{by_mode[2]:9d}"
              f"{medians[0]:>10s}{medians[1]:>10s}{medians[2]:>10s}{medians[3]:>8s}")
    print(f"hold_buffers: modes within {TIE_PS:g} ps of each buffer's lowest hold slack")
    patterns_alike = {}
    for row in rows:
        if row["class"] != "none":
            key = (row["class"], row["alike"])
            patterns_alike[key] = patterns_alike.get(key, 0) + 1
    for (label, alike), count in sorted(patterns_alike.items(), key=lambda item: (CLASSES.index(item[0][0]), -item[1])):
        print(f"hold_buffers:   {label:12s}{alike:32s}{count:6d}")
    print("hold_buffers: buffers by class and clocks (launch > capture)")
    pairs = {}
    for row in rows:
        if row["class"] != "none":
            key = (row["class"], row["mode"], f"{row['launch'] or '-'} > {row['capture'] or '-'}")
            pairs[key] = pairs.get(key, 0) + 1
    for (label, mode, clocks), count in sorted(pairs.items(), key=lambda item: (CLASSES.index(item[0][0]), -item[1])):
        print(f"hold_buffers:   {label:12s}{mode:9s}{clocks:32s}{count:6d}")
    inexact = sum(1 for row in rows if row.get("exact") == "no")
    print(f"hold_buffers: {inexact} buffers are classed by a path through them that is not their worst")
    hold_values = [row["hold_ps"] for row in rows if row.get("hold_ps") is not None]
    header = "".join(f"{band_label(low, high):>12s}" for low, high in HOLD_BANDS)
    print(f"hold_buffers: hold slack through each buffer, worst of modes and corners, in ps")
    print(f"hold_buffers: {header}")
    print(f"hold_buffers: {''.join(f'{count:12d}' for count in band_counts(hold_values, HOLD_BANDS))}")

# Give the verdict
if faults:
    print(f"hold_buffers: FAIL: {'; '.join(faults)}")
    sys.exit(1)
print("hold_buffers: PASS")
