import re
import sys

import pya

# DEF AND CELL SHELLS
# The DEF brings every cell as its LEF outline. Those shells are emptied, apart from the
# vias, and filled from the streams.
technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(in_def, technology.load_layout_options)
top = layout.cell(design_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# STREAMS
# A hardened block's stream holds its own copies of the kit cells. Each stream overwrites
# cells of the same name instead of adding to them, so those copies replace the kit's
# with the same shapes rather than doubling them.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for name in in_files.split():
    print(f"reading {name}")
    layout.read(name, options)

# CHECKS
# Only the cells under the design's own cell go out. Each must have a layout unless its
# name is allowed to be empty (the kit's macros have none).
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design_name).copy_tree(top)
allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in output.each_cell():
    if cell.name == design_name or not cell.is_empty():
        continue
    if allowed is not None and allowed.fullmatch(cell.name):
        print(f"empty cell {cell.name}: allowed")
    else:
        print(f"ERROR empty cell {cell.name}")
        errors += 1

output.write(out_file)
print(f"wrote {out_file}, {errors} errors")
sys.exit(1 if errors else 0)
