source flow/common.tcl
load_stage_corners $build/4_1_cts.odb

# The port delays count from the mean arrival of the built tree, so the SDC
# is read with the clock propagated.
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable

# With the tree built, the free scan enable counts from the mean clock arrival
# like every other input. Counted from the clock's source it would ask for
# hold buffers worth the whole insertion delay on every scan enable pin.
set_input_delay {*}[at_mean_arrival $clock_port] 0 [get_ports $scan_enable]
reserve_setup
set_platform_rc
set_wire_rc -clock -layer M5
set_dont_use $place_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
check_constraints $reports/cts_check_setup.rpt

# REPAIR
# Setup is repaired at SS and hold at FF. The hold margin covers the few
# picoseconds that the flat timing of the whole hierarchy loses inside a block.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$repair_hold} {
  if {[llength $hold_cells] > 0} {
    unset_dont_use $hold_cells
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
  set_dont_use $place_dont_use
}

# LEGALIZATION
legalize
check_macros

# REPORTS
estimate_parasitics -placement
set stream [open $reports/cts_repair_wns.rpt w]
foreach corner {SS FF} {
  puts $stream [format "%s setup WNS %.1f TNS %.1f hold WNS %.1f ps" $corner [worst_slack -max -corner $corner] \
    [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $stream
report_checks -path_delay max -corner SS -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_repair_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_repair_hold_paths.rpt
report_clock_skew > $reports/cts_repair_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_repair_drv.rpt

# SPARE FLOPS
# The fabric's flops stay free until the tree and its repair are built, since
# the tree builder stops on a dont_touch sink (ODB-0370).
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_g* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr fixed
  }
}
puts "$fixed spare flops fixed"

save_stage 4_cts
