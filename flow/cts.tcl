source flow/common.tcl
load_stage $build/3_place.odb
read_constraints $::env(SDC)
free_scan_enable
set_platform_rc
set_dont_use $place_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# FENCES
# Where fences only guided placement, they are dropped before the tree is
# built. Clock, port and hold buffers that fall inside them would otherwise
# overfill them at the top's dense port rows, which legalization cannot mend.
if {$drop_fences} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
      odb::dbRegion_destroy $region
    }
  }
}

# The platform's clock wire estimate is a mean over all layers. The tree is
# routed on M5 and above, so its wires are estimated as M5.
set_wire_rc -clock -layer M5

# CLOCK GATES OFF THE TREE
# The tree builder puts clock gates on a shallow tree of their own, about 240 ps
# ahead of the registers, which eats the enable's cycle and leaves the gated
# registers early. The gates are taken off the clock and their registers put
# on it instead, so that the tree's clusters and branches reach the gated
# registers too. A gate with more registers than a gate cell can drive stays
# on the clock and gets its own tree below it.
set block [ord::get_db_block]
set clock_net [$block findNet $clock_port]
set gates {}
set gated {}
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  if {[llength [$output getITerms]] > $clock_gate_max_loads + 1} {
    continue
  }
  lappend gates $iterm
  $iterm disconnect
  foreach load [$output getITerms] {
    set master [[$load getInst] getMaster]
    if {[$load getIoType] eq "INPUT" && [$master isSequential] && ![$master isBlock]} {
      lappend gated [list $load $gate $output]
      $load disconnect
      $load connect $clock_net
    }
  }
}

