source flow/common.tcl
load_stage $::env(BALANCE_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $::env(BALANCE_SPEF)
set block [ord::get_db_block]
set clock [get_clocks $clock_port]
set window [expr {0.05 * [get_property $clock period]}]
set margin 3                               ;# ps kept inside each bound

# Each sink counts at the mean of its early and late arrival, as the own clock
# targets count it.
proc mid_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc clock_input {cell} {
  set pins [get_pins -of_objects $cell -filter "direction == input"]
  foreach pin $pins {
    if {[get_name $pin] eq "CLK"} {
      return $pin
    }
  }
  return [lindex $pins 0]
}

# The cells between a sink and the clock port, nearest first, or only up to the
# trunk.
proc tree_path {pin {through_trunk 1}} {
  set path {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {!$through_trunk && [string match clktrunk_* [get_full_name $cell]]} {
      break
    }
    lappend path [get_full_name $cell]
    set pin [clock_input $cell]
  }
  return $path
}

# THRESHOLD STEPS
# A cell swapped for its twin of another threshold keeps its footprint, pins
# and wires, so the routed clock stays as it is and the extracted parasitics
# still hold. The steps run from the slow RVT to the fast SLVT.
set vt_order {R L SL}
proc vt_step {master direction} {
  global vt_order
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch $vt_order $vt] + $direction}]
  if {$index < 0 || $index >= [llength $vt_order]} {
    return ""
  }
  set twin $stem[lindex $vt_order $index]
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

set report [open $reports/clock_balance.rpt w]
set original [dict create]
proc swap {name master} {
  global original
  if {![dict exists $original $name]} {
    dict set original $name [master_of $name]
  }
  replace_cell [sta::find_instance $name] $master
}

proc master_of {name} {
  get_property [sta::find_instance $name] ref_name
}

proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# SINKS
set registers {}
set slices {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master ni $hard_blocks} {
    lappend registers $pin
  }
}
foreach master $hard_blocks {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    lappend slices [get_pins [get_full_name $cell]/$clock_port]
  }
}
if {[llength $registers] == 0 || [llength $slices] == 0} {
  fail "no registers or no hardened blocks on $clock_port"
}

# A hardened block's registers lie between its clock tree paths at this corner.
proc block_paths {master} {
  foreach lib [macro_views SS] {
    set text [read [open $lib]]
    if {[string first "cell (\"$master\")" $text] < 0 && [string first "cell(\"$master\")" $text] < 0} {
      continue
    }
    set found {}
    foreach side {min max} {
      set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $side]
      if {[regexp $pattern $text -> value]} {
        lappend found $value
      }
    }
    if {[llength $found] == 2} {
      return $found
    }
  }
  fail "no clock tree paths for $master in its slow view"
}
lassign [block_paths [lindex $hard_blocks 0]] block_min block_max

proc summary {title} {
  global registers slices block_min block_max report
  lassign [spread [lmap pin $registers {mid_arrival $pin}]] low high
  lassign [spread [lmap pin $slices {mid_arrival $pin}]] pin_low pin_high
  set line [format "%s: registers %.1f to %.1f ps, block pins %.1f to %.1f ps, block registers %.1f to %.1f ps" \
    $title $low $high $pin_low $pin_high [expr {$pin_low + $block_min}] [expr {$pin_high + $block_max}]]
  puts $line
  puts $report $line
  return [list $low $high $pin_low $pin_high]
}
lassign [summary "before"] low high pin_low pin_high

# BLOCK PINS
# The delay chains in front of the blocks were sized on the placement estimate
# and leave the pins up to 40 ps apart once routed (run top-11). A late pin's
# chain is made faster, one threshold step a cell, until the pin lies within
# the margin of the earliest pin, or of the pin that centres a block's
# registers on the top's own registers if that is later.
set centred [expr {($low + $high) / 2.0 - ($block_min + $block_max) / 2.0}]
set pin_target [expr {max($pin_low, $centred)}]
foreach pin $slices {
  set name [get_full_name $pin]
  set path [tree_path $pin 0]
  set changed 1
  while {$changed && [mid_arrival $pin] > $pin_target + $margin} {
    set changed 0
    foreach cell $path {
      set before [mid_arrival $pin]
      set master [master_of $cell]
      set faster [vt_step $master 1]
      if {$faster eq ""} {
        continue
      }
      swap $cell $faster
      set after [mid_arrival $pin]
      if {$after < $pin_target} {
        swap $cell $master
        continue
      }
      puts $report [format "block pin %s: %s to %s, %.1f -> %.1f ps" $name $cell $faster $before $after]
      set changed 1
      break
    }
  }
}
lassign [summary "block pins aligned"] low high pin_low pin_high

