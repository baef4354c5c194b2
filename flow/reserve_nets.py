import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import level  # noqa: E402
import netsim  # noqa: E402

# The paths that the stage hold's change lengthens run through the hold nets,
# which the flow's repairs then hold to the setup reserve. The nets are found
# as the ECO finds them, and named by the output pins that drive them.
source, target = sys.argv[1:3]
config = level.load()
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

count_nets = []
for k in range(7):
    flop = block.findInst(f"u_allocator.free_count\\[{k}\\]_reg")
    if flop is None or flop.findITerm("QN").getNet() is None:
        sys.exit(f"FAIL: no u_allocator.free_count[{k}]_reg with its QN connected")
    count_nets.append(flop.findITerm("QN").getNet())

functions = netsim.liberty_functions(config["lib_dir"])
zero, hold_nets = netsim.stage_hold(block, functions, count_nets)
if zero is None or not hold_nets:
    sys.exit("FAIL: no zero test of the free_count registers, or no hold net after it")

with open(target, "w") as stream:
    for net in hold_nets:
        pin = netsim.driver(net)
        stream.write(f"{pin.getInst().getName()} {pin.getMTerm().getName()}\n")
print(f"free_count == 0 is {zero.getName()}, {len(hold_nets)} hold nets: "
      + ", ".join(net.getName() for net in hold_nets))
