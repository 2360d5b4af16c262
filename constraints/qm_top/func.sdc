# qm_top functional mode

set core_period 1176
set fabric_period 2500
source [file join [file dirname [info script]] clocks.sdc]

# Hold test_mode low so the core reset goes through its synchronizer
set_case_analysis 0 [get_ports test_mode]

# Hold scan_enable low so the flops take their functional data
set_case_analysis 0 [get_ports scan_enable]

# Hold mbist_mode low so the slices run and the BIST sequencer stays idle
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] interfaces.sdc]

# South edge, scan chains
# The last flop of each chain drives its scan output in every mode, so the
# chain ports keep a budget outside shift too. The outputs are timed against
# core_clk. The stitcher walks the fabric_clk flops last, so chains 0 to 2
# end on core_clk flops and chain 3 on the fabric_clk flop that the walk
# reaches last, which depends on the placement (hrdata[3]_reg in the routed
# top). Its path to scan_out[3] falls under the fabric_clk to core_clk bound
# of the register crossing below, and nothing reads that port outside shift.
set scan_inputs [get_ports {scan_in* slice_scan_in*}]
set_input_delay {*}$core_outside -max 400 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out* slice_scan_out*}]
set_output_delay {*}$core_outside -max 400 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

source [file join [file dirname [info script]] crossings.sdc]
