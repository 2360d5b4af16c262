# Deliberate test bug: slow macros

# Triple the late delay of every macro arc, so paths out of the macros lose
# far more than the 40 ps margin.
set_timing_derate -late -cell_delay 3.0 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
