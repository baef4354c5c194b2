source flow/common.tcl
load_stage_corners $build/5_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_platform_rc
set_dont_use $place_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $route_adjustments {
  if {[lsearch $layers $layer] <= [lsearch $layers $max_layer]} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# PARASITICS
# The router's own wires, extracted in a session of their own.
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_route.spef
}
set stream [open $reports/route_wns.rpt w]
puts $stream "before repair"
foreach corner {SS FF} {
  puts $stream [format "%s setup WNS %.1f TNS %.1f hold WNS %.1f ps" $corner [worst_slack -max -corner $corner] \
    [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# A level with hardened blocks goes to the finish unrepaired. On the top (run
# top-9) the repair touched 19 nets, but the detailed router then reported
# 1,249 M1 and 446 M2 spacing markers, which two passes hardly reduced,
# although the routed database had none. Its last misses stand in the
# pending list instead.
if {[llength $hard_blocks] > 0} {
  puts $stream "no repair at this level, the routed database goes to the finish as it is"
  close $stream
  save_stage 5_3_route_repair
  exit
}

# ECO REPAIR
# Slew, capacitance and fanout first, then setup and hold. Cells that the
# repair adds, resizes or moves take their nets with them: those nets lose
# their wires and are routed again, and nothing else is touched.
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# The hold margin covers what the block loses in the flat timing of the
# whole hierarchy.
set setup_margin 5                         ;# ps
set hold_margin 5                          ;# ps
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$repair_hold} {
  if {[llength $hold_cells] > 0} {
    unset_dont_use $hold_cells
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
  set_dont_use $place_dont_use
}
legalize

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[dict size $touched] nets routed again"

# The router's own wires fill the global grid, so the few nets routed again may
# show congestion there. The detailed router's count below is the check.
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/route_repair_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  fail "$violations routing violations remain after the repair, see $reports/route_repair_drc.rpt"
}
puts $stream "[dict size $touched] nets routed again, timing after the repair is read from the final extraction"
close $stream

save_stage 5_3_route_repair
