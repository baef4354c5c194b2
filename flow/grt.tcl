source flow/common.tcl
load_stage_corners $build/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
reserve_setup
free_scan_enable

# With the tree built, the free scan enable counts from the mean clock arrival
# like every other input. Counted from the clock's source it would ask for
# hold buffers worth the whole insertion delay on every scan enable pin.
set_input_delay {*}[at_mean_arrival $clock_port] 0 [get_ports $scan_enable]
set_platform_rc
set_dont_use $place_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $route_adjustments {
  if {[lsearch $layers $layer] <= [lsearch $layers $max_layer]} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# GLOBAL ROUTE
# Overflow stops the stage, because detailed routing would not converge.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
set stream [open $reports/grt_before_repair_wns.rpt w]
puts $stream [format "setup WNS %.1f TNS %.1f at SS, hold WNS %.1f ps at FF" [worst_slack -max -corner SS] \
  [total_negative_slack -max -corner SS] [worst_slack -min -corner FF]]
close $stream

# REPAIR
# The repairs route the nets they change themselves, and only legalization
# runs inside an incremental global route. Repairs inside one left the
# router's edge usage corrupt at 1 GHz (GRT-0228 at the top, overflow at the
# slice's end of the session), as the router's journal was rolled back.
set freed [free_spare_flops]
repair_design
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
if {$repair_hold} {
  if {[llength $hold_cells] > 0} {
    unset_dont_use $hold_cells
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
  set_dont_use $place_dont_use
}
# The timing repairs leave slew misses of their own: at the top, buffers that
# they removed from the scan-enable nets left 66 pins over the limit here, up
# to 374 ps against 320 (run top-17). A second pass of the design rules
# mends them on the same estimate.
repair_design
fix_spare_flops $freed
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt

# ASAP7 states no antenna rules, so no antenna repair is run.

# REPORTS
estimate_parasitics -global_routing
set stream [open $reports/grt_wns.rpt w]
foreach corner {SS FF} {
  puts $stream [format "%s setup WNS %.1f TNS %.1f hold WNS %.1f ps" $corner [worst_slack -max -corner $corner] \
    [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $stream
report_checks -path_delay max -corner SS -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/grt_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/grt_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_drv.rpt

save_stage 5_1_grt
