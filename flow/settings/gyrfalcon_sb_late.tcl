# CLOCK TREE
# The spine's steering fences and the west end's fence only guide placement.
set drop_fences 1

# HOLD
# The top's inputs meet registers up to 80 ps after the mean clock arrival at
# FF, and their 2,245 hold buffers do not fit beside the port rows. Until the
# top's tree is balanced, hold is left unrepaired there and its misses stand
# in the pending list.
set repair_hold 0
