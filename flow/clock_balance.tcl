source flow/common.tcl
load_stage_corners $::env(BALANCE_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Both corners read the router's extraction, since ASAP7's wire RC is the
# same at every corner.
set corners {SS FF}
proc read_parasitics {spef} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
read_parasitics $::env(BALANCE_SPEF)
set block [ord::get_db_block]
set clock [get_clocks $clock_port]
set window [expr {0.05 * [get_property $clock period]}]
set margin 3                               ;# ps kept inside each bound

# ARRIVALS AT BOTH CORNERS
# Each sink counts at the mean of its early and late arrival, as the own clock
# targets count it. A pin's arrival property takes the earliest and latest
# over both corners, so each corner's arrivals are read from the pin's paths,
# whose tags name their corner and clock ("0 SS ^min core_clk ^ ..."). The
# property is read first because the path iterator does not bring the
# arrivals up to date after a swap.
proc mid_arrivals {pin} {
  global corners clock_port
  get_property $pin arrival_max_rise
  set found [dict create]
  foreach vertex [sta::Pin_vertices $pin] {
    if {$vertex eq "NULL"} {
      continue
    }
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[lindex $tag 3] ne $clock_port} {
          continue
        }
        set key [lindex $tag 1],$side
        set arrival [expr {[$path arrival] * 1e12}]
        if {![dict exists $found $key]} {
          dict set found $key $arrival
        } else {
          dict set found $key [tcl::mathfunc::$side [dict get $found $key] $arrival]
        }
      }
      $paths finish
    }
  }
  set means {}
  foreach corner $corners {
    if {![dict exists $found $corner,min] || ![dict exists $found $corner,max]} {
      fail "no $clock_port arrival at $corner on [get_full_name $pin]"
    }
    lappend means [expr {([dict get $found $corner,min] + [dict get $found $corner,max]) / 2.0}]
  }
  return $means
}

proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# The earliest and latest mean arrival of the pins at each corner.
proc spreads {pins} {
  set columns {}
  foreach pin $pins {
    lappend columns [mid_arrivals $pin]
  }
  set result {}
  foreach index {0 1} {
    lappend result [spread [lmap arrivals $columns {lindex $arrivals $index}]]
  }
  return $result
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

# A second balance, on the repaired route's extraction, writes a report of its
# own.
set balance_pass [expr {[info exists ::env(BALANCE_PASS)] ? $::env(BALANCE_PASS) : ""}]
set report_name $reports/clock_balance$balance_pass.rpt
set report [open $report_name w]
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

# A hardened block's registers lie between its clock tree paths, which its
# view for each corner gives.
proc block_paths {master corner} {
  foreach lib [macro_views $corner] {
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
  fail "no clock tree paths for $master in its $corner view"
}
set block_trees [lmap corner $corners {block_paths [lindex $hard_blocks 0] $corner}]

# The top's registers and the blocks' registers at each corner, as
# {low high block_low block_high}, and the worst pair between them.
proc summary {title} {
  global registers slices block_trees corners report
  set result {}
  foreach corner $corners register_range [spreads $registers] pin_range [spreads $slices] tree $block_trees {
    lassign $register_range low high
    lassign $pin_range pin_low pin_high
    set block_low [expr {$pin_low + [lindex $tree 0]}]
    set block_high [expr {$pin_high + [lindex $tree 1]}]
    set worst [expr {max($high - $block_low, $block_high - $low)}]
    set line [format "%s at %s: registers %.1f to %.1f ps, block pins %.1f to %.1f ps, block registers %.1f to %.1f ps, worst pair %.1f ps" \
      $title $corner $low $high $pin_low $pin_high $block_low $block_high $worst]
    puts $line
    puts $report $line
    lappend result [list $low $high $block_low $block_high]
  }
  return $result
}
set before [summary "before"]

# BLOCK PINS
# The delay chains in front of the blocks were sized on the placement estimate
# and leave the pins up to 40 ps apart once routed (run top-11). A late pin's
# chain is made faster, one threshold step a cell, until the pin lies within
# the margin of the earliest pin, or of the pin that centres a block's
# registers on the top's own registers if that is later. The pins are judged
# at SS, and a faster cell is faster at FF too.
lassign [lindex $before 0] low high
lassign [lindex [spreads $slices] 0] pin_low pin_high
lassign [lindex $block_trees 0] block_min block_max
set centred [expr {($low + $high) / 2.0 - ($block_min + $block_max) / 2.0}]
set pin_target [expr {max($pin_low, $centred)}]
foreach pin $slices {
  set name [get_full_name $pin]
  set path [tree_path $pin 0]
  set changed 1
  while {$changed && [lindex [mid_arrivals $pin] 0] > $pin_target + $margin} {
    set changed 0
    foreach cell $path {
      set before_swap [lindex [mid_arrivals $pin] 0]
      set master [master_of $cell]
      set faster [vt_step $master 1]
      if {$faster eq ""} {
        continue
      }
      swap $cell $faster
      set after_swap [lindex [mid_arrivals $pin] 0]
      if {$after_swap < $pin_target} {
        swap $cell $master
        continue
      }
      puts $report [format "block pin %s: %s to %s, %.1f -> %.1f ps at SS" $name $cell $faster $before_swap $after_swap]
      set changed 1
      break
    }
  }
}

# TRUNK HALVES
# A block pin that its own chain can no longer bring in, because the chain is
# already at its fastest threshold, and a whole half of the spine that comes
# late, need the trunk. On top-31's route, route repair's hold buffers were
# routed beside the west half's trunk, whose nets then read up to twice their
# capacitance, and the west blocks' pins came 14.4 to 16.5 ps later at SS while
# the east ones came 3.5 to 4.5 ps later. The trunk cells above some but not
# all block pins are therefore stepped too, either way, one threshold step at
# a time, while the sum of the pins' spreads at SS and at FF narrows by at
# least 0.1 ps and the slew at the cell's loads stays within the limit. The
# top's registers below those cells move with them, and the window below
# places them afterwards.
proc pin_cost {} {
  global slices
  set cost 0
  foreach range [spreads $slices] {
    lassign $range low high
    set cost [expr {$cost + $high - $low}]
  }
  return $cost
}
proc load_slew {cell} {
  set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if {[llength $loads] == 0} {
    return 0
  }
  return [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
}
set on_paths [dict create]
foreach pin $slices {
  foreach cell [tree_path $pin] {
    dict incr on_paths $cell
  }
}
set trunk_cells {}
dict for {cell count} $on_paths {
  if {$count < [llength $slices]} {
    lappend trunk_cells $cell
  }
}
set trunk_cells [lsort $trunk_cells]
set trunk_slew_max 50                      ;# ps at SS, as for the registers below
set cost [pin_cost]
for {set pass 1} {$pass <= 6} {incr pass} {
  set moved 0
  foreach cell $trunk_cells {
    foreach direction {1 -1} {
      set master [master_of $cell]
      set twin [vt_step $master $direction]
      if {$twin eq ""} {
        continue
      }
      set slew_before [load_slew $cell]
      swap $cell $twin
      set new_cost [pin_cost]
      set slew [load_slew $cell]
      if {$new_cost > $cost - 0.1 || ($slew > $trunk_slew_max && $slew > $slew_before)} {
        swap $cell $master
        continue
      }
      puts $report [format "trunk pass %d, %d block pins below %s: %s to %s, pin spreads at SS and FF %.1f -> %.1f ps" \
        $pass [dict get $on_paths $cell] $cell $master $twin $cost $new_cost]
      set cost $new_cost
      incr moved
      break
    }
  }
  if {$moved == 0} {
    break
  }
}

set aligned [summary "block pins aligned"]

# TOP REGISTERS
# Every register of the top should lie within the window of every block
# register and of every other top register, at SS and at FF together. The
# window's early bound at each corner comes from the blocks' latest register
# and its late bound from their earliest. At FF the early bound keeps 0.9 ps
# more, since the ECO revision may move the blocks' latest register that much
# later at FF.
#
# The corners scale differently. A block's latest register keeps 0.62 of its
# SS arrival at FF, and a buffer added to the top's tree 0.52 (BUFx4, RVT) to
# 0.65 (BUFx4, SLVT) of its delay, but a threshold step changes only what the
# thresholds differ by, which shrinks more at FF. On top-24's route a BUFx12
# taken from LVT to RVT added 6.6 ps at SS and 1.9 ps at FF, and an SLVT
# BUFx4 put in front of a tap 19.7 ps and 12.8 ps. Balanced at SS alone with
# threshold steps, top-24 read 43.8 ps at SS and 54.6 ps at FF.
set eco_reserve 0.9                        ;# ps at FF
set aims [list [expr {$window - $margin}] [expr {$window - $eco_reserve}]]
set lower {}
set upper {}
foreach corner $corners range $aligned aim $aims {
  lassign $range low high block_low block_high
  set corner_upper [expr {$block_low + $aim}]
  set corner_lower [expr {$block_high - $aim}]
  if {$corner_lower > $corner_upper - 2 * $margin} {
    puts $report [format "no common window with the blocks at %s (%.1f above %.1f ps), skew alone is balanced" \
      $corner $corner_lower $corner_upper]
    set corner_upper [expr {min($high, $corner_upper)}]
    set corner_lower [expr {$corner_upper - $window + 2 * $margin}]
  }
  lappend lower $corner_lower
  lappend upper $corner_upper
  puts $report [format "top registers aimed at %.1f to %.1f ps at %s" $corner_lower $corner_upper $corner]
}

# The slack of a set of sinks is the least distance of any of them to a bound
# of the window, at either corner, and negative outside it. It is returned
# with the corner and the side that bind, the early side being the lower
# bound.
proc window_slack {sinks} {
  global lower upper corners
  set worst {}
  foreach corner $corners range [spreads $sinks] corner_lower $lower corner_upper $upper {
    lassign $range first last
    foreach side {early late} slack [list [expr {$first - $corner_lower}] [expr {$corner_upper - $last}]] {
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $corner $side]
      }
    }
  }
  return $worst
}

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

# A cell steps toward the side that binds its registers: slower when their
# earliest lies nearest its bound at either corner, faster when their latest
# does. The step stays only if it widens the slack of those registers by at
# least 0.1 ps, at both corners together, and their clock-pin slew stays low.
# A step that helps one corner at the cost of the other is thus weighed by
# what it does at each, which matters because a threshold step moves FF by
# only 0.16 to 0.33 of what it moves SS.
proc balance_passes {first_pass last_pass} {
  global cells below slew_max report
  for {set pass $first_pass} {$pass <= $last_pass} {incr pass} {
    set moved 0
    foreach cell $cells {
      set sinks [dict get $below $cell]
      lassign [window_slack $sinks] slack corner side
      set direction [expr {$side eq "early" ? -1 : 1}]
      set master [master_of $cell]
      set twin [vt_step $master $direction]
      if {$twin eq ""} {
        continue
      }
      set before_swap [spreads $sinks]
      swap $cell $twin
      set new_slack [lindex [window_slack $sinks] 0]
      set slew [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin slew_max}]]
      if {$new_slack < $slack + 0.1 || $slew > $slew_max} {
        swap $cell $master
        continue
      }
      lassign $before_swap old_ss old_ff
      lassign [spreads $sinks] new_ss new_ff
      puts $report [format "pass %d, %d registers below %s: %s to %s, %s %s bound, slack %.1f -> %.1f ps, SS %.1f..%.1f -> %.1f..%.1f, FF %.1f..%.1f -> %.1f..%.1f ps" \
        $pass [llength $sinks] $cell $master $twin $corner $side $slack $new_slack {*}$old_ss {*}$new_ss {*}$old_ff {*}$new_ff]
      incr moved
    }
    if {$moved == 0} {
      break
    }
  }
}

