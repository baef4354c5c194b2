import sys

import odb

# Forty buffers in front of alloc_ready_reg/D, about 0.8 ns at SS, which
# no slack of a placed or routed slice can absorb.
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
register = block.findInst("u_allocator.alloc_ready_reg")
if register is None:
    sys.exit("no u_allocator.alloc_ready_reg")
master = db.findMaster("BUFx2_ASAP7_75t_R")
data = register.findITerm("D")
net = data.getNet()
data.disconnect()
x, y = register.getLocation()
for index in range(40):
    buffer = odb.dbInst_create(block, master, f"slow_reserve_{index}")
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(net)
    net = odb.dbNet_create(block, f"slow_reserve_net_{index}")
    buffer.findITerm("Y").connect(net)
data.connect(net)
print("40 buffers in front of u_allocator.alloc_ready_reg/D")
odb.write_db(db, sys.argv[2])
