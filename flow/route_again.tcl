source flow/common.tcl
source flow/route_touched.tcl
read_db $build/5_3_route_again.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

route_touched
set stream [open $reports/route_wns.rpt a]
puts $stream "routed again in a new session after a pin without access point"
close $stream
save_stage 5_3_route_repair
