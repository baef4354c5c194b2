source flow/common.tcl
source scripts/port_timing.tcl
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_views $::env(SLICE_VIEWS)
}
set sdc $::env(HANDOFF_SDC)
set work $::env(HANDOFF_WORK_PREFIX)
set tolerance 0.01                         ;# ps
load_corner $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $::env(HANDOFF_CORNER)

# STANDING ALONE
set text [read [open $sdc]]
foreach word {source -reference_pin} {
  if {[string first $word $text] >= 0} {
    fail "$sdc still uses $word"
  }
}
set ::clock_tree_built 1
read_sdc_strict $sdc
if {[info commands at_mean_arrival] ne ""} {
  fail "$sdc loaded the sign-off command's Tcl"
}

# PORT TIMING
set ports [write_port_timing $work.resolved.tsv]
set misses {}
proc rows {path} {
  set rows {}
  foreach line [split [string trim [read [open $path]]] \n] {
    dict set rows [lindex [split $line \t] 0] [lrange [split $line \t] 1 end]
  }
  return $rows
}
set original [rows $work.original.tsv]
set resolved [rows $work.resolved.tsv]
if {[lsort [dict keys $original]] ne [lsort [dict keys $resolved]]} {
  lappend misses "ports differ from the original's"
}
set columns {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
dict for {name values} $original {
  if {![dict exists $resolved $name]} {
    continue
  }
  foreach column $columns was $values now [dict get $resolved $name] {
    set same [expr {$was eq $now}]
    if {!$same && [string is double -strict $was] && [string is double -strict $now]} {
      set same [expr {abs($was - $now) <= $tolerance}]
    }
    if {!$same} {
      lappend misses "$name $column $now against $was"
    }
  }
}

# OTHER CONSTRAINTS
# Everything but the port delays must read back as the original wrote it.
write_sdc -no_timestamp -digits 4 $work.resolved_written.sdc
proc kept_lines {path} {
  set counts {}
  foreach line [split [read [open $path]] \n] {
    if {![regexp {^(#|set_input_delay|set_output_delay|$)} $line]} {
      dict incr counts $line
    }
  }
  return $counts
}
set lines_missed {}
set before [kept_lines $work.reference.sdc]
set after [kept_lines $work.resolved_written.sdc]
dict for {line count} $before {
  if {![dict exists $after $line] || [dict get $after $line] < $count} {
    lappend lines_missed "lost: $line"
  }
}
dict for {line count} $after {
  if {![dict exists $before $line] || [dict get $before $line] < $count} {
    lappend lines_missed "added: $line"
  }
}

foreach miss [concat $lines_missed [lrange $misses 0 19]] {
  puts "FAIL $miss"
}
if {[llength $misses] + [llength $lines_missed] > 0} {
  fail "$sdc differs from the original in [llength $misses] port timing values and [llength $lines_missed] other lines"
}
puts "PASS: $sdc gives the original's timing on $ports ports and keeps its [dict size $before] other distinct constraint lines"
