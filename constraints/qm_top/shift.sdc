# qm_top scan shift mode

# Both clocks come from the tester at the shift rate and in phase, so the
# paths between them are timed as synchronous. A chain passes from one clock
# to the other only through a lockup latch.
set core_period 10000
set fabric_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# Hold test_mode high so the reset pin bypasses its synchronizer
set_case_analysis 1 [get_ports test_mode]

# Hold scan_enable high so the chains shift
set_case_analysis 1 [get_ports scan_enable]

# Hold mbist_mode low while the chains shift
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] interfaces.sdc]

# South edge, scan chains at the shift rate
set scan_inputs [get_ports {scan_in* slice_scan_in*}]
set_input_delay {*}$core_outside -max 3000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out* slice_scan_out*}]
set_output_delay {*}$core_outside -max 3000 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# South edge, core reset
# With test_mode high the tester drives core_rst_n with the shift clock, so
# it is timed as a core_clk input.
set_input_delay {*}$core_outside -max 400 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
