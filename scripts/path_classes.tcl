# The worst setup endpoints at SS of a placed or routed database, each with its
# start and end unit and whether it runs through the stage hold's nets. Timed
# with the flow's constraints and placement parasitics, or with PATHS_SPEF. A
# database with its clock tree is timed with the clock propagated.
source flow/common.tcl
load_stage $::env(PATHS_DB)
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_constraints $::env(SDC)
set_platform_rc
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
} else {
  estimate_parasitics -placement
}
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 100}]

# STAGE HOLD DRIVERS
set hold_pins {}
set hold_file $build/reserve_stage_hold.txt
if {[file exists $hold_file]} {
  set stream [open $hold_file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+) (\S+)( (rises|falls))?$} $line -> inst pin]} {
      lappend hold_pins $inst/$pin
    }
  }
  close $stream
} elseif {$::env(LEVEL) eq "sb_slice"} {
  fail "no $hold_file"
}

proc unit {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(g_[a-z_]+\[\d+\]\.u_[a-z_]+|u_[a-z_0-9]+|g_[a-z_]+\[\d+\])\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc pin_unit {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return port:[regsub {\[\d+\]$} [get_full_name $pin] {}]
  }
  return [unit [get_full_name [get_cells -of_objects $pin]]]
}

set stream [open $::env(PATHS_OUT) w]
puts $stream "slack_ps\tstart_unit\tend_unit\tstage_hold\tlevels\tstart\tend"
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set through_hold 0
  set levels 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr levels
      if {[lsearch -exact $hold_pins [string map {\\ {}} [get_full_name $pin]]] >= 0} {
        set through_hold 1
      }
    }
  }
  puts $stream [format "%.1f\t%s\t%s\t%d\t%d\t%s\t%s" [get_property $path slack] [pin_unit $start] [pin_unit $end] \
    $through_hold $levels [get_full_name $start] [get_full_name $end]]
}
close $stream
report_tns
report_worst_slack -max
