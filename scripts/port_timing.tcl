proc load_corner {odb spef corner} {
  foreach path [list $odb $spef] {
    if {![file exists $path]} {
      fail "no $path"
    }
  }
  read_db $odb
  read_libraries $corner
  read_spef $spef
}

# An object that matches nothing is only a warning to the timer, so every
# warning while the SDC is read fails.
proc read_sdc_strict {path} {
  if {![file exists $path]} {
    fail "no constraints at $path"
  }
  tee -variable sdc_log [list read_sdc $path]
  set warnings [lsort -unique [regexp -all -inline {STA-[0-9]+} $sdc_log]]
  if {[llength $warnings] > 0} {
    fail "$path gives $warnings"
  }
}

# Worst setup and hold slack through every signal port, for each edge, and
# the design's worst slacks, in ps.
proc write_port_timing {path} {
  set rows {}
  foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} {
      continue
    }
    set row [list [get_full_name $port]]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend row [get_property $port $property]
    }
    lappend rows $row
  }
  set stream [open $path w]
  foreach row [lsort -index 0 $rows] {
    puts $stream [join $row \t]
  }
  set design [list design]
  foreach value [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd max]] {
    lappend design [format %.4f [sta::time_sta_ui $value]]
  }
  puts $stream [join $design \t]
  close $stream
  return [llength $rows]
}
