source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The table macros have a single typical view, so their own delays are derated by 10% instead.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# TEST MODE
# scan_en is static within a mode: 0 in functional operation, 1 while the chains shift.
set_case_analysis $scan_en_value [get_ports scan_en]

# CORE_CLK INTERFACES
set at_core [at_mean_arrival core_clk]

# intake
set intake_in [get_ports {intake_valid intake_warp intake_src_valid intake_src intake_dst_valid intake_dst intake_dst_size intake_long}]
set_input_delay {*}$at_core -max $intake_input $intake_in
set_input_delay {*}$at_core -min 0 $intake_in
set_output_delay {*}$at_core -max $ready_output [get_ports intake_ready]
set_output_delay {*}$at_core -min 0 [get_ports intake_ready]

# allocation
set alloc_in [get_ports {alloc_valid alloc_warp}]
set alloc_out [get_ports {alloc_ready alloc_token_valid alloc_token issue_done_valid issue_done_warp}]
set_input_delay {*}$at_core -max $alloc_input $alloc_in
set_input_delay {*}$at_core -min 0 $alloc_in
set_output_delay {*}$at_core -max $alloc_output $alloc_out
set_output_delay {*}$at_core -min 0 $alloc_out

# returns
set return_in [get_ports {ret_valid ret_token}]
set_input_delay {*}$at_core -max $return_input $return_in
set_input_delay {*}$at_core -min 0 $return_in

# ready vector
set_output_delay {*}$at_core -max $ready_output [get_ports warp_ready]
set_output_delay {*}$at_core -min 0 [get_ports warp_ready]

# status
set status_out [get_ports {clear_depth ret_error rule_error}]
set_output_delay {*}$at_core -max $status_output $status_out
set_output_delay {*}$at_core -min 0 $status_out

# reset from the top's synchronizer
set_input_delay {*}$at_core -max $reset_input [get_ports rst_n]
set_input_delay {*}$at_core -min 0 [get_ports rst_n]

# scan chains
set_input_delay {*}$at_core -max $scan_input [get_ports scan_in]
set_input_delay {*}$at_core -min 0 [get_ports scan_in]
set_output_delay {*}$at_core -max $scan_output [get_ports scan_out]
set_output_delay {*}$at_core -min 0 [get_ports scan_out]
