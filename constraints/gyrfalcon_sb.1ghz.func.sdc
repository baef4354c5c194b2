# MODE
# Functional mode of the 1 GHz grade: gyrfalcon_sb.func.sdc with core_clk and
# the crossing bound at 1.0 ns. The port budgets stay in ns, since they come
# from the wires across the multiprocessor, and hclk stays at 400 MHz
# (budgets note).
set grade_period 1000
source [file join [file dirname [info script]] gyrfalcon_sb.func.sdc]
