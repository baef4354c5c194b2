import sys

import odb

GROWTH = 0.05                              # of the core area

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
master = db.findMaster("BUFx2_ASAP7_75t_R")
count = int(GROWTH * block.getCoreArea().area() / master.getArea()) + 1
for index in range(count):
    odb.dbInst_create(block, master, f"extra_buffer_{index}")
print(f"added {count} unplaced {master.getName()} cells")
odb.write_db(db, sys.argv[2])
