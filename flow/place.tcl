# Placement stage

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
load_stage $build_dir/2_floorplan.odb
set_dont_use $dont_use_place

# Remove the synthesis buffers, which the repair below replaces by sized ones
remove_buffers
note "[llength [[ord::get_db_block] getInsts]] instances after removing buffers"

# Place once without timing to find where the flops sit
global_placement -density $place_density -pad_left 1 -pad_right 1
note "first global placement done"

# Stitch the scan chains by location
lassign [stitch_scan_chains $scan_chains $scan_in_ports $scan_out_ports $sync_first_stage $lockup_cell $scan_band] \
    longest shortest lockups
set scan_faults [expr {$shortest < (1.0 - $scan_balance) * $longest}]

# Buffer the ports, then place again with timing
buffer_ports -inputs -outputs
global_placement -timing_driven -incremental -density $place_density -pad_left 1 -pad_right 1
note "timing-driven global placement done"

# Put each port buffer back at its pin, which the timing-driven placement
# pulls towards its loads
set moved [port_buffers_to_pins]
estimate_parasitics -placement
note "$moved port buffers put at their pins"

# Repair slew, capacitance and fanout, then setup
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
note "repair done"

# Legalize, then repair the paths that legalization lengthened and
# legalize the few cells that moved
detailed_placement
improve_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report and check the design for CI
set figures [report_stage 3_place]
set faults [dict create \
    slvt [expr {[dict get $figures slvt] > $slvt_share_max}] \
    unconstrained [unconstrained_endpoints] \
    unmatched $unmatched_constraints \
    macros [illegal_macros $macro_orientations] \
    supplies [unconnected_supplies] \
    scan $scan_faults]
note "checks: $faults"
if {[tcl::mathop::+ {*}[dict values $faults]]} {
    save_stage $build_dir/3_place-failed.odb
    exit 1
}
save_stage $build_dir/3_place.odb
