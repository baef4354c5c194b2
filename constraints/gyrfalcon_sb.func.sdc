# MODE
# Functional mode of the 900 MHz grade. The 1 GHz grade's file,
# gyrfalcon_sb.1ghz.func.sdc, sets grade_period and sources this one: the port
# budgets are absolute and the same at both grades (budgets note), and the
# crossing bound is one core_clk period.
if {[info exists grade_period]} {
  set core_period $grade_period
  unset grade_period
} else {
  set core_period 1111
}
set crossing_bound $core_period
set ahb_period 2500
set scan_en_value 0
set scan_mode_value 0

# PORT BUDGETS
# Outside delays in ps from the mean clock arrival. Every minimum is 0.
set intake_input 400
set alloc_input 450
set alloc_output 450
set return_input 600
set ready_output 500
set ahb_input [expr {$ahb_period / 2}]
set ahb_output [expr {$ahb_period / 2}]
set scan_input 600
set scan_output 500

source [file join [file dirname [info script]] gyrfalcon_sb.common.sdc]
