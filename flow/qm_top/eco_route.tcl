# qm_top routed buffer repair

source flow/lib/common.tcl

# Take the database of the Vt swaps (flow/eco.tcl), which this last step of
# the routed repair stage writes over
load_stage $build_dir/6_eco.odb
set_dont_use $dont_use_place
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Time the crossings' hold as in shift mode. There the tester drives
# core_clk and fabric_clk in phase, and core_rst_n with the shift clock,
# counted from the mean register arrival, so the paths between the clocks
# and from core_rst_n keep their hold checks, while the functional
# constraints drop them. With the two clocks in phase at time zero, the
# functional periods give the same zero-cycle hold check between the
# domains. Both trees are about 970 ps deep at SS, and the 5% derates on
# both left the crossings up to 73 ps short of hold in shift on the
# clock tree stage's parasitics. The bounds of the crossings stay as they
# are, so the hold buffers that this adds cannot break a functional path.
unset_path_exceptions -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
unset_path_exceptions -hold -from [get_ports core_rst_n]
set_input_delay -min 0 {*}$core_outside [get_ports core_rst_n]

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
# Repair slew and capacitance to their limits. Margins of 20% here
# (top_route_4) put BUFx2 repeaters on the long lane nets, and the routed
# top missed setup by 105.4 ps on the lanes into u_slice_3; at the clock
# tree stage, on placement estimates, the same margins gave a 210 ps miss.
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100
# Hold keeps the flow's 10 ps margin here too: the detailed route that
# follows moved hold by up to 30 ps at SS after a 6 ps margin (so_top_2)
repair_timing -hold -hold_margin 10.0 -max_buffer_percent 10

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
