design = "designs/sb_slice.$rev.json"

[vars]
rev = "eco"

# The ECO script edits the routed base slice (make eco-slice), and the ECO
# RTL is synthesized by the flow's own script (make eco-synth).
[files]
synth = "build/$rev/sb_slice/1_synth.v"
odb = "build/$rev/sb_slice/final.odb"
def = "build/$rev/sb_slice/final.def"
gds = "build/$rev/sb_slice/final.gds"

# FROZEN
# The change is made on the metal and via layers alone, on the base slice as
# finished, fill included: the ECO script rewires spares of the fabric, which
# are already placed and on leaves of the clock tree, and places nothing. Its
# nets are routed on M1 to M6, so the layers from V6 up stay as they were.
[frozen]
start = "build/sb_slice/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/$rev/rtl/sim/fakeregfile_64x64.sv"]

