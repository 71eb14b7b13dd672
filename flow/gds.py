import re
import sys

import pya

# READER
# The LEF files are given by absolute path. Those named in the platform's .lyt count from the
# DEF's folder, and a DEF read from another folder would lose its vias with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# ROUTED BLOCK
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for name in gds_files.split():
    layout.read(name)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

# CHECKS
# Only the bank macros may stay empty: the kit has no layout for them.
errors = 0
vias = 0
for cell in merged.each_cell():
    if cell.name.startswith("VIA_"):
        vias += 1
    if cell.is_empty() and not re.match(allow_empty, cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if vias == 0:
    print("error: the layout has no via cells")
    errors += 1
print(f"gds: {merged.cells()} cells, {vias} via cells, {errors} errors")

merged.write(out_file)
sys.exit(1 if errors else 0)
