# qm_top global routing stage

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/qm_top/eco.tcl
load_stage $build_dir/4_cts_trim.odb
set_dont_use $dont_use_place
set_propagated_clock [all_clocks]
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Route resistance-aware. The lane nets between the stations and the slices
# of the far columns run 400 to 600 um along the strips, and on the router's
# default layers (M2 and M3 in the strips) they lost up to 440 ps against
# placement.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
proc route_globally {report} {
    utl::teeStringBegin
    global_route -resistance_aware -congestion_iterations 50 -congestion_report_file $report -allow_congestion -verbose
    set text [utl::teeStringEnd]
    estimate_parasitics -global_routing
    return $text
}
route_globally $report_dir/congestion.rpt
note [format "global route done: setup WNS %.1f ps" [worst_slack -max -corner [lindex $flow_corners 0]]]

# Repair on the route's parasitics, then route every net again, in two
# rounds. The router's incremental updates during the repair stopped this
# stage with GRT-0228 (an edge usage of 65,535) and GRT-0183 (a heap
# underflow in the 3D maze route of a changed net running round a slice),
# so the repair never calls the router. Read the route's parasitics back
# over placement estimates: the nets that the repair changes are estimated
# from placement until the next route. Those estimates miss the detours
# round the slices, and the legalization after the repair moves a buffer
# that repair_design put over a slice by up to 68 um, so one round read
# +1.9 ps on its own estimates and -51.9 ps after the next route
# (top_route_10). The second round repairs what that route shows.
source flow/qm_top/long_wires.tcl
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -global_routing -spef_file $build_dir/5_global_route_$round.spef
    estimate_parasitics -placement
    foreach corner $flow_corners {
        read_spef -corner $corner $build_dir/5_global_route_${round}_$corner.spef
    }
    note [format "round %d: route's parasitics read back: setup WNS %.1f ps, hold WNS %.1f ps, %d pins over their slew limit" \
        $round [worst_slack -max -corner [lindex $flow_corners 0]] [worst_slack -min] [dict size [slew_violators]]]

    # Split the long wires over the slew limit before repair_design buffers
    # them, so that the buffer stands in a channel beside the slices
    split_long_wires
    repair_round $hold_margin
    set text [route_globally $report_dir/congestion_repair_$round.rpt]
    note [format "round %d: routed again: setup WNS %.1f ps" $round [worst_slack -max -corner [lindex $flow_corners 0]]]
}
global_connect

# Write the final route's parasitics for the reports that read this stage
estimate_parasitics -global_routing -spef_file $build_dir/5_global_route.spef

# Report the slice clock pins, which flow/qm_top/clock_trim.tcl trimmed on
# a first global route, on the final global route
source flow/qm_top/balance.tcl
set goal [expr {[register_median] - [slice_insertion]}]
foreach pin [slice_clock_pins] {
    note [format "%s: %.1f ps, goal %.1f ps (register median less the slice insertion)" \
        [get_full_name $pin] [clock_arrival $pin] $goal]
}

lassign [port_arrival_summary] least mean largest count
note [format "port registers: %d from %.1f to %.1f ps, mean %.1f ps, so %.1f ps early and %.1f ps late at most" \
    $count $least $largest $mean [expr {$mean - $least}] [expr {$largest - $mean}]]

report_stage 5_global_route

# Go on to detailed routing only without overflow and with setup nearly met.
# The floor allows what the routed repair stage has recovered: from -89.1 ps
# after detailed routing to -6.2 ps in top_route_2.
set overflow [global_route_overflow $text]
set wns_floor -55.0
set wns [worst_slack -max -corner [lindex $flow_corners 0]]
if {$overflow != 0 || $wns < $wns_floor} {
    note "stopping before detailed routing: overflow $overflow, WNS [format %.1f $wns] ps (floor $wns_floor)"
    save_stage $build_dir/5_global_route-failed.odb
    exit 1
}
save_stage $build_dir/5_global_route.odb