# SPINE TRUNK
# The top's registers lie in strips along the spine, a region twelve times as
# long as it is high. The tree builder's H-tree cuts it alternately across and
# along and stops at 15 clusters a branch, so in run top-9 it ended after two
# levels, and each branch point drove 13 leaf buffers up to 180 um apart
# through repair buffers. Here the top builds its own symmetric trunk along the
# spine: from the clock pin up the centre channel to the spine's centre, then
# to the halves, the columns and the strips, with a repeater every trunk step.
# Every strip sees the same buffers and lengths of wire. Each half strip gets
# tap buffers, one for every few dozen registers, and the tree builder grows
# only the trees below the taps. The slices hang on their column's node.
set trunk_nets {}
if {[info exists spine_trunk_buffer]} {
  set dbu [$block getDbUnitsPerMicron]
  set trunk_master [[ord::get_db] findMaster $spine_trunk_buffer]
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

  # Columns and spine from the slices
  set columns {}
  set south_top 0
  set north_bottom [expr {[$die yMax] / double($dbu)}]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {[lsearch -real $columns $x] < 0} {
        lappend columns $x
      }
      if {[$box yMax] / double($dbu) < $middle} {
        set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
      } else {
        set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
      }
      lappend slices $inst
    }
  }
  set columns [lsort -real $columns]
  set column_pitch [expr {([lindex $columns end] - [lindex $columns 0]) / ([llength $columns] - 1)}]
  set spine [expr {($south_top + $north_bottom) / 2.0}]
  if {[llength $columns] != 4} {
    fail "the spine trunk expects four slice columns, found [llength $columns]"
  }

  # Tap of each clock load: column, side of the spine and half of the strip
  set clock_net [$block findNet $clock_port]
  set tap_loads [dict create]
  set column_loads {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set column 0
    foreach centre $columns {
      if {abs($x - $centre) < abs($x - [lindex $columns $column])} {
        set column [lsearch -real $columns $centre]
      }
    }
    # A clock gate with a tree of its own below it hangs on a tap of its own on
    # its half's node, three trunk buffers ahead of the other taps, to make up
    # for the gate and its tree.
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend column_loads [list $iterm $column]
      continue
    }
    set side [expr {$y > $spine ? "north" : "south"}]
    set half [expr {$x < [lindex $columns $column] ? "west" : "east"}]
    dict lappend tap_loads [list $column $side $half] [list $iterm $y]
  }

  # A net must not share its buffer's name: a SPEF reader then takes the
  # buffer's input pin for a node of the net, and the pin goes unannotated
  # (run top-11, 68 trunk nets).
  proc trunk_buffer {name x y input} {
    global block trunk_master dbu
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_output]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
  }

  # A run of wire from one node to the next, with a repeater every trunk step.
  proc trunk_run {name x0 y0 x1 y1 input} {
    global spine_trunk_step
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {max(1, int(ceil($length / $spine_trunk_step - 1e-6)))}]
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
      set y [expr {$y0 + ($y1 - $y0) * $stage / double($stages)}]
      set net [trunk_buffer ${name}_$stage $x $y $net]
    }
    return $net
  }

  # The clock pin's net keeps only the pin.
  foreach iterm [$clock_net getITerms] {
    $iterm disconnect
  }
  set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set root [trunk_run clktrunk_root $pin_x 0 $pin_x $spine $clock_net]
  set node [dict create]
  foreach half {0 1} {
    set half_x [expr {([lindex $columns [expr {2 * $half}]] + [lindex $columns [expr {2 * $half + 1}]]) / 2.0}]
    set half_net [trunk_run clktrunk_h$half $pin_x $spine $half_x $spine $root]
    dict set node h$half $half_net
    foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
      set column_x [lindex $columns $column]
      dict set node $column [trunk_run clktrunk_c$column $half_x $spine $column_x $spine $half_net]
    }
  }

  foreach key [lsort [dict keys $tap_loads]] {
    lassign $key column side half
    set loads [dict get $tap_loads $key]
    set column_x [lindex $columns $column]
    set tap_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    set strip_name clktrunk_c${column}_$side
    if {[$block findInst ${strip_name}_1] eq "NULL"} {
      set strip [trunk_run $strip_name $column_x $spine $column_x $tap_y [dict get $node $column]]
      dict set node $column$side $strip
    }
    # A half strip with more registers than a tap's tree takes in two levels is
    # cut in two along its longer side until every part fits, so that the trees
    # below the taps are about equally deep.
    set parts [list [lmap load $loads {lindex $load 0}]]
    set done {}
    while {[llength $parts] > 0} {
      set parts [lassign $parts part]
      if {[llength $part] <= $spine_tap_loads} {
        lappend done $part
        continue
      }
      set points [lmap iterm $part {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]
      set xs [lmap point $points {lindex $point 1}]
      set ys [lmap point $points {lindex $point 2}]
      set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                       ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
      set points [lsort -integer -index $index $points]
      set cut [expr {[llength $points] / 2}]
      lappend parts [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 0}] \
        [lmap point [lrange $points $cut end] {lindex $point 0}]
    }
    set tap_x [expr {$column_x + ($half eq "west" ? -1 : 1) * $column_pitch / 4.0}]
    set index 0
    foreach part $done {
      set name clktap_c${column}_${side}_$half
      if {[llength $done] > 1} {
        set xy [lmap iterm $part {lrange [$iterm getAvgXY] 1 2}]
        set tap_x [expr {[tcl::mathop::+ {*}[lmap p $xy {lindex $p 0}]] / [llength $xy] / double($dbu)}]
        set tap_y [expr {[tcl::mathop::+ {*}[lmap p $xy {lindex $p 1}]] / [llength $xy] / double($dbu)}]
        append name _$index
      }
      set tap [trunk_buffer $name $tap_x $tap_y [dict get $node $column$side]]
      foreach iterm $part {
        $iterm connect $tap
      }
      lappend trunk_nets [$tap getName]
      incr index
    }
  }

  foreach column [lsort -unique [lmap load $column_loads {lindex $load 1}]] {
    set column_gates [lmap load $column_loads {expr {[lindex $load 1] == $column ? [lindex $load 0] : [continue]}}]
    set xy [lmap iterm $column_gates {lrange [$iterm getAvgXY] 1 2}]
    set gate_x [expr {[tcl::mathop::+ {*}[lmap p $xy {lindex $p 0}]] / [llength $xy] / double($dbu)}]
    set gate_y [expr {[tcl::mathop::+ {*}[lmap p $xy {lindex $p 1}]] / [llength $xy] / double($dbu)}]
    set tap [trunk_buffer clktap_c${column}_gates $gate_x $gate_y [dict get $node h[expr {$column / 2}]]]
    foreach iterm $column_gates {
      $iterm connect $tap
    }
  }

  foreach inst $slices {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    [$inst findITerm $clock_port] connect [dict get $node [lsearch -real $columns $x]]
  }

  # Gated clocks below the taps get their own trees only when listed.
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
      set gated_net [[$inst findITerm GCLK] getNet]
      if {$gated_net ne "NULL" && [llength [$gated_net getITerms]] > $clock_gate_max_loads + 1} {
        lappend trunk_nets [$gated_net getName]
      }
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name ne $clock_port} {
      lappend trunk_nets [[[$block findBTerm $name] getNet] getName]
    }
  }
  puts "spine trunk: [llength $columns] columns, [dict size $tap_loads] taps, [llength $trunk_nets] nets for the tree builder"
}

