# GDS of the routed top

import os
import re

import pya


# Raise rather than exit, because KLayout ends with 0 after sys.exit
def fail(message):
    raise RuntimeError(f"gds: {message}")


# Take the settings from klayout's -rd options
def_path = globals()["def"]
out_path = globals()["out"]
lef_paths = [os.path.abspath(path) for path in [tech_lef] + cell_lefs.split()]
gds_paths = [os.path.abspath(path) for path in cell_gds.split()]
allowed_empty = re.compile(allow_empty)

# Take the platform's layer map, and name every view by its absolute path, since KLayout counts a relative one from the DEF's folder
technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_paths
config.macro_layout_files = gds_paths
config.macro_resolution_mode = 2
config.read_lef_with_def = False
print(f"gds: reading {def_path} with {len(lef_paths)} LEF and {len(gds_paths)} GDS files")

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
if top is None:
    fail("the DEF gave no top cell")

# Stop on any cell without layout, except the SRAMs, whose platform ships no layout and which sign-off takes as black boxes
empty = []
kept_empty = []
for cell_index in top.each_child_cell():
    cell = layout.cell(cell_index)
    if cell.is_empty() or cell.bbox().empty():
        if allowed_empty.fullmatch(cell.name):
            kept_empty.append(cell.name)
        else:
            empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
print(f"gds: {len(kept_empty)} masters left empty: {', '.join(sorted(kept_empty))}")

# Check that the signal vias came through, since a lost LEF only warns
via_masters = [layout.cell(child).name for child in top.each_child_cell() if layout.cell(child).name.upper().startswith("VIA")]
masters = len(list(top.each_child_cell())) - len(via_masters)
print(f"gds: top cell {top.name} with {masters} cell masters and {len(via_masters)} via masters")
if not via_masters:
    fail("no vias in the top cell")

# Write no time stamps, so that the same database gives the same GDS, byte for byte
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_path, options)
print(f"gds: wrote {out_path}")
