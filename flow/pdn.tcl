source flow/common.tcl
read_db $build/2_floorplan.odb

# CORE GRID
# The M6 straps stop at the routing obstructions of the reserved bands, so the
# bands stay free of supply metal.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $core_stripe_width -spacing 0.072 -pitch $core_stripe_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid macros -layer M5 -width $macro_stripe_width -spacing 0.072 -pitch $macro_stripe_pitch -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# REGISTER-FILE LANDINGS
# pdngen lands each M5 strap on a register file's M4 supply pin with two V4
# cuts and an M4 pad the pin's full 96 nm tall. Alone, that pad breaks
# M4.W.3 (a short M4 piece must be an odd multiple of 24 nm tall), and it is
# legal only while it merges with the register file's own pin metal. Each
# such landing is replaced here by one cut under a pad 72 nm (3 x 24 nm) tall,
# which is legal by itself: the cut is as wide as the 216 nm strap
# (V4.M5.AUX.2), the pad encloses it by 24 nm above and below (V4.M4.EN.1 asks
# 11 nm on two opposite sides), and the pad lies 12 nm inside the pin, since
# the rest of the register file's M4 is obstruction. The M5 pad has the same
# size and lies inside the strap.
proc replace_macro_landings {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set rule [$tech findViaGenerateRule M5_M4widePWR0p864]
  if {$rule eq "NULL"} { fail "no via rule M5_M4widePWR0p864 in the technology" }
  set dbu [$tech getDbUnitsPerMicron]
  set cut_x [expr {round(0.216 * $dbu)}]
  set cut_y [expr {round(0.024 * $dbu)}]
  set enclosure [expr {round(0.024 * $dbu)}]
  set via [odb::dbVia_create $block via4_5_rf_216_72_1_1]
  $via setViaGenerateRule $rule
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer M4]
  $params setCutLayer [$tech findLayer V4]
  $params setTopLayer [$tech findLayer M5]
  $params setXCutSize $cut_x
  $params setYCutSize $cut_y
  $params setNumCutRows 1
  $params setNumCutCols 1
  $params setXBottomEnclosure 0
  $params setYBottomEnclosure $enclosure
  $params setXTopEnclosure 0
  $params setYTopEnclosure $enclosure
  $via setViaParams $params
  set replaced 0
  set old_vias {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} { continue }
        set old [$sbox getBlockVia]
        if {$old eq "NULL" || ![string match via4_5_* [$old getName]] || $old eq $via} { continue }
        lassign [$sbox getViaXY] x y
        odb::dbSBox_create $swire $via $x $y [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        dict set old_vias [$old getName] 1
        incr replaced
      }
    }
  }
  if {$replaced == 0} { fail "no M4 to M5 landing found on the register files" }
  puts "register-file landings: $replaced replaced ([join [dict keys $old_vias]]) by [$via getName]"
  foreach box [$via getBoxes] {
    puts "  [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
replace_macro_landings

# SUPPLY CHECKS
check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $reports/pdn_grid_$net.rpt} message]} {
    fail "check_power_grid $net: $message"
  }
}

save_stage 2_pdn
