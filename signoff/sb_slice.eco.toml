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
# registers join clock leaves, and a buffer that only carried write_valid to
# alloc_token_valid is removed.
[frozen]
start = "build/sb_slice/5_3_route_repair.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_allocator.clear_backlog_reg", "u_allocator.hold_mask[0]_reg", "u_allocator.hold_mask[1]_reg",
          "u_allocator.hold_mask[2]_reg", "u_allocator.hold_mask[3]_reg", "place2701"]
reason = "the ECO revision adds the clear backlog and hold mask registers on existing leaves of the tree, and alloc_token_valid no longer takes write_valid through place2701"

[[macro]]
name = "fakeregfile_64x64"
model = ["build/$rev/rtl/sim/fakeregfile_64x64.sv"]

