source $::env(PROJECT_DIR)/flow/open.tcl
open_stage $::env(FROM)

# PARASITICS
# The database is not saved, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(FROM).spef
