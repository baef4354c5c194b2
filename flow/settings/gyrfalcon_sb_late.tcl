# CLOCK TREE
# The spine's steering fences and the west end's fence only guide placement.
set drop_fences 1

# HOLD
# An input counts from a register's clock pin, and the 5% derates on the
# unshared part of the two clock paths ask about 40 ps of hold delay at FF on
# every input. With buffers alone that took 2,245 cells, which did not fit
# beside the port rows, so the hold buffer cells are freed for hold repair.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# TREE BUFFERS
# On a die three times as wide as it is high, the tree builder's top levels
# reach leaf buffers up to 140 um away without a buffer, which alone took
# 89 ps at FF. The tree is buffered every 40 um instead.
set clock_buffer_distance 40
set clock_branch_buffer_distance 20

# LEAF BALANCE
# The top's leaf buffers still spread over 80 ps at SS, which leaves its port
# registers later than the mean arrival that the port budgets count from.
set leaf_balance_buffer BUFx2_ASAP7_75t_R
set leaf_balance_step 15                   ;# ps, about one such buffer at SS

# SPINE TRUNK
# Repeaters on the trunk stand every 35 um, a quarter of the column pitch.
set spine_trunk_buffer BUFx12_ASAP7_75t_L
set spine_trunk_step 35.1                  ;# um
set spine_tap_loads 32                     ;# registers below one tap, two clusters

# CLOCK BALANCE
# The delay buffer in front of an early tap is SLVT, whose delay shrinks from
# SS to FF about as the slices' trees do.
set balance_delay_buffer BUFx4_ASAP7_75t_SL