subtrees
balance_passes 1 3

# DELAY IN FRONT OF TAPS
# A tap whose registers still lie before the window at either corner once the
# passes are done, or within 5 ps of its early bound, gets a delay buffer at
# its input, and the passes run again with the buffer among the cells they may
# step. The 5 ps cover what route repair then moves one half of the spine
# against the other: on top-24's route the west half's registers and block
# pins came 5.4 to 6.7 ps later at SS, the east half's 1.4 to 2.8 ps.
#
# Threshold steps alone bring a tap into the SS window while it stays early
# at FF, so the buffer is SLVT, whose delay keeps more of itself at FF than
# the blocks' trees do (0.65 of its SS delay against 0.62). The passes then
# take back at SS what it adds there beyond the window with steps that cost
# FF little, such as a BUFx12 from LVT to SLVT (2.9 ps at SS for 0.5 ps at
# FF). An RVT BUFx4 keeps 0.52, and was the buffer that top-24's taps out of
# steps got.
#
# A clock gate counts as the tap of the registers behind it, and the buffer
# then stands at its clock input. The buffer is legalized next to the tap
# among locked cells, and the global router gives the changed nets new
# guides. In this session the trunk net keeps its extracted wire, with the
# tap's input node handed to the buffer (flow/spef_move_pin.py, whose output
# route repair reads too); in the database the net loses its wire, and route
# repair's detailed router routes it and the buffer's output on those guides.
#
# A step that brings a buffered tap back into the window at SS may take a
# cell that other taps share, and leave those early, so the taps are looked at
# again after the passes, in up to three rounds.
proc tap_of {pin} {
  foreach cell [tree_path $pin 0] {
    if {([string match clktap_* $cell] && ![string match clktap_*_gates $cell]) ||
        [string match ICG* [master_of $cell]]} {
      return $cell
    }
  }
  return ""
}
set delay_rounds 3
set delay_slack 5                          ;# ps
set tap_registers [dict create]
foreach pin $registers {
  set tap [tap_of $pin]
  if {$tap ne ""} {
    dict lappend tap_registers $tap $pin
  }
}
set delay_buffers {}
set buffered {}
set spef $::env(BALANCE_SPEF)
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $route_adjustments {
  if {[lsearch $layers $layer] <= [lsearch $layers $max_layer]} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set last_pass 3
for {set round 1} {$round <= $delay_rounds} {incr round} {
  set early_taps {}
  dict for {tap sinks} $tap_registers {
    if {$tap in $buffered} {
      continue
    }
    foreach range [spreads $sinks] corner_lower $lower {
      if {[lindex $range 0] < $corner_lower + $delay_slack} {
        lappend early_taps $tap
        break
      }
    }
  }
  if {[llength $early_taps] == 0} {
    break
  }

  # The global router records the new and changed nets while it runs in
  # incremental mode, and gives them guides at its end: route repair's
  # detailed router routes only nets that have guides.
  global_route -start_incremental
  set added {}
  set spef_moves {}
  set trunk_nets {}
  foreach tap [lsort $early_taps] {
    set input [clock_input [get_cells $tap]]
    set input_name [get_name $input]
    set net [get_nets -of_objects $input]
    # STA's names escape the brackets of generated instances; the database's
    # objects are taken through STA's.
    lassign [[sta::sta_to_db_inst [get_cells $tap]] getLocation] x y
    lappend trunk_nets [sta::sta_to_db_net $net]
    set stem clkbal_delay_[llength $delay_buffers]
    lassign [spreads [dict get $tap_registers $tap]] ss_range ff_range
    # insert_buffer appends a number to the names that it is given.
    set name [get_full_name [insert_buffer -buffer_cell $balance_delay_buffer -load_pins $input \
      -buffer_name $stem -net_name $stem -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
    if {[$block findInst $name] eq "NULL"} {
      fail "no delay buffer was put in front of $tap"
    }
    lappend delay_buffers $name
    lappend added $name
    lappend buffered $tap
    lappend spef_moves [get_full_name $net] $tap $input_name $name A
    puts $report [format "round %d: delay buffer %s (%s) in front of %s, whose registers read %.1f..%.1f ps at SS, %.1f..%.1f ps at FF" \
      $round $name $balance_delay_buffer $tap {*}$ss_range {*}$ff_range]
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
  global_route -end_incremental -allow_congestion
  foreach net $trunk_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  if {[catch {exec python3 flow/spef_move_pin.py $spef $::env(BALANCE_SPEF_OUT).new {*}$spef_moves} message]} {
    fail "spef_move_pin.py: $message"
  }
  file rename -force $::env(BALANCE_SPEF_OUT).new $::env(BALANCE_SPEF_OUT)
  set spef $::env(BALANCE_SPEF_OUT)
  read_parasitics $spef
  subtrees
  balance_passes [expr {$last_pass + 1}] [expr {$last_pass + 5}]
  incr last_pass 5
}
if {$spef eq $::env(BALANCE_SPEF)} {
  file copy -force $spef $::env(BALANCE_SPEF_OUT)
}
summary "after"
set slacks [window_slack $registers]
puts $report [format "least slack to the window %.1f ps, at %s on the %s side" {*}$slacks]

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
puts "$count clock cells swapped, [llength $delay_buffers] delay buffers added, see $report_name"
