# Floorplan stage

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

# Read the netlist
read_kit_lefs
read_kit_libs
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

# Swap in scan flops before anything is placed
swap_scan_flops $scan_enable_port

# Size the die, place macros and pins, insert taps, build the grid
source flow/$::env(LEVEL)/floorplan.tcl

# Give every constant its own tie cell
foreach {cell pin} [concat $tie_low $tie_high] {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout $library/$cell/$pin
}
global_connect

# Check the macros and supplies
set faults [expr {[illegal_macros $macro_orientations] + [unconnected_supplies 0]}]
report_stage 2_floorplan
if {$faults} {
    note "$faults macro or supply faults"
    save_stage $build_dir/2_floorplan-failed.odb
    exit 1
}
save_stage $build_dir/2_floorplan.odb
