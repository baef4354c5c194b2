# ABSTRACT
# The top's router keeps wires 72 nm from metal wider than 25 nm, such as the
# abstract's obstructions, so each pin has that much free M5 on either side.
# No other net fits in that space, so only the pin's own wire can enter it.
set pin_clearance 0.072

# LEAF BALANCE
# The tree builder left the matrix rows' leaves about 30 ps before the
# allocator's (180 to 216 ps at the registers), and the stage hold's paths
# from the allocator to the rows lost that much. Early leaves and gates are
# delayed at their input until within half a step of the latest.
set leaf_balance_buffer BUFx2_ASAP7_75t_R
set leaf_balance_step 15                   ;# ps, about one such buffer at SS
