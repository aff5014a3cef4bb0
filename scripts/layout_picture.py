#!/usr/bin/env python3
"""Draw a placed or routed DEF of tss as a PNG, with KLayout.

usage: layout_picture.py LAYOUT.def OUT.png [WIDTH_PX] [--mark PATTERN]...
The LEF files come from the ASAP7 platform of the installed flow ($FLOW_HOME).
Each --mark draws the instances whose names match a pattern (such as 'spare_*')
as bright squares over the layout, one colour a pattern. A pattern @FILE names
the instances in the first column of FILE.
"""
import argparse
import fnmatch
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("layout_def")
parser.add_argument("picture")
parser.add_argument("width", nargs="?", type=int, default=800)
parser.add_argument("--mark", action="append", default=[], help="instance name pattern to draw")
arguments = parser.parse_args()
layout_def, picture, width = arguments.layout_def, arguments.picture, arguments.width

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeram_256x64.lef",
    "fakeram7_256x32.lef",
)]

# read the DEF with the LEF views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_routing_blockages = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_def, options, True)
view.max_hier()
view.add_missing_layers()

# marked instances
# A cell is a few pixels wide at this scale, so each mark is a square of at
# least MARK_SIZE um around the cell, and LISTED_SIZE for a listed cell.
MARK_SIZE = 1.2
LISTED_SIZE = 3.0
COLOURS = [0xff00ff, 0x00e000, 0xff8000, 0x00c0ff]
if arguments.mark:
    sizes = {}
    for lef in lefs:
        for name, x, y in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.M | re.S):
            sizes[name] = (float(x), float(y))
    text = open(layout_def).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    placed = re.findall(r"^\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M)
    cell_view = view.cellview(view.active_cellview_index)
    layout, top = cell_view.layout(), cell_view.cell
    for index, pattern in enumerate(arguments.mark):
        layer = layout.layer(db.LayerInfo(1000 + index, 0))
        count = 0
        listed = None
        if pattern.startswith("@"):
            listed = {line.split()[0] for line in open(pattern[1:]) if line.strip() and not line.startswith("#")}
        for name, master, x, y in placed:
            plain = name.replace("\\", "")
            if listed is not None and plain not in listed:
                continue
            if listed is None and not fnmatch.fnmatchcase(plain, pattern):
                continue
            cell_width, cell_height = sizes.get(master, (0.0, 0.0))
            centre_x = int(x) / units + cell_width / 2
            centre_y = int(y) / units + cell_height / 2
            size = MARK_SIZE if listed is None else LISTED_SIZE
            half_x = max(cell_width, size) / 2
            half_y = max(cell_height, size) / 2
            top.shapes(layer).insert(db.DBox(centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y))
            count += 1
        if count == 0:
            raise SystemExit(f"layout picture: no instance matches {pattern}")
        properties = lay.LayerPropertiesNode()
        properties.source = f"{1000 + index}/0@{view.active_cellview_index + 1}"
        properties.fill_color = properties.frame_color = COLOURS[index % len(COLOURS)]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
        print(f"marked {count} instances matching {pattern}")

view.zoom_fit()

height = int(width * 1.25)
view.save_image(picture, width, height)
print(f"wrote {picture}")
