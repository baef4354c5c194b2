source flow/common.tcl
read_db $::env(EXTRACT_DB)

# The extractor drops the router's patches from the block it works on, so it
# runs in a session of its own that saves nothing but the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
