source flow/common.tcl
if {[info exists ::env(SLICE_VIEWS)] && $::env(SLICE_VIEWS) ne ""} {
  set slice_views $::env(SLICE_VIEWS)
}
set corner $::env(TARGET_CORNER)
set database $::env(TARGET_DATABASE)
set result $::env(TARGET_RESULT)
set tag [dict get {sb_slice slice gyrfalcon_sb top} $top]
set suffix [string tolower $corner]

# LIMITS
# Every sink within 5% of the period of every other keeps each port register
# inside sign-off's window around the mean (5% on ASAP7). At the top the same
# 56 ps bounds a top register against a slice register, which the budgets
# note carries and neither level's timing sees.
set skew_fraction 0.05
# A leaf of a built tree drives one cluster of sinks, so a clock net with more
# is a part of the tree that was never built.
set leaf_sinks_max 64

set rows {}
proc row {name figure limit passed} {
  global rows
  lappend rows [join [list $name $figure $limit [expr {$passed ? "PASS" : "FAIL"}]] \t]
}

proc write_rows {} {
  global rows result
  set stream [open $result.new w]
  puts $stream [join $rows \n]
  close $stream
  file rename -force $result.new $result
  puts [join $rows \n]
}

if {![file exists $database]} {
  foreach clock [dict get {sb_slice core_clk gyrfalcon_sb {core_clk hclk}} $top] {
    row ${tag}_${clock}_$suffix "no database at $database" "-" 0
  }
  write_rows
  exit
}

# DESIGN AND PARASITICS
read_db $database
set block [ord::get_db_block]
read_libraries $corner
set ::clock_tree_built 1
read_sdc $::env(SDC)

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# A routed database is timed with the flow's own extraction beside it, the
# SPEF that sign-off's figures agree with. Extracting again in this session
# gave the top's registers about 140 ps less insertion (run top-9).
if {$routed} {
  set spef [file rootname $database].spef
  if {![file exists $spef]} {
    foreach clock [dict get {sb_slice core_clk gyrfalcon_sb {core_clk hclk}} $top] {
      row ${tag}_${clock}_$suffix "no parasitics at $spef" "-" 0
    }
    write_rows
    exit
  }
  read_spef $spef
  set parasitics "extracted"
} else {
  # Before routing, clock wires are estimated on the tree's lowest layer.
  set_platform_rc
  set_wire_rc -clock -layer $clock_min_layer
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# INSERTION DELAY OF A HARDENED BLOCK
# The block's timing view gives the insertion delay from its clock pin to its
# registers as min and max clock tree paths. These carry the block's own early
# and late derates, so the balance is judged a little pessimistically.
proc block_insertion {master pin_name} {
  global corner
  foreach lib [macro_views $corner] {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set start [string first "pin(\"$pin_name\")" $text]
    set cell [string first "cell (\"$master\")" $text]
    if {$cell < 0} {
      set cell [string first "cell(\"$master\")" $text]
    }
    if {$cell < 0 || $start < 0} {
      continue
    }
    set found {}
    foreach side {min max} {
      set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $side]
      if {[regexp -start $start $pattern $text -> value]} {
        lappend found $value
      }
    }
    # In a view written before the block's tree, registers hang on the clock
    # pin's own net and the min path is 0.
    if {[llength $found] == 2 && [lindex $found 0] > 0} {
      return $found
    }
  }
  return {}
}

# Each sink counts at the mean of its early and late arrival, as sign-off's
# mean arrival does, so that the derates do not count as skew.
proc mid_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {$high - $low}]]
}

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set skew_max [expr {$skew_fraction * $period}]
  set line ${tag}_${name}_$suffix

  # SINKS
  # Registers' clock pins, and every clock pin of the macros and slices, since
  # the timer's register list misses some of them (the table's write clock).
  set registers {}
  set macro_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
      lappend registers $pin
    }
  }
  foreach master $macro_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock] && $name in [lmap found [get_property $pin clocks] {get_name $found}]} {
          lappend macro_pins $pin
        }
      }
    }
  }

  # TREE
  # The clock bears its port's name in every mode.
  set port [$block findBTerm $name]
  set source_nets [expr {$port ne "NULL" && [$port getNet] ne "NULL" ? [list [[$port getNet] getName]] : {}}]
  set on_net {}
  foreach pin [concat $registers $macro_pins] {
    dict incr on_net [get_full_name [get_nets -of_objects $pin]]
  }
  set direct 0
  set largest 0
  dict for {net count} $on_net {
    if {$net in $source_nets} {
      incr direct $count
    }
    set largest [expr {max($largest, $count)}]
  }
  if {$direct > 0 || $largest > $leaf_sinks_max} {
    row $line "no clock tree: $direct sinks on the clock port's net, up to $largest on one net" \
      "a built tree, skew at most [format %.0f $skew_max] ps" 0
    continue
  }

  # LATENCY AND SKEW
  set own {}
  set unclocked 0
  foreach pin $registers {
    set latency [mid_arrival $pin]
    if {$latency eq ""} {
      incr unclocked
    } else {
      lappend own [list $latency [get_full_name $pin]]
    }
  }
  set register_latencies [lmap sink $own {lindex $sink 0}]
  set slice_sinks {}
  set no_view {}
  foreach pin $macro_pins {
    set latency [mid_arrival $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$latency eq ""} {
      incr unclocked
    } elseif {$master ni $hard_blocks} {
      lappend own [list $latency [get_full_name $pin]]
    } elseif {[llength [set insertion [block_insertion $master [get_name $pin]]]] == 2} {
      lappend slice_sinks [expr {$latency + [lindex $insertion 0]}] [expr {$latency + [lindex $insertion 1]}]
    } else {
      lappend no_view $master
    }
  }
  if {[llength $own] == 0} {
    row $line "no clocked sink" "skew at most [format %.0f $skew_max] ps" 0
    continue
  }
  set own [lsort -real -index 0 $own]
  lassign [spread [lmap sink $own {lindex $sink 0}]] low high skew
  set note [expr {$unclocked ? ", $unclocked sinks without an arrival" : ""}]
  row $line [format "skew %.1f ps, insertion %.1f to %.1f ps over %d sinks (%s)%s" \
    $skew $low $high [llength $own] $parasitics $note] \
    [format "skew at most %.0f ps" $skew_max] [expr {$skew <= $skew_max && !$unclocked}]
  puts [format "%s: earliest %s at %.1f ps, latest %s at %.1f ps" $line \
    [lindex $own 0 1] $low [lindex $own end 1] $high]
  if {[llength $own] > [llength $register_latencies] && [llength $register_latencies] > 0} {
    puts [format "%s: registers alone %.1f to %.1f ps, skew %.1f ps" $line {*}[spread $register_latencies]]
  }

  # BALANCE WITH THE SLICES
  if {[llength $no_view] > 0} {
    row ${tag}_${name}_balance_$suffix "no insertion delay in the timing view of [lindex $no_view 0]" \
      [format "at most %.0f ps" $skew_max] 0
  } elseif {[llength $slice_sinks] > 0} {
    lassign [spread $slice_sinks] slice_low slice_high
    set worst [expr {max($high - $slice_low, $slice_high - $low)}]
    row ${tag}_${name}_balance_$suffix \
      [format "worst pair %.1f ps, top registers %.1f to %.1f ps, slice registers %.1f to %.1f ps" \
        $worst $low $high $slice_low $slice_high] \
      [format "at most %.0f ps" $skew_max] [expr {$worst <= $skew_max}]
  }
}

write_rows
