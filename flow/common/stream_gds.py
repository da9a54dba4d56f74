# ============================================================================
# stream_gds.py
# GDS from the final DEF with the kit's cell layouts
# ============================================================================

# KLayout runs this with -zz -r, and its inputs come as -rd values.

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's folder, and a
# missing LEF costs the GDS its vias with only a warning. Absolute paths
# are given here in its place.
options.lefdef_config.lef_files = lef_files.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design)  # noqa: F821

# Cells from the LEF hold only pin shapes. They are emptied so that the
# kit's GDS fills them, and a macro without GDS stays an empty black box.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split():  # noqa: F821
    layout.read(name)

# The kit's GDS brings every library cell, so only the design's own tree
# is copied out.
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(layout.cell(design))  # noqa: F821

errors = 0
allowed = [re.compile(pattern) for pattern in black_boxes.split()]  # noqa: F821
for cell in streamed.each_cell():
    if cell.is_empty() and not any(pattern.fullmatch(cell.name) for pattern in allowed):
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1

if errors:
    sys.exit(1)
streamed.write(out_file)  # noqa: F821
print(f"stream_gds: wrote {out_file}")  # noqa: F821
