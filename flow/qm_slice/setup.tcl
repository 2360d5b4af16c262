# qm_slice setup

set design qm_slice
set build_dir build/qm_slice
set macro_masters {fakeram7_256x32 fakeregfile_128x64}
set extra_blocks {}

# Synthesis
set rtl_files [concat [lsort [glob -nocomplain rtl/slice/*.sv]] [lsort [glob -nocomplain rtl/common/*.sv]]]
set rtl_parameters {}
if {[info exists ::env(DROP_WALKS)]} {
    set rtl_parameters [list DROP_WALKS $::env(DROP_WALKS)]
}
set keep_modules {}
set synth_vts {LVT RVT}
set clock_period_ps 1176

# Keep the ripple carry, since a parallel-prefix map adds 531 cells and the
# slice meets timing without it
set carry_map ripple
set abc_delay_ps $clock_period_ps
set abc_script {}

set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
}

# Timing views
set flow_corners {SS FF}
set flow_vts {LVT RVT SLVT}
set slvt_share_max 0.32
set sdc_flow {constraints/qm_slice/func.sdc}
set mode_ports {test_mode scan_enable mbist_mode}

# Floorplan
set utilization 0.52
set aspect 1.5
set cell_growth 1.115
set core_margin 1.08
set macro_halo 1.0
set macro_orientations {R0 MY}
set tap_distance 25

# Macro row along the south edge, west to east: role, orientation and the
# gap to the next macro. MY turns the pins east, so each pair faces one
# pin channel and the pairs stand back to back.
set macro_y 2.16
set pin_channel 10.0
set back_gap 1.08
set macro_row {
    head  MY channel
    tail  R0 back
    bank0 MY channel
    bank1 R0 back
    bank2 MY channel
    bank3 R0 end
}

# Pins by edge, in order along the edge (south to north, west to east)
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pins_west {free_* core_rst_n core_clk deq_* enq_*}
set pins_east {ptr_*}
set pins_north {timestamp* cfg_* drop_* error_parity}
set pins_south {scan_in* scan_out* scan_enable test_mode mbist_mode bist_*}
set clock_port core_clk

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set supply_pin_layer M6

# Scan
set scan_chains 8
set scan_enable_port scan_enable
set scan_in_ports {scan_in*}
set scan_out_ports {scan_out*}
set scan_band 2.16
set scan_balance 0.10
set sync_first_stage {*/meta_reg}

# Placement
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* ICG* DHL* DLL*}
set place_density 0.62
set setup_margin 0.0
# Margins are in ps, the Liberty time unit: the routed slice missed hold
# at FF by 7.6 ps when repaired to zero after the clock tree
set hold_margin 10.0

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set signal_wire_layers {M3 M4}
set clock_cluster_size 12
set clock_cluster_diameter 20
set macro_clock_pins {clk rclk wclk}

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Reserve more of M2 and M3, where the first global route put 60% and 46%
# of the demand while M5 and M6 carried 12% and 19%, so that the detailed
# router spends less time at the crowded pins.
set layer_adjustment {M2 0.65 M3 0.45 M4 0.25 M5 0.15 M6 0.15}

# Take a scratch build folder or source list from the environment
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
if {[info exists ::env(RTL_FILES)]} {
    set rtl_files $::env(RTL_FILES)
}
if {[info exists ::env(SDC_FILES)]} {
    set sdc_flow $::env(SDC_FILES)
}
