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

# HARDENED BLOCKS
# The DEF reader places a block whose LEF view gives it no geometry as if its
# size were zero, so a mirrored copy (FS) lands a whole height below its place.
# Each block is placed again so that its LEF outline meets the DEF location.
sizes = {}
for path in lefs.split():  # noqa: F821
    with open(path) as stream:
        text = stream.read()
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if re.search(r"CLASS BLOCK", body) and size:
            sizes[name] = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))
top_cell = layout.cell(top_index)
moved = 0
for inst in list(top_cell.each_inst()):
    outline = sizes.get(inst.cell.name)
    if outline is None or not layout.cell(inst.cell_index).bbox().empty():
        continue
    rotation = db.DCplxTrans(1.0, inst.dcplx_trans.angle, inst.dcplx_trans.is_mirror(), 0, 0)
    corner = rotation * outline
    if corner.left != 0 or corner.bottom != 0:
        inst.dcplx_trans = db.DCplxTrans(1.0, inst.dcplx_trans.angle, inst.dcplx_trans.is_mirror(),
                                         inst.dcplx_trans.disp.x - corner.left, inst.dcplx_trans.disp.y - corner.bottom)
        moved += 1
print(f"{moved} block copies placed again from their LEF outline")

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
