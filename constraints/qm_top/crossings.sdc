# qm_top asynchronous inputs and crossings

# Core reset
# core_rst_n is asserted asynchronously and released through the reset
# synchronizer. Bound its paths to one core period and drop their hold
# check, since the pin has no clock.
set_max_delay -ignore_clock_latency 1176 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Register crossing, fabric_clk to core_clk
# The request crosses through a synchronizer, and the transfer is held until
# the acknowledge. Bound every path to one core period, so that the held data
# settles before the synchronized request captures it, and drop the hold check
# between the unrelated clocks.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Register crossing and status, core_clk to fabric_clk
# The acknowledge, core_ready and mbist_mode cross through synchronizers, and
# the read data is held until the fabric side has taken it. Bound every path
# to one core period, the shorter of the two, and drop the hold check.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
