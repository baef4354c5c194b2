import re
import sys

import klayout.db as db

# Run by klayout -zz with -rd def=, -rd out=, -rd top=, -rd lefs= and -rd gds=
# (space-separated lists) and -rd empty= (a pattern of cells that may stay
# empty, the register-file macro having no layout in the kit).
tech = db.Technology()
tech.load(tech_file)  # noqa: F821
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False

# DEF WITH ITS LEF VIEWS
layout = db.Layout()
layout.read(def_file, options)  # noqa: F821
top_index = layout.cell(top).cell_index()  # noqa: F821

# The cells that the DEF names are emptied and filled again from their GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():  # noqa: F821
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))  # noqa: F821

# CHECKS
errors = 0
allowed = re.compile(empty)  # noqa: F821
for cell in merged.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:  # noqa: F821
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
via_cells = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
if via_cells == 0:
    print("ERROR: no via cells, the LEF views were not found")
    errors += 1
if errors:
    sys.exit(1)

merged.write(out)  # noqa: F821
print(f"wrote {out} with {merged.cells()} cells, {via_cells} of them vias")  # noqa: F821
