# qm_slice timing repair

# Repair setup and then hold at every flow corner, and legalize the result
proc repair_round {hold_margin} {
    repair_design
    repair_timing -setup -setup_margin $::setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
    detailed_placement
    check_placement -verbose
}
