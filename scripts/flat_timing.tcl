# The leaf cells are the slice's and the top's own: both levels place from the
# same Vt libraries, and the register file sits only in the slice.
source flow/settings/sb_slice.tcl

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Runs a command with its messages caught, and writes them to the report
# under a heading, so that the report holds everything that the timer said.
proc caught {heading script} {
  global report start
  puts "flat: $heading at [expr {[clock seconds] - $start}] s"
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set messages [sta::redirect_string_end]
  puts $report "$heading"
  foreach line [split [string trimright $messages] \n] {
    if {$line ne ""} {
      puts $report "  $line"
    }
  }
  puts $report ""
  flush $report
  if {$status} {
    fail "$heading: $result"
  }
  return $result
}

proc picoseconds {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

set start [clock seconds]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set clocks $::env(FLAT_CLOCKS)
set path_count $::env(FLAT_PATHS)
set development [expr {$::env(FLAT_DEVELOPMENT) eq "1"}]
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_spef $::env(FLAT_SLICE_SPEF)
set sdc constraints/gyrfalcon_sb$::env(GRADE).$mode.sdc

foreach path [concat $top_netlist $slice_netlist $top_spef $slice_spef $sdc] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
}
if {!$development && ($top_spef eq "" || $slice_spef eq "" || $clocks ne "propagated")} {
  fail "sign-off flat timing needs both SPEFs and propagated clocks"
}

# The top's settings give the slice copies and their names. They are read
# apart, because they reuse the slice's names for the top's own values.
set top_settings [interp create]
$top_settings eval [list source flow/settings/gyrfalcon_sb.tcl]
set slice_pattern [$top_settings eval {set slice_pattern}]
set slice_rows [$top_settings eval {set slice_rows}]
interp delete $top_settings
set expected_copies [lsort -integer [concat {*}[dict values $slice_rows]]]

set report [open $::env(FLAT_REPORT) w]
puts $report "FLAT TIMING gyrfalcon_sb corner $corner mode $mode"
if {$development} {
  puts $report "DEVELOPMENT RUN: not for sign-off"
}
puts $report ""
puts $report "INPUTS"
puts $report "  top netlist    $top_netlist"
puts $report "  slice netlist  $slice_netlist"
puts $report "  top SPEF       [expr {$top_spef eq "" ? "none, wires have no parasitics" : $top_spef}]"
puts $report "  slice SPEF     [expr {$slice_spef eq "" ? "none, wires have no parasitics" : $slice_spef}]"
puts $report "  constraints    $sdc"
puts $report "  clocks         $clocks"
puts $report ""

# LIBRARIES
# STA-1212 is the kit's timing groups on output pins, which the timer ignores.
suppress_msg 1212
caught "LIBRARIES" {
  foreach lib [concat [vt_libs $place_vts $corner] $macro_libs] {
    read_liberty $lib
  }
}

# NETLISTS
caught "LINK" {
  read_verilog $top_netlist
  read_verilog $slice_netlist
  link_design gyrfalcon_sb
}

set copies {}
foreach inst [get_cells -filter "ref_name == sb_slice" *] {
  set name [get_full_name $inst]
  if {![regexp $slice_pattern $name -> index]} {
    fail "slice $name does not match $slice_pattern"
  }
  dict lappend copies $index $inst
}
set found [lsort -integer [dict keys $copies]]
if {$found ne $expected_copies} {
  fail "slice copies $found in $top_netlist, the floorplan has $expected_copies"
}
foreach {index insts} $copies {
  if {[llength $insts] != 1} {
    fail "slice $index is instantiated [llength $insts] times"
  }
  if {[[[lindex $insts 0] cell] is_leaf]} {
    fail "slice $index is linked to a library cell, not to $slice_netlist"
  }
}
set slices [lmap index $found {dict get $copies $index}]
puts $report "SLICES"
puts $report "  [llength $slices] copies of sb_slice linked from $slice_netlist"
puts $report "  cells [llength [get_cells -hierarchical *]]"
puts $report ""

# PORT MISMATCHES
# A slice port that the top leaves open is listed here. A port that the top
# connects and the slice lacks was reported by the link above.
set open_ports {}
foreach slice $slices {
  foreach pin [get_pins -of_objects $slice] {
    set net [$pin net]
    if {$net eq "NULL"} {
      lappend open_ports [get_full_name $pin]
    }
  }
}
puts $report "PORT MISMATCHES"
puts $report "  slice ports open at the top: [llength $open_ports]"
foreach pin $open_ports {
  puts $report "  open $pin"
}
puts $report ""
flush $report

