source flow/common.tcl
load_stage_corners $::env(ECO_TIMING_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_TIMING_SPEF)
}

# THRESHOLD TOUCH-UP
# The ECO's gates lengthen the base's worst path through the allocation stage
# hold, which had a few ps to spare (-0.3 ps at SS in run eco-slice-5). Cells
# on the worst setup path are swapped for their faster twins, which keep
# footprint, pins and wires, so nothing is routed again. A swap stands only if
# it helps setup and hold at FF keeps what it had, up to the margin.
set setup_margin 2.0                       ;# ps
set hold_margin 5.0                        ;# ps
set vt_order {R L SL}
set hold_floor [expr {min($hold_margin, [worst_slack -min -corner FF])}]
set report [open $reports/eco_timing.rpt w]
puts $report [format "before: setup %.2f ps at SS, hold %.2f ps at FF" \
  [worst_slack -max -corner SS] [worst_slack -min -corner FF]]

proc faster_twin {master} {
  global vt_order
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch $vt_order $vt] + 1}]
  if {$index >= [llength $vt_order]} {
    return ""
  }
  set twin $stem[lindex $vt_order $index]
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

# The data path's cells, from the endpoint back to the launching register.
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeregfile)} [get_property $cell ref_name]]} {
      if {[llength $cells] > 0 || [get_property $pin direction] eq "output"} {
        break
      }
      continue
    }
    if {[get_property $pin direction] eq "output" && $cell ni $cells} {
      lappend cells $cell
    }
  }
  return $cells
}

set swapped 0
while {[worst_slack -max -corner SS] < $setup_margin} {
  # The path's cells are read before any other timing query, which frees
  # the path (a segmentation fault in Path::vertex otherwise).
  set path_end [lindex [find_timing_paths -path_delay max -corner SS -group_path_count 1 -sort_by_slack] 0]
  set cells [path_cells $path_end]
  set before [worst_slack -max -corner SS]
  set done 0
  foreach cell $cells {
    set master [get_property $cell ref_name]
    set twin [faster_twin $master]
    if {$twin eq "" || [[sta::sta_to_db_inst $cell] isDoNotTouch]} {
      continue
    }
    replace_cell $cell $twin
    set after [worst_slack -max -corner SS]
    if {$after <= $before || [worst_slack -min -corner FF] < $hold_floor} {
      replace_cell $cell $master
      continue
    }
    puts $report [format "%s: %s to %s, setup %.2f -> %.2f ps" [get_full_name $cell] $master $twin $before $after]
    incr swapped
    set done 1
    break
  }
  if {!$done} {
    break
  }
}
set setup [worst_slack -max -corner SS]
puts $report [format "after %d swaps: setup %.2f ps at SS, hold %.2f ps at FF" \
  $swapped $setup [worst_slack -min -corner FF]]
close $report
puts "$swapped cells swapped for faster twins, see $reports/eco_timing.rpt"
save_stage 5_5_eco_timing
