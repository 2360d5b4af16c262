# Routed extraction stage

source flow/lib/common.tcl
load_stage $build_dir/5_route.odb

# Extract in a session of its own, because extraction drops the router's
# patches from the database in memory, and write only the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
note "wrote $build_dir/5_route.spef"
