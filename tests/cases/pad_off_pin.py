import klayout.db as db

# Run by klayout -zz with -rd top= and -rd out=. A block placed mirrored, as
# the lower slices are, holds one register file with two grid pads of 216 x 96
# nm: one on a VSS pin and one moved 384 nm up, between that pin and the next
# VDD pin.
layout = db.Layout()
layout.dbu = 0.00025
parent = layout.create_cell(top)  # noqa: F821
block = layout.create_cell("block")
macro = layout.create_cell("fakeregfile_64x64")
m4 = layout.layer(40, 0)

block.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(25.218, 38.112)))
pin_bottom = 38.112 + 24.624
block.shapes(m4).insert(db.DBox(30.018, pin_bottom, 30.234, pin_bottom + 0.096))
block.shapes(m4).insert(db.DBox(31.170, pin_bottom + 0.384, 31.386, pin_bottom + 0.480))
parent.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(1.296, 69.930))))

layout.write(out)  # noqa: F821
print(f"wrote {out} with one pad on a pin and one off it")  # noqa: F821
