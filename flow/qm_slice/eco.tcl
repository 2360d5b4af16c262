# qm_slice timing repair

# Repair setup and then hold at every flow corner, and legalize the result.
# Setup is repaired with the macros' clock-to-output 40 ps later and their
# setup 40 ps longer, so that the paths into and out of the SRAMs keep the
# specification's 40 ps while every other path is repaired only to zero.
# The derates stand for the repair alone, and the constraints' own derates
# (10% on the macros' delays, 5% on their checks) are set again before
# hold is repaired or anything is reported.
proc repair_round {hold_margin} {
    set macros [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
    repair_design
    set_timing_derate -late -cell_delay 1.283 $macros
    set_timing_derate -late -cell_check 1.85 $macros
    repair_timing -setup -setup_margin $::setup_margin -repair_tns 100
    set_timing_derate -late -cell_delay 1.10 $macros
    set_timing_derate -late -cell_check 1.05 $macros
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
    detailed_placement
    check_placement -verbose
}
