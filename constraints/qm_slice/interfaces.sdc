# qm_slice interfaces

# Drive the inputs and load the outputs
# The flow sets views_without_drivers when it writes the slice's timing views,
# because a driver at core_clk would be counted into every arc of the views.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Count budgets from the mean core_clk arrival
# The lane budgets are the Thunersee-QM plan's figures for the 800 um hop
# (section Slice port budgets): 640 ps on the west inputs and 560 ps on the
# west and east outputs. The broadcast inputs and the north and south
# outputs keep 520 ps and 400 ps, since the top registers them above each
# slice column.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# West edge, ingress and scheduler
# The min output delay of -30 ps is the hold that the top's register needs
# after the edge, so every output must stay steady that long.
set west_inputs [get_ports {enq_valid enq_queue* enq_cell* enq_sop enq_eop enq_class* deq_valid deq_queue* free_credit}]
set_input_delay {*}$core_outside -max 640 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set west_outputs [get_ports {enq_credit deq_credit free_valid free_cell*}]
set_output_delay {*}$core_outside -max 560 $west_outputs
set_output_delay {*}$core_outside -min -30 $west_outputs

# West edge, reset pipeline
set_input_delay {*}$core_outside -max 520 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# East edge, buffer read
set east_outputs [get_ports ptr_*]
set_output_delay {*}$core_outside -max 560 $east_outputs
set_output_delay {*}$core_outside -min -30 $east_outputs

# North edge, timestamp, configuration and events
set north_inputs [get_ports {timestamp* cfg_valid cfg_address* cfg_data*}]
set_input_delay {*}$core_outside -max 520 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set north_outputs [get_ports {drop_valid drop_class* error_parity}]
set_output_delay {*}$core_outside -max 400 $north_outputs
set_output_delay {*}$core_outside -min -30 $north_outputs

# South edge, BIST bus and modes
set south_inputs [get_ports {bist_valid bist_write bist_address* bist_pattern* bist_clear bist_end mbist_mode test_mode scan_enable}]
set_input_delay {*}$core_outside -max 520 $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set south_outputs [get_ports {bist_fail* bist_done}]
set_output_delay {*}$core_outside -max 400 $south_outputs
set_output_delay {*}$core_outside -min -30 $south_outputs
