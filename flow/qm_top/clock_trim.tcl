# qm_top slice clock trim on global route parasitics
#
# The clock tree stage balances the slice clock pins on placement
# estimates, and in top_route_5 the routed pins of the outer columns came
# out up to 141 ps earlier than estimated: at sign-off u_slice_3's
# registers were clocked about 300 ps before the top's, which cost the
# lanes into u_slice_3 their setup and the paths out of it their hold. This
# step routes the clock tree stage's database globally, adds delay buffers
# in front of each early slice pin, legalizes them and writes the database
# that the global route stage starts from. It runs in a session of its
# own: in one session with the global route stage's repair, the repair
# stopped with EST-0104 (an inconsistent parasitics state) after the edits
# (top_route_6).

source flow/lib/common.tcl
load_stage $build_dir/4_cts.odb
set_dont_use $dont_use_place
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -resistance_aware -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing

source flow/qm_top/balance.tcl

# The goal of the slice pins is the register median less the slice's
# insertion delay, as at the clock tree stage, measured before any edit
set goal [expr {[register_median] - [slice_insertion]}]
note [format "slice clock goal %.1f ps (register median %.1f ps)" $goal [register_median]]

# Trim the port registers' leaves towards the 98th percentile of their
# arrivals, the goal of the clock tree stage's padding. Their leaves lie on
# the register tree, apart from the slice pins' branches.
set port_arrivals [lsort -real [lmap iterm [port_registers] {clock_arrival [iterm_pin $iterm]}]]
set port_goal [lindex $port_arrivals [expr {int(0.98 * ([llength $port_arrivals] - 1))}]]
lassign [port_arrival_summary] least mean largest count
note [format "port registers: %d from %.1f to %.1f ps, mean %.1f ps, goal %.1f ps" $count $least $largest $mean $port_goal]
set added [trim_port_leaves $port_goal]
incr added [trim_slice_pins $goal]
detailed_placement
check_placement -verbose
note "$added delay buffers added"
save_stage $build_dir/4_cts_trim.odb
