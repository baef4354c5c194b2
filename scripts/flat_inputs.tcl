source flow/settings/$::env(LEVEL).tcl
suppress_message STA 1212
read_db $::env(FLAT_SOURCE)
foreach lib [concat [vt_libs $place_vts SS] $macro_libs] {
  read_liberty $lib
}

# The wires are estimated from placement with the flow's own RC, so this SPEF
# stands in for extraction only while the levels are not routed.
set_platform_rc
estimate_parasitics -placement -spef_file $::env(FLAT_OUT).spef
write_verilog -remove_cells {TAPCELL*} $::env(FLAT_OUT).v
