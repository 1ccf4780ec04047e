# ----------------------------------------------------------------------------
# gds_merge.py: DEF to GDS with the cells' own layouts
# ----------------------------------------------------------------------------
# Run as klayout -zz -r scripts/gds_merge.py, with the settings below in the
# environment. Cells without a layout of their own stop the merge unless
# their names match GDS_ALLOW_EMPTY.

import os
import re
import sys

import pya


# KLayout ends with status 0 on sys.exit with a message, and drops the
# message, so a failure prints its line and exits with a number.
def fail(message):
    print(f"gds_merge: FAIL, {message}", flush=True)
    sys.exit(1)


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        fail(f"{name} is not set")
    return value


platform = setting("PLATFORM_DIR")
tech_file = setting("GDS_TECH", os.path.join(platform, "KLayout", "asap7.lyt"))
def_file = setting("GDS_DEF")
out_file = setting("GDS_OUT")
lef_files = [os.path.abspath(path) for path in setting("GDS_LEFS").split()]
cell_files = [os.path.abspath(path) for path in setting("GDS_CELLS").split()]
allow_empty = re.compile(setting("GDS_ALLOW_EMPTY", "fakeregfile_.*|droop_temp_sensor"))

# ----------------------------------------------------------------------------
# DEF with the LEF views
# ----------------------------------------------------------------------------
# The LEF files are given with full paths, because the technology file names
# them relative to the DEF's folder and a missing LEF only warns.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Macros are read as empty cells, which the layouts below fill by name.
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# A block's GDS holds the kit's cells again, so a cell read twice is written
# over, never added to.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in cell_files:
    layout.read(path, merge)

# Library cells that the design does not use
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(cell.cell_index(), -1)

empty = []
unknown = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.bbox().empty():
        (empty if allow_empty.fullmatch(cell.name) else unknown).append(cell.name)
if unknown:
    fail(f"no layout for {', '.join(sorted(unknown))}")
if top.name != os.environ.get("GDS_TOP", top.name):
    fail(f"top cell is {top.name}")

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
# No time stamps, so that the same layout always gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"gds_merge: {out_file}, {len(top.called_cells())} cells under {top.name}, left empty: {', '.join(sorted(empty)) or 'none'}")
