# Global routing stage

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/$::env(LEVEL)/eco.tcl
load_stage $build_dir/4_cts.odb
set_dont_use $dont_use_place
set_propagated_clock [all_clocks]
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Route globally with the layer adjustments
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose
set text [utl::teeStringEnd]
estimate_parasitics -global_routing
note "global route done"

# Repair on global-route parasitics, then reroute the changed nets
global_route -start_incremental
repair_round $hold_margin
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_stage 5_global_route

# Go on to detailed routing only without overflow and with setup nearly met
set overflow [global_route_overflow $text]
set wns_floor -30.0
set wns [worst_slack -max -corner [lindex $flow_corners 0]]
if {$overflow != 0 || $wns < $wns_floor} {
    note "stopping before detailed routing: overflow $overflow, WNS [format %.1f $wns] ps (floor $wns_floor)"
    save_stage $build_dir/5_global_route-failed.odb
    exit 1
}
save_stage $build_dir/5_global_route.odb
