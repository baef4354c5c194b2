source flow/common.tcl
load_stage $build/3_3_scan.odb
read_constraints $::env(SDC)
free_scan_enable
reserve_setup
set_platform_rc
set_dont_use $place_dont_use
set_routing_layers -signal $min_layer-$max_layer
check_constraints $reports/place_check_setup.rpt

# PORT BUFFERS
# Every port that switches meets a buffer at the edge, so the parent sees one
# known cell at each pin. The chains are stitched by now, so the scan ports
# are buffered too.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# LEGALIZATION
set block [ord::get_db_block]
legalize
check_macros

# SUPPLIES
global_connect
check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/place_grid_$net.rpt} message]} {
    fail "check_power_grid $net: $message"
  }
}

# IR ESTIMATE
# Cells switch at the default activity and each macro draws the figure of the
# power settings. A block is fed over its supply pins, as its parent feeds it.
# A level fed from its parent's straps is fed at their crossings, which the
# power grid stage wrote out.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
  }
}
foreach net {VDD VSS} {
  set feed [list -source_type FULL]
  if {[llength $parent_strap_ys] > 0} {
    set feed [list -vsrc $build/feed_$net.csv]
  }
  tee -file $reports/place_ir_$net.rpt [list analyze_power_grid -net $net {*}$feed]
}

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $reports/place_wns.rpt
report_tns >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt

# UTILIZATION AND VT MIX
set core_area [expr {[[$block getCoreArea] area] / double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area 0.0
set cells 0
set vt_count [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getArea] / double([$block getDbUnitsPerMicron]) ** 2}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    dict incr vt_count $vt
  }
}

# Rows stop at the macros' halos, so the row figures are the standard cells' own.
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [[$row getBBox] area] / double([$block getDbUnitsPerMicron]) ** 2}]
}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [[$inst getMaster] getArea] / double([$block getDbUnitsPerMicron]) ** 2}]
  }
}
set stream [open $reports/place_utilization.rpt w]
puts $stream [format "core area um2     %10.1f" $core_area]
puts $stream [format "instance area um2 %10.1f" $cell_area]
puts $stream [format "utilization       %10.3f" [expr {$cell_area / $core_area}]]
puts $stream [format "row area um2      %10.1f" $row_area]
puts $stream [format "row utilization   %10.3f" [expr {($cell_area - $macro_area) / $row_area}]]
puts $stream [format "cells             %10d" $cells]
dict for {vt number} $vt_count {
  puts $stream [format "%-17s %10d %5.1f%%" ${vt}VT $number [expr {100.0 * $number / $cells}]]
}
close $stream
if {[dict get $vt_count SL] > $slvt_max_fraction * $cells} {
  fail "SLVT holds [dict get $vt_count SL] of $cells cells"
}

# PICTURE SHAPES
proc shape {stream group box} {
  global block
  set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
  puts $stream [format "%s %.3f %.3f %.3f %.3f" $group [expr {[$box xMin] * $scale}] \
    [expr {[$box yMin] * $scale}] [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
}

set stream [open $build/3_place.shapes w]
shape $stream die [$block getDieArea]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    shape $stream m6_band [$obstruction getBBox]
  }
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    shape $stream macro [$inst getBBox]
  } elseif {[string match spare_* $name]} {
    shape $stream spare [$inst getBBox]
  } elseif {![[$inst getMaster] isEndCap] && ![string match TAP* [[$inst getMaster] getName]]} {
    set unit [expr {[string first . $name] > 0 ? [string range $name 0 [string first . $name]-1] : "top"}]
    shape $stream $unit [$inst getBBox]
  }
}
# Each spare group is framed, 1.5 um beyond its cells.
set spare_boxes [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $spare_boxes $group]} {
      lassign [dict get $spare_boxes $group] x0 y0 x1 y1
      set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set spare_boxes $group $corners
  }
}
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
dict for {group corners} $spare_boxes {
  lassign $corners x0 y0 x1 y1
  puts $stream [format "spare_group %.3f %.3f %.3f %.3f" [expr {$x0 * $scale - 1.5}] [expr {$y0 * $scale - 1.5}] \
    [expr {$x1 * $scale + 1.5}] [expr {$y1 * $scale + 1.5}]]
}
foreach bterm [$block getBTerms] {
  set group [expr {[$bterm getSigType] in {POWER GROUND} ? "strap" : "pin"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      shape $stream $group $box
    }
  }
}
close $stream

save_stage 3_place
