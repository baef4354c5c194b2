source flow/common.tcl
# HOLD ECO ON THE REPAIRED ROUTE
# The top's last stage before fill. It reads the routed database that route
# repair left, with that database's own extraction at SS and FF, finds every
# endpoint whose hold slack lies under the margin at either corner, and puts a
# hold delay cell in front of each, as insert_buffer does, next to the
# endpoint. Only the new cells move, and only the changed nets are routed
# again.
#
# Route repair's hold repair can leave such an endpoint while it reports it
# mended: in run top-32 a buffer tried on the net of input alloc_warp[8] was
# taken out again, the net lost its wire and was timed on the wire load
# model, and sign-off then read -1.5 ps of hold at SS on
# gen_slice[2].u_steer.slice_alloc_warp[2]_reg once the net was routed and
# extracted. A third pass of the same repair did the same again.
load_stage_corners $::env(HOLD_ECO_SOURCE)
set ::clock_tree_built 1
foreach corner {SS FF} {
  read_spef -corner $corner $::env(HOLD_ECO_SPEF)
}
# The SDC is read after the parasitics, as route repair reads it on the top,
# so that the budgets' reference register is the one that sign-off finds.
read_constraints $::env(SDC)
set_platform_rc
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $route_adjustments {
  if {[lsearch $layers $layer] <= [lsearch $layers $max_layer]} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set block [ord::get_db_block]

set hold_margin 5                          ;# ps, as route repair's
set hold_eco_cell HB1xp67_ASAP7_75t_R
set setup_floor 50                         ;# ps at SS that a mended path keeps
if {[get_lib_cells -quiet */$hold_eco_cell] eq ""} {
  fail "no Liberty cell $hold_eco_cell"
}

set stream [open $reports/route_wns.rpt a]
proc report_slack {title} {
  global stream
  puts $stream $title
  foreach corner {SS FF} {
    puts $stream [format "%s setup WNS %.1f TNS %.1f hold WNS %.1f ps" $corner [worst_slack -max -corner $corner] \
      [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}
report_slack "hold ECO, on the repaired route's extraction, before the ECO"

# ENDPOINTS UNDER THE MARGIN
# Each corner's worst path to each endpoint, at most 200 an endpoint list.
set endpoints [dict create]
foreach corner {SS FF} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                  -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $endpoints $pin] || $slack < [lindex [dict get $endpoints $pin] 0]} {
      dict set endpoints $pin [list $slack $corner [get_full_name [get_property $path startpoint]]]
    }
  }
}
if {[dict size $endpoints] > 20} {
  fail "[dict size $endpoints] endpoints under the hold margin: that is route repair's work, not an ECO's"
}

set listing [open $reports/route_repair_nets.rpt a]
puts $listing "hold ECO"
set added {}
set touched {}
if {[dict size $endpoints] > 0} {
  global_route -start_incremental
  dict for {name found} $endpoints {
    lassign $found slack corner start
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
      fail "hold endpoint $name is not an input pin"
    }
    set setup [get_property $pin slack_max]
    if {$setup < $setup_floor} {
      fail [format "hold endpoint %s has only %.1f ps of setup at SS for a delay cell" $name $setup]
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
    if {$iterm eq "NULL"} {
      fail "no database pin for $name"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      fail "no location for $name"
    }
    set stem hold_eco_[llength $added]
    set cell [get_full_name [insert_buffer -buffer_cell $hold_eco_cell -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $stem -net_name ${stem}_net]]
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      fail "no hold cell was put in front of $name"
    }
    lappend added $cell
    puts [format "hold ECO: %s (%s) in front of %s, from %s, %.1f ps at %s" $cell $hold_eco_cell $name $start $slack $corner]
    puts $listing [format "%s: new cell %s, hold %.1f ps at %s from %s" $net_name $cell $slack $corner $start]
    foreach it [$inst getITerms] {
      set n [$it getNet]
      if {$n ne "NULL" && [$n getSigType] ni {POWER GROUND}} {
        lappend touched $n
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
}
close $listing
puts $stream "hold ECO: [llength $added] hold cells, [llength [lsort -unique $touched]] nets routed again, timing with their new wires is read from the final extraction"
close $stream
unset stream
if {[llength $added] > 0} {
  source flow/route_touched.tcl
  route_touched
}
save_stage 5_3_route_repair
puts "hold ECO: [llength $added] hold cells added"
