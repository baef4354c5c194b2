# 1 GHz speed grade: the top limits with the core clock at 1.0 ns;
# port budgets stay in ns, since they come from across the multiprocessor
kind = "block"
kit = "asap7"
cells = 24000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# the first entry that matches a port binds
[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "alloc_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "intake_ready*"
modes = ["func"]
output_ns = [0.0, 0.500]
load_ff = 10

[[timing.port]]
name = "intake_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "warp_ready*"
modes = ["func"]
output_ns = [0.0, 0.500]
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan and any other port in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# The ECO revision gives queued clears the table's write ports and drops
# allocation-ready while the clear queue is long. Its workload throughput is
# the figure that the performance review of texture-burst traffic awaits, not
# a bar: it is computed and recorded here, with no bound. The base revision's
# limits keep the throughput bars.
[[goal]]
figure = "bench_lookups_per_kcycle"

[[goal]]
figure = "bench_returns_per_kcycle"

# outline at RTL freeze: 3:1 die, four slices a row with channels under 10 um
[[goal]]
figure = "die_area_um2"
max = 103200
