# qm_slice routed repair

# The routed repair swaps Vt on the paths into and out of the SRAMs under
# the same margin derates as repair_round (the setup and hold repair of
# placement and the clock tree), and then sets the constraints' own
# derates back: 10% on the macros' delays, 5% on their checks.
proc eco_macro_derates {on} {
    set macros [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
    set_timing_derate -late -cell_delay [expr {$on ? 1.283 : 1.10}] $macros
    set_timing_derate -late -cell_check [expr {$on ? 1.85 : 1.05}] $macros
}
