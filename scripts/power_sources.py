"""Lists the supply feed points of tss for the drop analysis, from a DEF.

Usage: python3 power_sources.py LAYOUT.def OUT.toml

The bumps stand on a 40 um grid from 20 um in from the south-west corner,
VDD and VSS alternating as on a checkerboard with VDD first. Each bump lands
on a 16 um square, and its rail is fed at every crossing of that rail's M8 and
M9 straps under the landing.
"""

import re
import sys

PITCH = 40.0
FIRST = 20.0
LANDING = 16.0

def_file, out_file = sys.argv[1], sys.argv[2]
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]

# straps by net and layer: (low, high) across the strap and its centre line
straps = {}
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    if net not in ("VDD", "VSS"):
        continue
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
        half = float(width) / units / 2
        if layer == "M9":
            centre = float(x1) / units
        else:
            centre = float(y1) / units
        straps.setdefault((net, layer), set()).add((round(centre, 4), half))

for net in ("VDD", "VSS"):
    for layer in ("M8", "M9"):
        if not straps.get((net, layer)):
            sys.exit(f"power_sources: no {layer} straps of {net} in {def_file}")

sources = {"VDD": [], "VSS": []}
column = 0
x = FIRST
while x <= die[2]:
    row = 0
    y = FIRST
    while y <= die[3]:
        net = "VDD" if (column + row) % 2 == 0 else "VSS"
        for strap_x, _ in sorted(straps[(net, "M9")]):
            if abs(strap_x - x) > LANDING / 2:
                continue
            for strap_y, _ in sorted(straps[(net, "M8")]):
                if abs(strap_y - y) <= LANDING / 2:
                    sources[net].append((strap_x, strap_y))
        y += PITCH
        row += 1
    x += PITCH
    column += 1

with open(out_file, "w") as out:
    out.write("# Supply feed points under the bump landings, written by scripts/power_sources.py\n")
    out.write(f"# from the strap layout of the routed DEF. Do not edit by hand.\n\n[power.sources]\n")
    for net in ("VDD", "VSS"):
        points = ", ".join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in sources[net])
        out.write(f"{net} = [{points}]\n")
print(f"power_sources: {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points")
