"""Streams the routed DEF of tss to GDS and merges the standard cells' layouts.

Usage: python merge_gds.py DEF OUT.gds

The platform's layer map comes from its KLayout technology file. The SRAMs
have no layout in the kit, so they stay as their LEF pins and are black boxes
to the decks. Every other cell must find its layout, or the script fails.
"""

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, out_file = sys.argv[1], sys.argv[2]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology file names its LEF relative to the flow's folder, so every LEF
# is given here with its full path.
lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + os.environ["MACRO_LEFS"].split()
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# standard cell layouts
macros = set()
for path in os.environ["MACRO_LEFS"].split():
    macros.add(os.path.splitext(os.path.basename(path))[0])

gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for variant in os.environ["GDS_VARIANTS"].split():
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{variant}_220121a.gds"), gds_options)

# every used cell has a layout
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in macros:
        continue
    if cell.is_empty() or cell.bbox().empty():
        missing.append(cell.name)
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")

# The libraries' unused cells stand as extra top cells, and are dropped with
# any children that nothing else uses.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
used = set(top.called_cells())

# The writer stamps the library and every structure with the time of writing.
# Zero dates are written instead, so two builds of one DEF give the same bytes.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print(f"merge_gds: {out_file}, top cell {top.name}, {len(used)} cells, {len(macros)} macros as LEF pins")