# PARASITICS
# The top's SPEF goes first. A slice net that leaves through a port joins the
# top net's RC network at the slice pin, so no network may be reduced on
# reading (-reduce), which would drop the slice's part of the crossing nets.
caught "PARASITICS" {
  if {$top_spef ne ""} {
    read_spef $top_spef
  }
  if {$slice_spef ne ""} {
    foreach slice $slices {
      read_spef -path [get_full_name $slice] $slice_spef
    }
  }
}

# A driver with no load has no wire, and so no parasitics.
proc has_loads {pin} {
  set loads 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      incr loads
    }
  }
  $pins finish
  return [expr {$loads > 0}]
}

if {$top_spef ne "" || $slice_spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  set partial {}
  set list ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set list missing
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set list partial
    } elseif {$list ne "" && [regexp {^ (\S+)$} $line -> name]} {
      lappend $list $name
    }
  }
  set loaded {}
  foreach name $missing {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [sta::get_port_pin_error port [get_ports $name]]
    }
    if {[has_loads $pin]} {
      lappend loaded $name
    }
  }
  puts $report "ANNOTATION"
  puts $report "  drivers without parasitics [llength $missing], of which with loads [llength $loaded]"
  puts $report "  drivers with part of their parasitics [llength $partial]"
  foreach name [concat $loaded $partial] {
    puts $report "  unannotated $name"
  }
  puts $report ""
}

# CONSTRAINTS
# The SDC propagates the clocks once the tree is built, and its port budgets
# then count from the mean clock arrival.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
caught "CONSTRAINTS" {
  read_sdc $sdc
  set_timing_derate -early $macro_derate_early -cell_delay [get_lib_cells */$macro_master]
  set_timing_derate -late $macro_derate_late -cell_delay [get_lib_cells */$macro_master]
}

puts $report "CLOCKS"
foreach clock [all_clocks] {
  set line "  [get_name $clock] period [picoseconds [$clock period]] ps, [expr {[$clock is_propagated] ? "propagated" : "ideal"}]"
  foreach key [array names ::clock_arrival::chosen "[get_name $clock],*"] {
    append line ", budgets from [get_full_name $::clock_arrival::chosen($key)]"
  }
  puts $report $line
}
puts $report ""

# SLACK
caught "TIMING UPDATE" {
  set slack {}
  foreach {check side} {setup max hold min} {
    dict set slack $check [list [picoseconds [sta::worst_slack_cmd $side]] [picoseconds [sta::total_negative_slack_cmd $side]]]
  }
}
puts $report "SUMMARY"
dict for {check figures} $slack {
  puts $report [format "  %-5s wns %10s ps  tns %12s ps" $check {*}$figures]
}
puts $report ""
flush $report

# PATHS ACROSS THE SLICE EDGE
set top_registers {}
set slice_registers {}
foreach register [all_registers] {
  if {[string first / [get_full_name $register]] < 0} {
    lappend top_registers $register
  } else {
    lappend slice_registers $register
  }
}
set slice_inputs {}
set slice_outputs {}
foreach slice $slices {
  foreach pin [get_pins -of_objects $slice] {
    if {[$pin net] eq "NULL"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend slice_inputs $pin
    } else {
      lappend slice_outputs $pin
    }
  }
}
puts $report "REGISTERS"
puts $report "  top [llength $top_registers] slice [llength $slice_registers]"
puts $report ""

foreach {check side} {SETUP max HOLD min} {
  caught "WORST ENDPOINTS, $check" {
    report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
      -format end -digits 1
  }
}

set path_options [list -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1]
foreach {check side} {SETUP max HOLD min} {
  caught "TOP TO SLICE, $check" {
    report_checks -path_delay $side -from $top_registers -through $slice_inputs -to $slice_registers {*}$path_options
  }
  caught "SLICE TO TOP, $check" {
    report_checks -path_delay $side -from $slice_registers -through $slice_outputs \
      -to [concat $top_registers [all_outputs]] {*}$path_options
  }
  caught "SLICE TO SLICE, $check" {
    report_checks -path_delay $side -from $slice_registers -through $slice_outputs -through $slice_inputs \
      -to $slice_registers {*}$path_options
  }
}
puts $report "END"
close $report
