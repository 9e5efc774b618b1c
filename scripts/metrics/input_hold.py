#!/usr/bin/env python3
# Input port hold, as constrained and with ideal inputs

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MODES = ["func", "shift", "capture"]
CORNERS = ["SS", "TT", "FF"]
VARIANTS = ["constrained", "ideal"]
TARGET_PS = 5.0
KIT = "platforms/asap7/lib/NLDM"
GROUPS = ["AO_%_nldm_211120.lib.gz", "INVBUF_%_nldm_220122.lib.gz", "OA_%_nldm_211120.lib.gz",
          "SIMPLE_%_nldm_211120.lib.gz", "SEQ_%_nldm_220123.lib"]
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64"]

parser = argparse.ArgumentParser(prog="input_hold", description="worst hold of each input port group, per mode and corner")
parser.add_argument("odb", help="final database")
parser.add_argument("signoff", help="sign-off output folder, for parasitics/<corner>.spef and its Liberty copies")
parser.add_argument("--sdc-dir", default=str(ROOT / "sdc"), help="folder of dieppe_<mode>.sdc")
parser.add_argument("--modes", default=",".join(MODES))
parser.add_argument("--corners", default=",".join(CORNERS))
parser.add_argument("--out", default=str(ROOT / "build/metrics/input_hold"), help="folder for the session logs")
parser.add_argument("--jobs", type=int, default=3, help="timing sessions run at once, one thread each")
args = parser.parse_args()
modes = [mode for mode in args.modes.split(",") if mode]
corners = [corner for corner in args.corners.split(",") if corner]


def cannot_run(reason):
    print(f"input_hold: FAIL, cannot run: {reason}", flush=True)
    sys.exit(2)


# Check the inputs
if not modes or any(mode not in MODES for mode in modes):
    cannot_run(f"--modes {args.modes} names none or other than {' '.join(MODES)}")
if not corners or any(corner not in CORNERS for corner in corners):
    cannot_run(f"--corners {args.corners} names none or other than {' '.join(CORNERS)}")
if not os.path.isfile(args.odb):
    cannot_run(f"no database at {args.odb}")
signoff = Path(args.signoff).resolve()
for corner in corners:
    if not (signoff / "parasitics" / f"{corner}.spef").is_file():
        cannot_run(f"no {corner} parasitics under {signoff}/parasitics")
for mode in modes:
    if not (Path(args.sdc_dir) / f"dieppe_{mode}.sdc").is_file():
        cannot_run(f"no {mode} constraints in {args.sdc_dir}")
flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
out = Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)


# List a corner's Liberty, with sign-off's copies where it holds them
def liberty(corner):
    libraries = []
    for group in GROUPS:
        for flavor in ["RVT", "LVT", "SLVT"]:
            kit = flow_home / KIT / ("asap7sc7p5t_" + group.replace("%", f"{flavor}_{corner}"))
            copy = signoff / "liberty" / str(kit).lstrip("/")
            libraries.append(str(copy if copy.is_file() else kit))
    libraries += [str(flow_home / KIT / f"{macro}.lib") for macro in MACROS]
    for library in libraries:
        if not os.path.isfile(library):
            cannot_run(f"no Liberty at {library}")
    return libraries


# Run one session
def run_session(session):
    mode, corner, variant = session
    log = out / f"{mode}.{corner}.{variant}.log"
    environment = os.environ | {
        "INPUT_HOLD_MODE": mode,
        "INPUT_HOLD_CORNER": corner,
        "INPUT_HOLD_VARIANT": variant,
        "INPUT_HOLD_LIBERTY": "\n".join(libraries[corner]),
        "INPUT_HOLD_ODB": str(Path(args.odb).resolve()),
        "INPUT_HOLD_SPEF": str(signoff / "parasitics" / f"{corner}.spef"),
        "INPUT_HOLD_SDC": str((Path(args.sdc_dir) / f"dieppe_{mode}.sdc").resolve()),
        "INPUT_HOLD_ROOT": str(ROOT),
    }
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/metrics/input_hold.tcl")]
    result = subprocess.run(command, env=environment, cwd=out, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    lines = [line.split() for line in result.stdout.splitlines() if line.strip()]
    if result.returncode != 0 or ["DONE"] not in lines:
        return None, f"the {mode} {corner} {variant} session did not finish; see {log}"
    groups = {}
    for words in lines:
        if words[0] != "GROUP":
            continue
        if len(words) != 8:
            return None, f"unparsed line in {log}: {' '.join(words)}"
        group, ports, checked, worst, port, end, clocks = words[1], int(words[2]), int(words[3]), words[4], words[5], words[6], words[7]
        groups[group] = {"ports": ports, "checked": checked, "worst": None if worst == "INF" else float(worst),
                         "port": port, "end": end, "clocks": clocks}
    if not groups:
        return None, f"no port group in {log}"
    return groups, None


libraries = {corner: liberty(corner) for corner in corners}
sessions = [(mode, corner, variant) for variant in VARIANTS for corner in corners for mode in modes]
print(f"input_hold: {len(sessions)} sessions, {args.jobs} at once, logs in {out}", flush=True)


def report_progress(session):
    result = run_session(session)
    print(f"input_hold: {' '.join(session)} {'done' if result[1] is None else 'failed'}", flush=True)
    return result


with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
    results = dict(zip(sessions, pool.map(report_progress, sessions)))
for session, (groups, error) in results.items():
    if error:
        cannot_run(error)

# Tabulate the worst hold of each group
names = list(results[sessions[0]][0])
failures = []
flags = []
unchecked = set()
for variant in VARIANTS:
    print(f"input_hold: worst hold of each input group, {variant} inputs, in ps")
    print(f"input_hold: {'group':8s}{'ports':>6s}" + "".join(f"{mode + ' ' + corner:>15s}" for corner in corners for mode in modes))
    for group in names:
        cells = []
        ports = results[sessions[0]][0][group]["ports"]
        for corner in corners:
            for mode in modes:
                entry = results[(mode, corner, variant)][0].get(group)
                if entry is None:
                    cannot_run(f"group {group} is missing from the {mode} {corner} {variant} session")
                worst = entry["worst"]
                if worst is None:
                    cells.append(f"{'none':>15s}")
                    unchecked.add((group, mode))
                    continue
                mark = "!" if worst < 0 else ("?" if worst < TARGET_PS else " ")
                cells.append(f"{worst:14.1f}{mark}")
                where = f"{group} {mode} {corner} {variant}: {worst:.2f} ps, {entry['port']} to {entry['end']} ({entry['clocks']})"
                if worst < 0:
                    failures.append(where)
                elif worst < TARGET_PS:
                    flags.append(where)
        print(f"input_hold: {group:8s}{ports:6d}" + "".join(cells))
for group, mode in sorted(unchecked):
    print(f"input_hold: note: no hold check from the {group} ports in {mode} (false path or no clock in the mode constraints)")
for where in flags:
    print(f"input_hold: under the {TARGET_PS:g} ps target: {where}")
for where in failures:
    print(f"input_hold: negative hold: {where}")

# Give the verdict
if failures:
    print(f"input_hold: FAIL, {len(failures)} group results below 0 ps ({len(flags)} more under {TARGET_PS:g} ps)")
    sys.exit(1)
print(f"input_hold: PASS, no input below 0 ps; {len(flags)} group results under the {TARGET_PS:g} ps target")
