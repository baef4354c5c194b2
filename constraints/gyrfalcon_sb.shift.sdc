# MODE
# Shift mode. The crossing bound is the functional core_clk period of the
# grade: the 1 GHz grade's file, gyrfalcon_sb.1ghz.shift.sdc, sets
# grade_period and sources this one.
if {[info exists grade_period]} {
  set crossing_bound $grade_period
  unset grade_period
} else {
  set crossing_bound 1111
}
set core_period 10000
set ahb_period 10000
set scan_en_value 1
set scan_mode_value 1

# PORT BUDGETS
# The tester drives and samples every pin at half the shift period.
set half_shift [expr {$core_period / 2}]
set intake_input $half_shift
set alloc_input $half_shift
set alloc_output $half_shift
set return_input $half_shift
set ready_output $half_shift
set ahb_input $half_shift
set ahb_output $half_shift
set scan_input $half_shift
set scan_output $half_shift

source [file join [file dirname [info script]] gyrfalcon_sb.common.sdc]
