include = "signoff/sb_slice.limits.toml"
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

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sb_slice.shift.sdc"]

# PORT BUDGETS
# Derived from the top's budgets and the spine's wires in the budgets note.
[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rule_error"
modes = ["func"]
output_ns = [0.0, 0.600]
load_ff = 10

[[timing.port]]
name = "clear_depth*"
modes = ["func"]
output_ns = [0.0, 0.600]
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.800]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; scan_out is tied low in the RTL and scan_in is unread there"

# POWER
[power]
mode = "func"
workload = "+test=workload"