# TOP REGISTERS
# Every register of the top should lie within the window of every block
# register and of every other top register. Whole subtrees move first, nearest
# the root, and a cell moves only if none of its registers leaves the bounds
# and their clock-pin slew stays low. Cells that also clock a block stay.
set slice_low [expr {$pin_low + $block_min}]
set slice_high [expr {$pin_high + $block_max}]
set upper [expr {min($high, $slice_low + $window) - $margin}]
# The early side binds at FF, where the block's latest registers keep more
# of their slow-corner delay than the top's tree does: in run top-18 the
# latest block register read 558.3 ps at SS and 349.1 ps at FF (0.625 of it),
# and the top's registers 0.568 to 0.591 of their SS arrival. The earliest
# top register then had to lie 13.2 ps later at SS than the window from the
# block's latest register asks, so the early side keeps 15 ps. With 6 ps,
# top-17 read 56.5 ps at FF against 56, and with 9 ps top-18 read 56.3 ps,
# because the registers earliest at FF lay 2.7 ps above the earliest at SS.
#
# With the taps that had run out of steps given delay buffers (trial top-23
# on top-22's route), gen_slice[7].u_steer.issue_open[12]_reg became the
# earliest top register at FF, 296.1 ps against the latest slice register's
# 352.3 ps: 56.2 ps against 55.55. Its tap stood at 520.2 ps at SS, on the
# aim's early bound, which 15 ps had set. 18 ps gives the FF relation about
# 1.7 ps more at the FF to SS ratio of the top's tree (0.57).
set early_margin 18                        ;# ps
set lower [expr {max($slice_high - $window, $upper - $window) + $early_margin}]
if {$lower > $upper - 3 * $margin} {
  puts $report [format "no common window with the blocks (%.1f above %.1f ps), skew alone is balanced" $lower $upper]
  set lower [expr {$upper - $window + 3 * $margin}]
}
puts $report [format "top registers aimed at %.1f to %.1f ps" $lower $upper]

set slew_max 50                            ;# ps at SS, against the 60 ps clock-pin limit at TT
# The cells above each register, but for those that also clock a block, and
# the registers below each, larger subtrees first.
proc subtrees {} {
  global slices registers below cells
  set block_cells [dict create]
  foreach pin $slices {
    foreach cell [tree_path $pin] {
      dict set block_cells $cell 1
    }
  }
  set below [dict create]
  foreach pin $registers {
    foreach cell [tree_path $pin] {
      if {![dict exists $block_cells $cell]} {
        dict lappend below $cell $pin
      }
    }
  }
  set cells [lsort -command {apply {{a b} {
    global below
    expr {[llength [dict get $below $b]] - [llength [dict get $below $a]]}
  }}} [dict keys $below]]
}

proc balance_passes {first_pass last_pass} {
  global cells below lower upper slew_max report
  for {set pass $first_pass} {$pass <= $last_pass} {incr pass} {
    set moved 0
    foreach cell $cells {
      set sinks [dict get $below $cell]
      lassign [spread [lmap pin $sinks {mid_arrival $pin}]] first last
      if {$first < $lower} {
        set direction -1
      } elseif {$last > $upper} {
        set direction 1
      } else {
        continue
      }
      set master [master_of $cell]
      set twin [vt_step $master $direction]
      if {$twin eq ""} {
        continue
      }
      swap $cell $twin
      lassign [spread [lmap pin $sinks {mid_arrival $pin}]] new_first new_last
      set slew [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin slew_max}]]
      if {($direction < 0 && $new_last > $upper) || ($direction > 0 && $new_first < $lower) || $slew > $slew_max} {
        swap $cell $master
        continue
      }
      puts $report [format "pass %d, %d registers below %s: %s to %s, %.1f..%.1f -> %.1f..%.1f ps" \
        $pass [llength $sinks] $cell $master $twin $first $last $new_first $new_last]
      incr moved
    }
    if {$moved == 0} {
      break
    }
  }
}

subtrees
balance_passes 1 3

