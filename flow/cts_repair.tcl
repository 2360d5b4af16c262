# Clock tree stage, repair

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/$::env(LEVEL)/eco.tcl
load_stage $build_dir/4_cts_tree.odb
set_dont_use $dont_use_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read the constraints again, so that port delays count from the built tree
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold
repair_round $hold_margin
global_connect
estimate_parasitics -placement
report_stage 4_cts
sta::redirect_file_append_begin $report_dir/4_cts.rpt
report_clock_skew
report_clock_latency -include_internal_latency
sta::redirect_file_end
save_stage $build_dir/4_cts.odb
