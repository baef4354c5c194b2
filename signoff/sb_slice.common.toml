# The part of the sign-off configuration that both revisions at both speed
# grades share, included by the four configurations signoff/sb_slice*.toml.
# The command's included files add up and none may override another, so
# what differs by revision (files, design, frozen start) stands in
# sb_slice.products.toml and sb_slice.eco.products.toml, and what differs by
# grade in the limits each configuration includes. The modes' constraints
# are named by the grade: $grade is empty at 900 MHz and .1ghz at 1 GHz.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sb_slice$grade.func.sdc"]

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
