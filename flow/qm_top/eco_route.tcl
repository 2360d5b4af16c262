# qm_top routed buffer repair

source flow/lib/common.tcl

# Take the database of the Vt swaps (flow/eco.tcl), which this last step of
# the routed repair stage writes over
load_stage $build_dir/6_eco.odb
set_dont_use $dont_use_place
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Time on the routed parasitics. The Vt swaps of the eco stage moved no
# wire, so the extraction of the routed database still holds.
foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/5_route.spef
}
report_stage 6_eco

# Repair what the swaps left, with the router following each change
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin 6.0 -max_buffer_percent 10

# Legalize only the new and resized cells, so that the others keep their
# wires
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
note "[expr {[llength [$block getInsts]] - [dict size $masters]}] new instances, [llength $locked] locked"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
global_connect
note "repair done, routing again"

# Route in detail
detailed_route -output_drc $report_dir/eco_route_drc.rpt -drc_report_iter_step 1 -verbose 1
set violations [detailed_route_num_drvs]
note "detailed route done with $violations violations"
if {$violations > 0} {
    save_stage $build_dir/6_eco_route-failed.odb
    exit 1
}
save_stage $build_dir/6_eco.odb
