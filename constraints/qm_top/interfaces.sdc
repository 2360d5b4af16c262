# qm_top interfaces

# Drive the inputs and load the outputs
# The flow sets views_without_drivers when it writes timing views, because a
# driver at a clock port would be counted into every arc of the views.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Count budgets from the mean clock arrivals
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# West edge, ingress
set enqueue_inputs [get_ports {enq_valid* enq_queue* enq_cell* enq_sop* enq_eop* enq_class*}]
set_input_delay {*}$core_outside -max 470 $enqueue_inputs
set_input_delay {*}$core_outside -min 0 $enqueue_inputs
set_output_delay {*}$core_outside -max 470 [get_ports enq_credit*]
set_output_delay {*}$core_outside -min 0 [get_ports enq_credit*]

# West edge, egress scheduler
set dequeue_inputs [get_ports {deq_valid* deq_queue*}]
set_input_delay {*}$core_outside -max 590 $dequeue_inputs
set_input_delay {*}$core_outside -min 0 $dequeue_inputs
set_output_delay {*}$core_outside -max 590 [get_ports deq_credit*]
set_output_delay {*}$core_outside -min 0 [get_ports deq_credit*]

# West edge, free pointers to ingress
set free_outputs [get_ports {free_valid* free_cell*}]
set_output_delay {*}$core_outside -max 470 $free_outputs
set_output_delay {*}$core_outside -min 0 $free_outputs
set_input_delay {*}$core_outside -max 470 [get_ports free_credit*]
set_input_delay {*}$core_outside -min 0 [get_ports free_credit*]

# East edge, buffer read
set pointer_outputs [get_ports ptr_*]
set_output_delay {*}$core_outside -max 530 $pointer_outputs
set_output_delay {*}$core_outside -min 0 $pointer_outputs

# North edge, AHB-Lite and HRESETn
# The fabric releases HRESETn on a fabric_clk edge, so it is timed as an AHB input.
set ahb_inputs [get_ports {fabric_rst_n hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# South edge, modes
set mode_inputs [get_ports {test_mode scan_enable mbist_mode}]
set_input_delay {*}$core_outside -max 400 $mode_inputs
set_input_delay {*}$core_outside -min 0 $mode_inputs
