include = ["signoff/sb_slice.limits.toml", "signoff/sb_slice.common.toml"]
name = "sb_slice-$rev"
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
# Placement and the clock tree stay as routed in the base revision. The new
# registers are spare flops of the fabric, already on leaves of the tree, and
# the buffers that the ECO leaves without loads stay in place.
[frozen]
start = "build/sb_slice/5_3_route_repair.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/$rev/rtl/sim/fakeregfile_64x64.sv"]

