# Routed extraction stage

source flow/lib/common.tcl
# The routed database by default; the top's second routed repair extracts
# the database of the first (EXTRACT_STAGE=6_eco)
set extract_stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "5_route"}]
load_stage $build_dir/$extract_stage.odb

# Extract in a session of its own, because extraction drops the router's
# patches from the database in memory, and write only the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$extract_stage.spef
note "wrote $build_dir/$extract_stage.spef"
