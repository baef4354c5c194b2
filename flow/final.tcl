source flow/common.tcl
load_stage $build/5_3_route_repair.odb

# FILL
# Each threshold voltage has its own implant, so every flavour of the fillers
# is offered and the placer matches them to their neighbours.
set fillers {}
foreach cell $fill_cells {
  foreach vt {R L SL} {
    lappend fillers [regsub {_R$} $cell _$vt]
  }
}
filler_placement $fillers
if {[catch {check_placement -verbose -report_file_name $reports/final_check_placement.rpt} message]} {
  fail "check_placement: $message"
}
global_connect
check_supplies

# NET NAMES
# A net that carries an instance's name breaks the readers downstream: Yosys
# and Verilator refuse the netlist, and a SPEF reader takes the instance's pin
# for a node of the net (run top-11, 68 clock trunk nets). Such a net is
# renamed here, whatever stage named it.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_output
    incr renamed
  }
}
puts "$renamed nets renamed apart from the instances of the same name"
save_stage final

# NETLIST AND DEF
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/final.v
write_def $build/final.def

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
