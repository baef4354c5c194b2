import re
import sys

import klayout.db as db

# Run by klayout -zz with -rd gds=, -rd level=, -rd lef=, -rd macro= and -rd out=.
# The register file has no layout in the kit, so inside a hardened block the
# deck sees the grid's via pads on its supply pins with no pin metal under
# them. Each M4 shape in the macro's M4 obstruction must lie on one of its M4
# pins, where it joins the pin's metal. A pad off the pins would stand alone,
# break the M4 width rules and short into the macro.
LEVEL_TAGS = {"sb_slice": "slice", "gyrfalcon_sb": "top"}
M4 = (40, 0)

tag = LEVEL_TAGS[level]  # noqa: F821
name = f"{tag}_macro_m4"


def result(figure, passed):
    with open(out, "w") as stream:  # noqa: F821
        stream.write(f"{name}\t{figure}\t0 off the pins\t{'PASS' if passed else 'FAIL'}\n")
    print(f"{'PASS' if passed else 'FAIL'} {name}: {figure} (0 off the pins)")
    sys.exit(0)


# MACRO ABSTRACT
text = open(lef).read()  # noqa: F821
body = re.search(rf"^MACRO {macro}\n(.*?)^END {macro}", text, re.S | re.M)  # noqa: F821
if body is None:
    result(f"{macro} is not in {lef}", False)  # noqa: F821
pins, blocked = [], []
layer = None
for part, boxes in zip(body.group(1).split("\n  OBS"), (pins, blocked)):
    for line in part.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "M4":
            boxes.append(db.DBox(*map(float, words[1:5])))
if not pins or not blocked:
    result(f"{macro} has no M4 {'pin' if not pins else 'obstruction'} in {lef}", False)  # noqa: F821

# LAYOUT
layout = db.Layout()
layout.read(gds)  # noqa: F821
top = layout.cell(level)  # noqa: F821
target = layout.cell(macro)  # noqa: F821
if top is None or target is None:
    result(f"no cell {level if top is None else macro} in {gds}", False)  # noqa: F821
m4 = layout.find_layer(*M4)
if m4 is None:
    result(f"no M4 in {gds}", False)  # noqa: F821
pin_region = db.Region([db.Box(box.to_itype(layout.dbu)) for box in pins])
blocked_region = db.Region([db.Box(box.to_itype(layout.dbu)) for box in blocked])

# PADS
copies = shapes = off = 0
first = None
search = top.begin_instances_rec()
search.targets = [target.cell_index()]
for found in search.each():
    place = found.trans() * found.inst_trans()
    zone = blocked_region.transformed(place)
    metal = db.Region(top.begin_shapes_rec_touching(m4, zone.bbox())) & zone
    loose = metal - pin_region.transformed(place)
    copies += 1
    shapes += metal.merged().count()
    off += loose.merged().count()
    if first is None and not loose.is_empty():
        first = loose.bbox().to_dtype(layout.dbu)
if copies == 0:
    result(f"no {macro} placed in {level}", False)  # noqa: F821
where = f", first at {first.left:.3f} {first.bottom:.3f} um" if first else ""
result(f"{off} of {shapes} M4 shapes in {copies} {macro} obstructions off the pins{where}", off == 0)
