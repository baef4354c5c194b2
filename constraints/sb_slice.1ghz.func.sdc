# MODE
# Functional mode of the 1 GHz grade: sb_slice.func.sdc with core_clk at
# 1.0 ns. The port budgets stay in ns, since they come from the wires across
# the multiprocessor (budgets note).
set grade_period 1000
source [file join [file dirname [info script]] sb_slice.func.sdc]
