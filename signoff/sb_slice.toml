include = "signoff/sb_slice.limits.toml"
design = "designs/sb_slice.json"

[files]
synth = "build/sb_slice/1_synth.v"
odb = "build/sb_slice/final.odb"
gds = "build/sb_slice/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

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

# COVERAGE
[[coverage.exclude]]
module = "sb_allocator"
text = ["from_queue ? queue_warp[0] : in_warp", "push && count_after_pop == 2'(e)", "pop && e < 2", "end else if (advance) begin"]
reason = "the allocation stage holds only for a long head with no free token, and alloc_ready at the pins in cycle c needs five free tokens at the slice in cycle c - 2, which covers the issues of cycles c - 4 to c, so in this revision the skid queue never fills and the allocation write register is never held"
