import sys

import odb

source, index, shift, target = sys.argv[1:5]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
name = f"gen_slice\\[{index}\\].u_slice"
inst = block.findInst(name)
if inst is None:
    sys.exit(f"no slice {name} in {source}")
x, y = inst.getLocation()
inst.setPlacementStatus("PLACED")
inst.setLocation(x + round(float(shift) * block.getDbUnitsPerMicron()), y)
inst.setPlacementStatus("FIRM")
print(f"moved {name} {shift} um east")
odb.write_db(db, target)