# REGISTER TREE
set tree_options {}
if {[info exists clock_buffer_distance]} {
  lappend tree_options -distance_between_buffers $clock_buffer_distance \
    -branching_point_buffers_distance $clock_branch_buffer_distance
}
if {[llength $trunk_nets] > 0} {
  lappend tree_options -clk_nets [join $trunk_nets " "]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets {*}$tree_options

proc tree_instances {net} {
  set found [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm getIoType] ne "INPUT" || [$master isBlock] || [dict exists $found [$inst getName]] ||
          ([$master isSequential] && ![string match ICG* [$master getName]])} {
        continue
      }
      dict set found [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# TAP BALANCE
# The trees below the taps differ in depth with the number of registers that
# each half strip holds, the west end's most of all. Each tap whose registers
# see the edge early gets delay buffers at its input, one a pass, until their
# mean lies within half a step of the latest tap's mean before the first pass.
# A buffer at a tap's input costs more than its own delay, so measured
# against a latest tap that moves, the passes chased each other (run top-10,
# 449 buffers and 330 ps). A few buffers at the taps do what the leaf balance
# would do with many at the leaves.
if {[info exists spine_trunk_buffer]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  proc tap_sinks {tap} {
    set sinks {}
    set output [$tap findITerm Y]
    if {$output eq "NULL"} {
      set output [$tap findITerm GCLK]
    }
    set nets [list [$output getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        } elseif {![$master isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    return $sinks
  }
  # A clock gate with its own tree counts as a tap of its own, since the trees
  # of the gates differ with their registers (34 or 135 on the top).
  set taps {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clktap_*_gates [$inst getName]]} {
      continue
    } elseif {[string match clktap_* [$inst getName]]} {
      set sinks [tap_sinks $inst]
      set input A
    } elseif {[string match ICG* $master] && [lsearch -exact $trunk_nets [[[$inst findITerm GCLK] getNet] getName]] >= 0} {
      set sinks [tap_sinks $inst]
      set input CLK
    } else {
      continue
    }
    if {[llength $sinks] > 0} {
      lappend taps [list $inst $sinks $input]
    }
  }
  set added 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set means [lmap tap $taps {mean_arrival [lindex $tap 1]}]
    if {$pass == 0} {
      set latest [tcl::mathfunc::max {*}$means]
      set tap_spread [expr {$latest - [tcl::mathfunc::min {*}$means]}]
      set stream [open $reports/cts_taps.rpt w]
      foreach tap $taps mean $means {
        lassign [[lindex $tap 0] getLocation] x y
        puts $stream [format "%-32s %8.1f %8.1f %4d %7.1f %7.1f" [[lindex $tap 0] getName] [ord::dbu_to_microns $x] \
          [ord::dbu_to_microns $y] [llength [lindex $tap 1]] [get_property [get_pins [[lindex $tap 0] getName]/[lindex $tap 2]] arrival_max_rise] $mean]
      }
      close $stream
    }
    set early 0
    foreach tap $taps mean $means {
      if {$mean < $latest - $block_delay_step / 2.0} {
        set inst [lindex $tap 0]
        lassign [$inst getLocation] x y
        set name tap_delay_$added
        insert_buffer -buffer_cell $block_delay_buffer -load_pins [get_pins [$inst getName]/[lindex $tap 2]] -buffer_name $name \
          -net_name $name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr added
        incr early
      }
    }
    if {$early == 0} {
      break
    }
    estimate_parasitics -placement
  }
  set means [lmap tap $taps {mean_arrival [lindex $tap 1]}]
  puts [format "tap balance: %d buffers in %d passes, %d taps spread %.1f ps, now %.1f ps" $added $pass \
    [llength $taps] $tap_spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
}

# REGISTERS BACK BEHIND THEIR GATES
# A leaf buffer left with no registers is removed, with its dummy loads.
set emptied [dict create]
foreach entry $gated {
  lassign $entry load gate output
  set driver [[$load getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    fail "[[$load getInst] getName] has no leaf buffer"
  }
  dict set emptied [[$driver getInst] getName] [$driver getInst]
  $load disconnect
  $load connect $output
}
set removed 0
dict for {name leaf} $emptied {
  set net [[$leaf findITerm Y] getNet]
  set dummies {}
  set live 0
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} {
      continue
    }
    if {[string match clkload* [[$load getInst] getName]]} {
      lappend dummies [$load getInst]
    } else {
      set live 1
    }
  }
  if {!$live} {
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
    }
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
    incr removed
  }
}

# GATES ON THE LEAVES
# Each gate is hung one level above the leaf buffer nearest to it, beside it.
# Hung so on a tree built for the free registers alone, up to 27 gates shared
# one branch, 20 um from the record registers, and the gated registers and
# macros saw the edge last (67.6 ps of skew at SS in run slice-8). Hung above
# the leaf buffer that had driven most of its registers, the gates crowded
# their branches again (48 ps at SS on placement, 63 ps on global route).
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set parent [[$inst findITerm A] getNet]
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT" && [[[$load getInst] getMaster] isSequential]} {
        lappend leaves [list $inst $parent]
        break
      }
    }
  }
}
if {[llength $leaves] == 0} {
  fail "the clock tree has no leaf buffers"
}
foreach iterm $gates {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $leaf 1]
      set best_distance $distance
    }
  }
  $iterm connect $best
}
puts "[llength $gates] clock gates hung above [llength $leaves] leaf buffers, $removed leaf buffers removed"

