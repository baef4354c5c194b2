# CLOCK TREE
# LVT buffers keep the clock-pin slew low, and the tree runs on M4 and above.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_min_layer M4
set clock_cluster_size 20
set clock_cluster_diameter 40              ;# um
set hold_margin 10                         ;# ps

# ROUTING
# M2 and M3 are derated further than the platform's 0.25, which moves about a
# quarter of the M2 demand up to M4 and M5. With 0.25 on every layer the first
# slice route still had 2,500 markers after three passes, most of them M2
# end-of-line keep-outs at the cell pins.
set route_adjustments {M2 0.50 M3 0.40 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_setup_margin 5                   ;# ps

# FINISH
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set rcx_rules $platform_dir/rcx_patterns.rules
# A gate stands in for a leaf buffer, so it is LVT like the tree. At SS the
# RVT ICGx3 took 52 ps over its registers against a leaf buffer's 40, and the
# RVT ICGx5 87 ps over a macro's clock pin.
set clock_gate_registers ICGx5_ASAP7_75t_L
set clock_gate_macro ICGx8DC_ASAP7_75t_L
set clock_gate_max_loads 12                ;# registers a gate drives without buffers
set block_delay_buffer BUFx4_ASAP7_75t_R   ;# in front of a hardened block's clock pin
set block_delay_step 25                    ;# ps, about one such buffer at SS
set drop_fences 0                          ;# fences hold through every stage
set repair_hold 1                          ;# hold is repaired from the clock tree on
set hold_cells {}                          ;# cells freed for hold repair alone
