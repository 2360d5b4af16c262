# qm_slice functional mode

set core_period 1176
source [file join [file dirname [info script]] clocks.sdc]

# Hold test_mode low as the top does, though nothing in the slice reads it
set_case_analysis 0 [get_ports test_mode]

# Hold scan_enable low so the flops take functional data and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_enable]

# Hold mbist_mode low so the functional ports drive the macros
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] interfaces.sdc]

# South edge, scan chains
# The last flop of each chain drives scan_out in every mode, so the chain
# ports keep the budgets of the other south pins outside shift.
set_input_delay {*}$core_outside -max 520 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 400 [get_ports scan_out*]
set_output_delay {*}$core_outside -min -30 [get_ports scan_out*]
