import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
spare = next(inst for inst in block.getInsts() if inst.getName().startswith("spare_") and not inst.getName().endswith("_tie"))
print("deleted", spare.getName())
spare.setDoNotTouch(False)
for iterm in spare.getITerms():
    if iterm.getNet() is not None:
        iterm.getNet().setDoNotTouch(False)
odb.dbInst_destroy(spare)
odb.write_db(db, sys.argv[2])
