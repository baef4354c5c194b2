# CLOCK TREE
# The spine's steering fences and the west end's fence only guide placement.
set drop_fences 1
