source flow/common.tcl
load_stage $build/5_1_grt.odb
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  fail "$violations routing violations remain, see $reports/route_drc.rpt"
}
if {![design_is_routed]} {
  fail "some nets are not routed"
}

save_stage 5_route
