#!/usr/bin/env python3
"""Footprints of the ASAP7 threshold-voltage flavours and drive strengths"""

import os
import re
import sys
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lef")
FLAVOURS = ["L", "R", "SL"]
IMPLANT_LAYERS = {"LVTN", "LVTP", "SLVTN", "SLVTP", "RVTN", "RVTP"}


# Read each macro's size, pin shapes and metal obstructions
def read_lef(path):
    macros = {}
    name = None
    section = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = {"size": None, "pins": defaultdict(list), "obs": []}
            section = None
        elif name is None:
            continue
        elif words[0] == "SIZE":
            macros[name]["size"] = (words[1], words[3])
        elif words[0] == "PIN":
            section = ("pin", words[1])
        elif words[0] == "OBS":
            section = ("obs",)
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section and layer not in IMPLANT_LAYERS:
            rect = (layer, tuple(words[1:5]))
            if section[0] == "pin":
                macros[name]["pins"][section[1]].append(rect)
            else:
                macros[name]["obs"].append(rect)
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return macros


def footprint(macro):
    pins = {pin: sorted(rects) for pin, rects in macro["pins"].items()}
    return macro["size"], pins, sorted(macro["obs"])


# Load the three flavours
libraries = {}
for flavour in FLAVOURS:
    path = os.path.join(LEF_DIR, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
    libraries[flavour] = {
        re.sub(rf"_ASAP7_75t_{flavour}$", "", name): macro
        for name, macro in read_lef(path).items()
    }
    print(f"flavours: read {len(libraries[flavour])} cells from {os.path.basename(path)}")

# Compare flavours of each cell
cells = sorted(set.intersection(*(set(lib) for lib in libraries.values())))
differing = []
for cell in cells:
    prints = [footprint(libraries[flavour][cell]) for flavour in FLAVOURS]
    if any(print_ != prints[0] for print_ in prints[1:]):
        differing.append(cell)
print(f"flavours: {len(cells)} cells in all three, {len(differing)} differ in size, pin shapes or metal obstructions")
for cell in differing:
    print(f"  differs: {cell}")

for cell in sys.argv[1:]:
    size, pins, _ = footprint(libraries["L"][cell])
    same = all(footprint(libraries[f][cell]) == footprint(libraries["L"][cell]) for f in FLAVOURS)
    print(f"  {cell:16s} SIZE {size[0]} BY {size[1]}, pins {' '.join(sorted(pins))}: "
          f"L, R and SL {'identical' if same else 'differ'}")

# Group drive strengths of one function
families = defaultdict(list)
for cell in cells:
    match = re.match(r"^(.*?)(x\d+(?:p\d+)?f?|xp\d+)$", cell)
    if match:
        families[match.group(1)].append(cell)
shared = []
for family, members in sorted(families.items()):
    if len(members) < 2:
        continue
    groups = defaultdict(list)
    for cell in members:
        groups[repr(footprint(libraries["L"][cell]))].append(cell)
    for group in groups.values():
        if len(group) > 1:
            shared.append(group)
multi = sum(1 for members in families.values() if len(members) > 1)
print(f"strengths: {multi} functions with more than one drive strength, "
      f"{len(shared)} groups of strengths with one footprint")
for group in shared:
    print(f"  same footprint: {' '.join(group)}")
