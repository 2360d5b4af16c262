# qm_top setup

set design qm_top
set build_dir build/qm_top
set macro_masters {}
set slice_views build/qm_slice/[expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "clocked"}]

# Take the slice's views from another folder, such as a published copy
if {[info exists ::env(SLICE_VIEWS_DIR)] && $::env(SLICE_VIEWS_DIR) ne ""} {
    set slice_views $::env(SLICE_VIEWS_DIR)
}
set extra_blocks [list qm_slice [dict create \
    lef $slice_views/qm_slice.lef \
    gds $slice_views/qm_slice.gds \
    SS $slice_views/qm_slice_ss.lib \
    TT $slice_views/qm_slice_tt.lib \
    FF $slice_views/qm_slice_ff.lib]]

# Synthesis, with the slice as a black box from its timing view
set rtl_files [concat [lsort [glob -nocomplain rtl/common/*.sv]] [lsort [glob -nocomplain rtl/top/*.sv]]]
set rtl_parameters {}
set keep_modules {qm_sync_2ff qm_reset_sync}
set synth_vts {LVT RVT}
set clock_period_ps 1176

# Map adders and incrementers on a Kogge-Stone carry. Yosys's ripple carry
# leaves each 32-bit drop counter increment seven OR5 stages deep, which
# is too slow for one core cycle at SS.
set carry_map kogge-stone

# Balance the logic (if -g) before abc maps it, and aim well under the
# period. Abc sees no wires, and with its default script and the period as
# target it folds the prefix carry back into a chain of OR5 gates.
set abc_delay_ps 400
set abc_script {+strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;if,-g;strash;&get,-n;&dch,-f;&nf,{D};&put;buffer;upsize,{D};dnsize,{D};stime,-p}

set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
}

# Timing views
set flow_corners {SS FF}
set flow_vts {LVT RVT SLVT}
set slvt_share_max 0.32
set sdc_flow {constraints/qm_top/func.sdc}
set mode_ports {test_mode scan_enable mbist_mode}

# Floorplan: slices in four columns and two rows, strips around them
set aspect 2.5
set slice_columns 4
set slice_rows 2
set channel 8.0
set strip_west 12.0
set strip_east 12.0
set strip_north 30.0
set strip_south_min 12.0
set core_margin 1.08
set macro_halo 1.0
set macro_orientations {R0}
set tap_distance 25

# Fences: each group of registers and the logic in front of it, sized for
# this density and kept this far inside its strip. Global placement pads
# every cell by two sites, which brings a fence of 35% to 46% against its
# target of 50%, and the repair inside timing-driven placement then has no
# room to grow a cell. At 30% the padded fill is about 40%.
set fence_density 0.30
set fence_inset 3.0
set fence_width_min 8.0

# Pins by edge, in order along the edge (south to north, west to east), and
# the pitch of the pins that stand together beside the logic they serve
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_group_pitch 1.0
set pins_west {enq_* deq_* free_*}
set pins_east {ptr_*}
set pins_north {fabric_clk fabric_rst_n h*}
set pins_south {scan_in* scan_out* slice_scan_in* slice_scan_out* scan_enable test_mode mbist_mode core_rst_n core_clk}
set clock_port core_clk

# Power grid: M7 straps join the slices' M6 pins, M8 and M9 carry the mesh.
# Each layer lists its stripe sets, each a VDD strap and a VSS strap one
# spacing apart, repeated at the pitch. M8 and M9 carry no signal, and the
# deck allows them 2 um at most, so the mesh takes more straps rather than
# wider ones: four straps of each rail under each column of 16 um bumps on
# M9 (centres 22, 26, 30 and 34 um for VDD, 20 um further for VSS, every
# 40 um), and a pair every 10.8 um on M8. The routed top of top_route_2, with
# one M9 strap of each rail a bump column and an M8 pair every 21.6 um,
# dropped 3.4% against the top's 2% share.
set rail_width 0.018
set rail_pitch 0.54
set strap_m7 {{width 0.544 spacing 0.32 pitch 10.8 offset 2.0}}
set strap_m8 {{width 1.6 spacing 1.6 pitch 10.8 offset 4.0}}
set strap_m9 {}
foreach offset {0.92 4.92 8.92 12.92} {
    lappend strap_m9 [list width 1.6 spacing 18.4 pitch 40.0 offset $offset]
}
set supply_pin_layer M9

# Scan
set scan_chains 4
set scan_balance 0.10
set scan_enable_port scan_enable
set scan_in_ports {scan_in*}
set scan_out_ports {scan_out*}
# Walk the scan flops in bands about as tall as a strip. The fences put the
# flops in a few clusters spread over the whole die width, and in bands of
# a few rows every band would cross the die, which strings hundreds of
# 800 um nets onto the flops' outputs.
set scan_band 30.0
set sync_first_stage {*/meta_reg}

# Placement
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* ICG* DHL* DLL*}
set place_density 0.50
set setup_margin 0.0
set hold_margin 10.0

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
# Estimate clock wires as M7, where the router takes the long tree nets.
# On the routed database of top_route_5 at SS, the register median read
# 961.1 ps with M5 estimates, 889.8 ps with M7 and 888.4 ps routed, and the
# slice clock pins read 29 to 141 ps late with M5 and from 64 ps early to
# 44 ps late with M7.
set clock_wire_layer M7
# Estimate signal wires as the mean of M2 and M4 across and of M3 and M5
# upright, the layers that carry nine tenths of the top's routed signal
# wire. The long horizontal runs in the strips route on M2, and with M4
# alone across, the estimate of a net of 100 um or more came out at half
# its routed wire delay or less for one net in ten (median 0.92); with the
# four layers it came out at 0.72 or more (median 1.05) on the global
# route of top_gr_11. A free-cell return from u_slice_3 read +114.7 ps on
# the old estimate and -24.1 ps routed, over 500 um of M2.
set signal_wire_layers {M2 M3 M4 M5}
set clock_cluster_size 12
set clock_cluster_diameter 20
set macro_clock_pins {core_clk}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
# Leave M7 its full capacity. It is the only layer that crosses a slice
# and carries under 2% of its capacity. On a top placed on the clocked
# views of slice_route_9, a global route with M7 free took setup from
# -42.0 ps to -4.7 ps, and its M7 over the slices from 331 um to 530 um.
set layer_adjustment {M2 0.50 M3 0.35 M4 0.25 M5 0.20 M6 0.20 M7 0.0}

# Take a scratch build folder from the environment
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
