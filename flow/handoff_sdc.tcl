source flow/common.tcl
source scripts/port_timing.tcl
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_views $::env(SLICE_VIEWS)
}
set corner $::env(HANDOFF_CORNER)
set source_sdc $::env(HANDOFF_SOURCE_SDC)
set work $::env(HANDOFF_WORK_PREFIX)
load_corner $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $corner

# CONSTRAINTS AS SIGNED OFF
set ::clock_tree_built 1
read_sdc_strict $source_sdc
write_sdc -no_timestamp -digits 4 $work.reference.sdc
set ports [write_port_timing $work.original.tsv]

# CLOCK ARRIVAL AT THE REFERENCE PINS
# A port delay with a reference pin starts from the clock's arrival at that
# register, the late one for -max and the early one for -min, at inputs and
# outputs alike. The resolved delay adds it at an input and takes it off at
# an output, and then counts from the clock's edge at its port.
proc reference_arrival {pin clock side} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || ![regexp {(\S+) \^ \(clock prop\)} [$path tag] -> found]} {
    fail "no propagated $clock arrival at $pin"
  }
  if {$found ne $clock} {
    fail "$pin is clocked by $found, not $clock"
  }
  return [sta::time_sta_ui [$path arrival]]
}

set resolved {}
set references {}
set stream [open $work.reference.sdc]
foreach line [split [read $stream] \n] {
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
          $line -> command delay options pin targets]} {
    lappend resolved $line
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock] || [regexp {\-clock_fall} $options]} {
    fail "cannot resolve: $line"
  }
  set sides [regexp -all -inline {\-(?:min|max)(?= |$)} $options]
  if {[llength $sides] == 0} {
    set sides {-min -max}
  }
  set options [regsub -all { +} [string trim [regsub -all {\-(min|max)(?= |$)} $options {}]] { }]
  foreach side $sides {
    set arrival [reference_arrival $pin $clock [string range $side 1 end]]
    dict set references $clock $pin $side $arrival
    set offset [expr {$command eq "set_input_delay" ? $arrival : -$arrival}]
    lappend resolved [format "%s %.4f %s %s %s" $command [expr {$delay + $offset}] $options $side $targets]
  }
}
close $stream

# RESOLVED CONSTRAINTS
set header [list "# $top, $::env(HANDOFF_MODE) mode, $corner corner, from $source_sdc on $::env(HANDOFF_DB)" \
  "# Port delays count from the clock's edge at its port. The budgets behind them count from the mean" \
  "# clock arrival at the registers. The mean, and the late and early arrival at the register that" \
  "# stands for it, in ps:"]
dict for {clock pins} $references {
  dict for {pin sides} $pins {
    set line [format "#   %s mean %.2f, late %.2f and early %.2f at %s" $clock [mean_clock_arrival $clock] \
      [dict get $sides -max] [dict get $sides -min] $pin]
    lappend header $line
    puts [string range $line 4 end]
  }
}
set stream [open $::env(HANDOFF_SDC_OUT) w]
puts $stream [join [concat $header $resolved] \n]
close $stream
puts "resolved [dict size $references] clocks for $ports ports into $::env(HANDOFF_SDC_OUT)"
