#!/usr/bin/env python3
"""Draw a placed or routed DEF of tss as a PNG, with KLayout.

usage: layout_picture.py LAYOUT.def OUT.png [WIDTH_PX]
The LEF files come from the ASAP7 platform of the installed flow ($FLOW_HOME).
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

layout_def, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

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
view.zoom_fit()

height = int(width * 1.25)
view.save_image(picture, width, height)
print(f"wrote {picture}")
