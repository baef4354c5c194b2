# 1 GHz speed grade: the slice limits with the core clock at 1.0 ns
kind = "block"
kit = "asap7"
cells = 44000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# 2 mW per macro at 900 MHz, scaled to the 1 GHz clock
macro_mw.fakeregfile_64x64 = 2.25

# outline at RTL freeze: 2:1 core at 48% starting utilization
[[goal]]
figure = "die_area_um2"
max = 8900
