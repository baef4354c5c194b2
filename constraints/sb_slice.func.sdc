# MODE
# Functional mode of the 900 MHz grade. The 1 GHz grade's file,
# sb_slice.1ghz.func.sdc, sets grade_period and sources this one: the port
# budgets are absolute and the same at both grades (budgets note).
if {[info exists grade_period]} {
  set core_period $grade_period
  unset grade_period
} else {
  set core_period 1111
}
set scan_en_value 0

# PORT BUDGETS
# Outside delays in ps from the mean clock arrival, derived in the budgets note. Every minimum is 0.
set intake_input 400
set alloc_input 400
set alloc_output 400
set return_input 600
set ready_output 400
set status_output 600
set reset_input 800
set scan_input 800
set scan_output 700

source [file join [file dirname [info script]] sb_slice.common.sdc]