# DELAY IN FRONT OF TAPS OUT OF STEPS
# A threshold step adds about 7 ps to a clock buffer at most, so a tap whose
# registers lie far below the aim runs out of steps. In run top-22 the 19
# registers of clktap_c2_south_west_0, the return broadcast's
# slice_ret_valid_q among them, read 490.7 ps before the balance and 511.1 to
# 512.1 ps with all four cells above them at RVT, under the aim of 520.1 ps;
# at FF they then lay 56.4 ps before the latest slice register, against
# 55.55 ps. A tap whose registers stay below the aim after the passes gets
# the tree's delay buffer at its input, as the tree builder gives early taps
# on the placement estimate, and the passes run again with the buffer among
# the cells they may step. A clock gate counts as the tap of the registers
# behind it, and the buffer then stands at its clock input. The buffer is legalized next to the tap among
# locked cells, and the global router gives the changed nets new guides. In
# this session the trunk net keeps its extracted wire, with the tap's input
# node handed to the buffer (flow/spef_move_pin.py, whose output route repair
# reads too); in the database the net loses its wire, and route repair's
# detailed router routes it and the buffer's output on those guides.
proc tap_of {pin} {
  foreach cell [tree_path $pin 0] {
    if {([string match clktap_* $cell] && ![string match clktap_*_gates $cell]) ||
        [string match ICG* [master_of $cell]]} {
      return $cell
    }
  }
  return ""
}
set early_taps {}
foreach pin $registers {
  if {[mid_arrival $pin] < $lower} {
    set tap [tap_of $pin]
    if {$tap ne "" && $tap ni $early_taps} {
      lappend early_taps $tap
    }
  }
}
set delay_buffers {}
set spef_moves {}
set trunk_nets {}
# The global router records the new and changed nets while it runs in
# incremental mode, and gives them guides at its end: route repair's detailed
# router routes only nets that have guides.
if {[llength $early_taps] > 0} {
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  foreach {layer adjustment} $route_adjustments {
    if {[lsearch $layers $layer] <= [lsearch $layers $max_layer]} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  global_route -start_incremental
}
foreach tap [lsort $early_taps] {
  set input [clock_input [get_cells $tap]]
  set input_name [get_name $input]
  set net [get_nets -of_objects $input]
  # STA's names escape the brackets of generated instances; the database's
  # objects are taken through STA's.
  lassign [[sta::sta_to_db_inst [get_cells $tap]] getLocation] x y
  lappend trunk_nets [sta::sta_to_db_net $net]
  set stem clkbal_delay_[llength $delay_buffers]
  set arrivals {}
  foreach pin $registers {
    if {[tap_of $pin] eq $tap} {
      lappend arrivals [mid_arrival $pin]
    }
  }
  set before [spread $arrivals]
  # insert_buffer appends a number to the names that it is given.
  set name [get_full_name [insert_buffer -buffer_cell $block_delay_buffer -load_pins $input \
    -buffer_name $stem -net_name $stem -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
  if {[$block findInst $name] eq "NULL"} {
    fail "no delay buffer was put in front of $tap"
  }
  lappend delay_buffers $name
  lappend spef_moves [get_full_name $net] $tap $input_name $name A
  puts $report [format "delay buffer %s (%s) in front of %s, whose registers read %.1f..%.1f ps" \
    $name $block_delay_buffer $tap {*}$before]
}
if {[llength $delay_buffers] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $delay_buffers} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -allow_congestion
  foreach net $trunk_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
if {[llength $spef_moves] == 0} {
  file copy -force $::env(BALANCE_SPEF) $::env(BALANCE_SPEF_OUT)
} elseif {[catch {exec python3 flow/spef_move_pin.py $::env(BALANCE_SPEF) $::env(BALANCE_SPEF_OUT) {*}$spef_moves} message]} {
  fail "spef_move_pin.py: $message"
}
if {[llength $delay_buffers] > 0} {
  read_spef $::env(BALANCE_SPEF_OUT)
  subtrees
  balance_passes 4 8
}
summary "after"

# BALANCED DATABASE
# The repair on the routed database starts from this copy, and reads its SDC
# only then, because the budgets' mean arrival moves with the swaps. Read
# before the swaps, it left 9 input hold misses at FF in run top-12.
set count 0
dict for {name master} $original {
  if {[master_of $name] ne $master} {
    incr count
  }
}
puts $report "$count clock cells swapped, [llength $delay_buffers] delay buffers put in front of taps"
close $report
write_db $::env(BALANCE_DB_OUT)
puts "$count clock cells swapped, [llength $delay_buffers] delay buffers added, see $reports/clock_balance.rpt"
