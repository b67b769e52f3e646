# ---------------------------------------------------------------------------
# merge_gds.py    Routed DEF and cell layouts into one GDS
# ---------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

level = os.environ["SWB_LEVEL"]
build = os.environ.get("SWB_BUILD", "build/" + level)
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# SRAM abstracts whose kit layout is empty or missing
ALLOW_EMPTY = re.compile(r"^fake(regfile|ram)")

lef_files = [
    platform + "/lef/asap7_tech_1x_201209.lef",
    platform + "/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    platform + "/lef/fakeregfile_64x64.lef",
    platform + "/lef/fakeram7_128x64.lef",
]
gds_files = [
    platform + "/gds/asap7sc7p5t_28_R_220121a.gds",
    platform + "/gds/asap7sc7p5t_28_L_220121a.gds",
    platform + "/gds/asap7sc7p5t_28_SL_220121a.gds",
]
if level == "swb_top":
    lef_files.append(os.path.abspath("build/swb_slice/views/swb_slice.lef"))
    gds_files.append(os.path.abspath("build/swb_slice/views/swb_slice.gds"))

# ---------------------------------------------------------------------------
# Routed design
# ---------------------------------------------------------------------------

# The layer map comes from the kit's technology file. Macros are read as
# empty cells, which the cell layouts fill below.
technology = db.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(build + "/final.def", options)
top = layout.cell(level)
if top is None:
    sys.exit(f"merge_gds: no cell {level} in {build}/final.def")

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------

for path in gds_files:
    if not os.path.exists(path):
        sys.exit(f"merge_gds: missing layout {path}")
    layout.read(path)

# Only the cells under the design's top are kept
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(level)
merged_top.copy_tree(top)

# ---------------------------------------------------------------------------
# Empty cells
# ---------------------------------------------------------------------------

empty_allowed = []
empty_faults = []
for index in merged_top.called_cells():
    cell = merged.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        if ALLOW_EMPTY.match(cell.name):
            empty_allowed.append(cell.name)
        else:
            empty_faults.append(cell.name)
for name in sorted(empty_allowed):
    print(f"merge_gds: {name} has no layout in the kit and stays empty")
for name in sorted(empty_faults):
    print(f"merge_gds: {name} has no layout")
if empty_faults:
    sys.exit(f"merge_gds: {len(empty_faults)} cells without layout")

merged.write(build + "/final.gds")
print(f"merge_gds: wrote {build}/final.gds with {len(merged_top.called_cells())} cells")
