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

# REGISTER TREE
set tree_options {}
if {[info exists clock_buffer_distance]} {
  lappend tree_options -distance_between_buffers $clock_buffer_distance \
    -branching_point_buffers_distance $clock_branch_buffer_distance
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets {*}$tree_options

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
  foreach pin [get_pins -hierarchical */CLK] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *DFF* $ref] || [string match SDF* $ref]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set text [read [open [lindex [macro_views SS] 0]]]
  set paths [regexp -all -inline {_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text]
  if {[llength $paths] != 4} {
    fail "no clock tree paths in the block's slow view"
  }
  set insertion [expr {([lindex $paths 1] + [lindex $paths 3]) / 2.0}]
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
