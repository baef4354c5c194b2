import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
kind = sys.argv[3]
block = db.getChip().getBlock()
layer = db.getTech().findLayer("M6")
dbu = block.getDbUnitsPerMicron()

# A slice's reserved band, or at the top the obstruction that a slice's
# abstract puts on M6
slices = [inst for inst in block.getInsts() if inst.getMaster().isBlock()
          and any(box.getTechLayer() == layer for box in inst.getMaster().getObstructions())]
if slices:
    inst = slices[0]
    box = max((box for box in inst.getMaster().getObstructions() if box.getTechLayer() == layer),
              key=lambda box: box.getDY())
    x, y = inst.getLocation()
    height = inst.getMaster().getHeight()
    middle = (box.yMin() + box.yMax()) // 2
    y = y + (height - middle if inst.getOrient() in ("MX", "R180") else middle)
    x0 = x + dbu
else:
    box = next(obstruction.getBBox() for obstruction in block.getObstructions()
               if obstruction.getBBox().getTechLayer() == layer)
    y = (box.yMin() + box.yMax()) // 2
    x0 = box.xMin() + dbu
x1 = x0 + 20 * dbu
half = layer.getWidth() // 2

if kind == "wire":
    net = odb.dbNet_create(block, "m6_intruder")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x0, y)
    encoder.addPoint(x1, y)
    encoder.end()
else:
    swire = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
    odb.dbSBox_create(swire, layer, x0, y - half, x1, y + half, "STRIPE")
print(f"drew an M6 {kind} from {x0 / dbu:.3f} to {x1 / dbu:.3f} um at {y / dbu:.3f} um")
odb.write_db(db, sys.argv[2])