# A gate drives its registers, or a macro's 25 fF clock pin, without
# buffers, so it takes a stronger cell.
foreach iterm $gates {
  set gate [$iterm getInst]
  set master $clock_gate_registers
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set master $clock_gate_macro
    }
  }
  $gate swapMaster [[ord::get_db] findMaster $master]
}
set_propagated_clock [all_clocks]

# LEAF BALANCE
# Where the tree builder leaves its leaf buffers far apart in time, each leaf
# buffer and each gate hung on the tree whose registers see the edge early is
# delayed by buffers at its input, one a pass, until its registers' mean
# arrival lies within half a step of the latest one's. A register that shares
# its driver with a hardened block is delayed at its own clock pin, since the
# block is balanced below.

if {[info exists leaf_balance_buffer]} {
  estimate_parasitics -placement
  set groups {}
  foreach inst [tree_instances [$block findNet $clock_port]] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lassign {CLK GCLK} input output
    } elseif {[string match clkbuf_* $name] || [string match clkload* $name]} {
      lassign {A Y} input output
    } else {
      continue
    }
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    set drives_block 0
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$master isBlock]} {
        set drives_block 1
      } elseif {[$load getIoType] eq "INPUT" && [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend sinks [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    if {$drives_block} {
      foreach sink $sinks {
        lappend groups [list $inst $sink [list $sink]]
      }
    } elseif {[llength $sinks] > 0} {
      lappend groups [list $inst [get_pins $name/$input] $sinks]
    }
  }
  set arrivals [lmap group $groups {mean_arrival [lindex $group 2]}]
  set stream [open $reports/cts_leaf_groups.rpt w]
  foreach group $groups arrival $arrivals {
    lassign [[lindex $group 0] getLocation] x y
    puts $stream [format "%-60s %8.1f %8.1f %4d %7.1f" [[lindex $group 0] getName] [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y] [llength [lindex $group 2]] $arrival]
  }
  close $stream
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set added 0
  for {set pass 0} {$pass < 40} {incr pass} {
    set early {}
    foreach group $groups {
      if {[mean_arrival [lindex $group 2]] < $latest - $leaf_balance_step / 2.0} {
        lappend early $group
      }
    }
    if {[llength $early] == 0} {
      break
    }
    foreach group $early {
      lassign $group inst pin
      lassign [$inst getLocation] x y
      set name leaf_delay_$added
      insert_buffer -buffer_cell $leaf_balance_buffer -load_pins $pin -buffer_name $name -net_name $name \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr added
    }
    estimate_parasitics -placement
  }
  set arrivals [lmap group $groups {mean_arrival [lindex $group 2]}]
  puts [format "leaf balance: %d buffers in %d passes, %d groups from %.1f to %.1f ps, now %.1f to %.1f ps" \
    $added $pass [llength $groups] $earliest $latest [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# BLOCK BALANCE
# A hardened block's registers see the edge its own insertion delay after its
# clock pin. The tree builder puts the blocks on a shallow tree of their own,
# so each block's pin is delayed by a chain of buffers until the mean of the
# block's clock tree paths, from its slow view, lands on the median of this
# level's own registers.
if {[llength $hard_blocks] > 0} {
  estimate_parasitics -placement
  set arrivals {}
  set unclocked {}
  foreach pin [get_pins -hierarchical */CLK] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    set arrival [get_property $pin arrival_max_rise]
    if {[string match *DFF* $ref] || [string match SDF* $ref]} {
      if {abs($arrival) < 1e6} {
        lappend arrivals $arrival
      } else {
        lappend unclocked [get_full_name $pin]
      }
    }
  }
  if {[llength $unclocked] > 0} {
    puts "[llength $unclocked] register clock pins see no clock edge, first [lrange $unclocked 0 3]"
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set text [read [open [lindex [macro_views SS] 0]]]
  set paths [regexp -all -inline {_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text]
  if {[llength $paths] != 4} {
    fail "no clock tree paths in the block's slow view"
  }
  set insertion [expr {([lindex $paths 1] + [lindex $paths 3]) / 2.0}]

  # With the spine trunk the slices hang on the column nodes, ahead of the
  # strips. Where the top's registers still see the edge before the slices'
  # registers, every strip gets the same delay buffers at its start.
  if {[info exists spine_trunk_buffer]} {
    set strip_pins [lmap inst [get_cells clktrunk_c*_*_1] {get_pins [get_name $inst]/A}]
    set slice_pins [lmap inst [get_cells -filter "ref_name == $macro_master"] {get_pins [get_name $inst]/$clock_port}]
    set added 0
    while {$added < 12} {
      set slice_mean [expr {[mean_arrival $slice_pins] + $insertion}]
      if {$median >= $slice_mean - $block_delay_step / 2.0} {
        break
      }
      foreach pin $strip_pins {
        set inst [get_cells -of_objects $pin]
        lassign [[$block findInst [get_name $inst]] getLocation] x y
        set name strip_delay_[regsub -all {[^0-9a-z_]} [get_name $inst] {}]_$added
        insert_buffer -buffer_cell $block_delay_buffer -load_pins $pin -buffer_name $name -net_name $name \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
      estimate_parasitics -placement
      set arrivals {}
      foreach pin [get_pins -hierarchical */CLK] {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        set arrival [get_property $pin arrival_max_rise]
        if {([string match *DFF* $ref] || [string match SDF* $ref]) && abs($arrival) < 1e6} {
          lappend arrivals $arrival
        }
      }
      set arrivals [lsort -real $arrivals]
      set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
      incr added
    }
    puts [format "strip delay: %d buffers a strip, registers at %.1f ps against the slices' registers near %.1f ps" \
      $added $median [expr {[mean_arrival $slice_pins] + $insertion}]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/$clock_port]
    lassign [[$inst findITerm $clock_port] getAvgXY] found x y
    set added 0
    while {[get_property $pin arrival_max_rise] + $insertion < $median - $block_delay_step / 2.0 && $added < 12} {
      set name clock_delay_[regsub -all {[^0-9]} [$inst getName] {}]_$added
      insert_buffer -buffer_cell $block_delay_buffer -load_pins $pin -buffer_name $name -net_name $name \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      estimate_parasitics -placement
      incr added
    }
    puts [format "%s: clock pin at %.1f ps after %d delay buffers, registers near %.1f ps against %.1f ps" \
      [$inst getName] [get_property $pin arrival_max_rise] $added \
      [expr {[get_property $pin arrival_max_rise] + $insertion}] $median]
  }
}

# LEGALIZATION
legalize
check_macros

# REPORTS
# Slack is reported after the repair, once the SDC is read with the tree built.
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt

save_stage 4_1_cts
