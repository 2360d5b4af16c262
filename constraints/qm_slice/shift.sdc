# qm_slice scan shift mode

set core_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# Hold test_mode high as the top does, though nothing in the slice reads it
set_case_analysis 1 [get_ports test_mode]

# Hold scan_enable high so the chains shift and the clock gates stay open
set_case_analysis 1 [get_ports scan_enable]

# Hold mbist_mode low while the chains shift
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] interfaces.sdc]

# South edge, scan chains at the shift rate
set_input_delay {*}$core_outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min -30 [get_ports scan_out*]
