import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import level  # noqa: E402

SPARE_CELL = re.compile(r"^(spare_g\d+)_")

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
config = level.load()
reach = config.number("spare_reach_target") * block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# GROUPS AND CELLS
groups = {}
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    found = SPARE_CELL.match(inst.getName())
    if found:
        groups.setdefault(found.group(1), []).append(inst)
    elif inst.isPlaced() and not master.isBlock() and master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW") \
            and not master.getName().startswith(("TAPCELL", "DECAP", "FILLER")):
        cells.append(inst)
if not groups:
    sys.exit("FAIL: no spare group to delete")

# The top leaves the channels beside the slices unchecked, so their cells do
# not choose the group.
if config["spare_layout"] == "spine":
    rows = [(inst.getBBox().yMin(), inst.getBBox().yMax()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in cells
             if not any(inst.getBBox().yMin() < high and low < inst.getBBox().yMax() for low, high in rows)]

# SOLE GROUP IN REACH
centres = {name: tuple(sum(centre(inst)[k] for inst in members) / len(members) for k in (0, 1))
           for name, members in groups.items()}
alone = dict.fromkeys(groups, 0)
for inst in cells:
    x, y = centre(inst)
    near = [name for name, (gx, gy) in centres.items() if abs(x - gx) + abs(y - gy) <= reach]
    if len(near) == 1:
        alone[near[0]] += 1
chosen = max(sorted(alone), key=alone.get)
print(f"deleting {chosen}: {len(groups[chosen])} cells, {alone[chosen]} cells have no other group in reach")

# DELETION
# The chain is closed over the group's flops, so that only the group is missing.
for inst in groups[chosen]:
    inst.setDoNotTouch(False)
    si, qn = inst.findITerm("SI"), inst.findITerm("QN")
    if si is not None and si.getNet() is not None and qn.getNet() is not None:
        previous, following = si.getNet(), qn.getNet()
        for iterm in list(following.getITerms()):
            if iterm.isInputSignal():
                iterm.disconnect()
                iterm.connect(previous)
        for bterm in list(following.getBTerms()):
            bterm.disconnect()
            bterm.connect(previous)
nets = {iterm.getNet().getName(): iterm.getNet() for inst in groups[chosen] for iterm in inst.getITerms()
        if iterm.getNet() is not None and iterm.getNet().getName().startswith(f"{chosen}_")}
for net in nets.values():
    net.setDoNotTouch(False)
for inst in groups[chosen]:
    odb.dbInst_destroy(inst)
for net in nets.values():
    odb.dbNet_destroy(net)
odb.write_db(db, sys.argv[2])
