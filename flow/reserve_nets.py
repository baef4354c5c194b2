import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import finders  # noqa: E402
import level  # noqa: E402
import netsim  # noqa: E402

# The hold nets, found as the ECO finds them, are named by the output pins
# that drive them and by whether they rise or fall with the hold, which sets
# the gate that the ECO puts after them.
source, target = sys.argv[1:3]
config = level.load()
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

functions = netsim.liberty_functions(config["lib_dir"])
zero, hold_nets = finders.stage_hold(block, functions, finders.count_nets(block))

with open(target, "w") as stream:
    for net in hold_nets:
        pin = netsim.driver(net)
        stream.write(f"{pin.getInst().getName()} {pin.getMTerm().getName()} "
                     f"{finders.hold_polarity(functions, zero, net)}\n")
print(f"free_count == 0 is {zero.getName()}, {len(hold_nets)} hold nets: "
      + ", ".join(net.getName() for net in hold_nets))
