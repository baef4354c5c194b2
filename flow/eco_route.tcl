source flow/common.tcl

# In Python mode OpenROAD applies -threads to the Python side only, and the
# Tcl commands of the session run on one thread unless it is set here.
proc eco_open {odb} {
  global clock_port min_layer max_layer clock_min_layer route_adjustments layers
  set_thread_count $::env(THREADS)
  load_stage_corners $odb
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  set_platform_rc
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  foreach {layer adjustment} $route_adjustments {
    if {[lsearch $layers $layer] <= [lsearch $layers $max_layer]} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  global_route -start_incremental
}

# The router's own wires fill the global grid, so the few nets routed again
# may show congestion there. The detailed router's count is the check. The
# supplies of the repair buffers are joined by the finish, as in the base.
proc eco_route {} {
  global reports
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    fail "$violations routing violations remain after the ECO, see $reports/eco_drc.rpt"
  }
  if {![design_is_routed]} {
    fail "some nets are not routed after the ECO"
  }
  save_stage 5_4_eco
}
