import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import finders  # noqa: E402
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

functions = netsim.liberty_functions(config["lib_dir"])
zero, hold_nets = finders.stage_hold(block, functions, finders.count_nets(block))

with open(target, "w") as stream:
    for net in hold_nets:
        pin = netsim.driver(net)
        stream.write(f"{pin.getInst().getName()} {pin.getMTerm().getName()}\n")
print(f"free_count == 0 is {zero.getName()}, {len(hold_nets)} hold nets: "
      + ", ".join(net.getName() for net in hold_nets))
