import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
swapped = 0
candidates = [inst for inst in block.getInsts() if re.search(r"_ASAP7_75t_[RL]$", inst.getMaster().getName())
              and inst.getMaster().getType() == "CORE" and not inst.isDoNotTouch()]
for inst in candidates[::2]:
    twin = db.findMaster(re.sub(r"_[RL]$", "_SL", inst.getMaster().getName()))
    if twin is not None and inst.swapMaster(twin):
        swapped += 1
print(f"{swapped} of {len(candidates)} cells swapped to SLVT")
odb.write_db(db, sys.argv[2])
