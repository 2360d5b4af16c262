# qm_top clocks and margins

# Define core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Define fabric_clk
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

# Set the uncertainty of both
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05
