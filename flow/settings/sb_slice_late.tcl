# ABSTRACT
# The top's router keeps wires 72 nm from metal wider than 25 nm, such as the
# abstract's obstructions, so each pin has that much free M5 on either side.
# No other net fits in that space, so only the pin's own wire can enter it.
set pin_clearance 0.072
