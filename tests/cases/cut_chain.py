import re
import sys

import odb

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# Open the scan input of the first flop, by name, that another scan flop feeds
# directly, so the cut lies inside a chain rather than at a port.
flops = sorted((inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())),
               key=lambda inst: inst.getName())
for inst in flops:
    net = inst.findITerm("SI").getNet()
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
    if len(drivers) == 1 and SCAN_FLOP.match(drivers[0].getInst().getMaster().getName()):
        inst.findITerm("SI").disconnect()
        print("cut", drivers[0].getInst().getName(), "to", inst.getName())
        break
else:
    sys.exit("FAIL: no flop fed directly by another")
odb.write_db(db, sys.argv[2])
