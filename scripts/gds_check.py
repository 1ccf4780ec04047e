# ----------------------------------------------------------------------------
# gds_check.py: merged GDS holds its blocks and kit cells
# ----------------------------------------------------------------------------
# Run as klayout -zz -r scripts/gds_check.py, with the settings below in the
# environment. GDS_BLOCKS lists NAME:COUNT for each hardened block placed
# under the top, GDS_EMPTY the black boxes that have no layout here.

import os
import re
import sys

import pya


# KLayout ends with status 0 on sys.exit with a message, and drops the
# message, so a failure prints its line and exits with a number.
def fail(message):
    print(f"gds check: FAIL, {message}", flush=True)
    sys.exit(1)


def setting(name):
    value = os.environ.get(name)
    if value is None:
        fail(f"{name} is not set")
    return value


gds_file = setting("GDS_IN")
top_name = setting("GDS_TOP")
blocks = dict(item.split(":") for item in setting("GDS_BLOCKS").split())
black_boxes = set(setting("GDS_EMPTY").split())
kit_cell = re.compile(r".*_ASAP7_75t_(R|L|SL)")

if not os.path.isfile(gds_file):
    fail(f"missing file {gds_file}")
layout = pya.Layout()
layout.read(gds_file)
misses = []

# ----------------------------------------------------------------------------
# Top and blocks
# ----------------------------------------------------------------------------
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    fail(f"top cells {', '.join(tops) or 'none'}, not {top_name} alone")
top = layout.cell(top_name)

placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.size()

for name, count in blocks.items():
    cell = layout.cell(name)
    if placed.get(name, 0) != int(count):
        misses.append(f"{placed.get(name, 0)} instances of {name}, not {count}")
    if cell is None or cell.bbox().empty():
        misses.append(f"{name} has no layout")
    elif not any(kit_cell.fullmatch(layout.cell(index).name) for index in cell.called_cells()):
        misses.append(f"{name} holds no kit cell")

# ----------------------------------------------------------------------------
# Kit cells and black boxes
# ----------------------------------------------------------------------------
kit_cells = 0
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.bbox().empty():
        empty.append(cell.name)
        if cell.name not in black_boxes:
            misses.append(f"{cell.name} has no layout")
    elif cell.name in black_boxes:
        misses.append(f"black box {cell.name} has a layout")
    elif kit_cell.fullmatch(cell.name):
        kit_cells += 1
if kit_cells == 0:
    misses.append("no kit cell with a layout")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
box = top.dbbox()
print(f"gds check: {gds_file}, top {top_name} {box.width():.3f} x {box.height():.3f} um, "
      + ", ".join(f"{placed.get(name, 0)} {name}" for name in blocks)
      + f", {kit_cells} kit cells with layouts, empty: {', '.join(sorted(empty)) or 'none'}")
for miss in misses:
    print(f"gds check: {miss}")
if misses:
    fail(f"{len(misses)} misses")
print("gds check: pass")
