source flow/common.tcl
set database $::env(TARGET_DATABASE)
set result $::env(TARGET_RESULT)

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

if {![info exists setup_reserve]} {
  row slice_reserve "no setup_reserve in the settings" "-" 0
  write_rows
  exit
}
set limit "at least $setup_reserve ps at SS"
if {![file exists $database]} {
  row slice_reserve "no database at $database" $limit 0
  write_rows
  exit
}

# DESIGN AND PARASITICS
# The plain constraints, as sign-off reads them: the reserve is the slack that
# the paths keep beyond the ordinary margin.
# A placed database has no tree yet and is timed with an ideal clock.
read_db $database
read_libraries SS
set spef [file rootname $database].spef
set ::clock_tree_built [file exists $spef]
read_constraints $::env(SDC)
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} else {
  set_platform_rc
  estimate_parasitics -placement
  set parasitics "placement estimate, ideal clock"
}

# REQUIRED ARRIVALS
# The stage hold's nets start their paths at the required arrival, and those
# paths must keep a slack of 0 or more.
set arrivals {}
foreach {name spec} $reserve_paths {
  if {![dict exists $spec arrival_file]} {
    continue
  }
  set file [dict get $spec arrival_file]
  if {[catch {reserve_arrivals $file} missing]} {
    row slice_reserve_$name $missing "required arrival met" 0
    continue
  }
  lassign [listed_pins $file] listed
  dict set arrivals $name [list [dict keys $listed] $missing]
}

# PATHS
foreach {name spec} $reserve_paths {
  if {[dict exists $spec arrival_file]} {
    if {![dict exists $arrivals $name]} {
      continue
    }
    lassign [dict get $arrivals $name] pins missing
    set reserve 0
    set limit "at least 0 ps at SS with the required arrival"
    set options [list -from $pins]
  } else {
    set reserve [path_reserve $name]
    set limit "at least $reserve ps at SS"
    if {[catch {reserve_options $spec} found]} {
      row slice_reserve_$name $found $limit 0
      continue
    }
    lassign $found options missing
  }
  set ends [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    row slice_reserve_$name "no timed path" $limit 0
    continue
  }
  set worst [lindex $ends 0]
  set slack [get_property $worst slack]
  if {![string is double -strict $slack]} {
    row slice_reserve_$name "slack $slack is no number" $limit 0
    continue
  }
  set endpoint [get_full_name [get_property $worst endpoint]]
  set gone [expr {$missing > 0 ? ", $missing listed through pins gone" : ""}]
  row slice_reserve_$name [format "%.1f ps to %s (%s%s)" $slack $endpoint $parasitics $gone] $limit \
    [expr {$slack >= $reserve && $missing == 0}]
}
write_rows
