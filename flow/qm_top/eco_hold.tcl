# qm_top hold buffers at the slice pins
#
# The last routed pass of the top's repair stage, after the targeted pass
# (flow/qm_top/eco_touch.tcl), a new extraction and the Vt swaps one corner
# at a time (flow/qm_top/eco_corner.tcl). Those swaps leave the hold misses
# whose every cell is already of the slowest Vt: on top_route_12's
# database, sign-off (so_split2) found 18 slice input pins short of hold at
# FF, down to -6.0 ps at u_slice_7/cfg_data[14] (column_cfg_data[62]_reg
# through one BUFx2 and one INVx2, both RVT), one at SS and one at TT,
# after the clock edits of the targeted pass moved the slices' clock pins.
# Each slice input pin with less than hold_pin_margin ps of hold at SS or
# FF, where its SS setup slack leaves room, gets one RVT buffer just outside
# the slice, in front of the pin. Each corner is timed in a session of its
# own, as sign-off times it:
#   HOLD_PASS=FF  lists the pins short of hold at FF
#   HOLD_PASS=SS  lists them at SS, buffers both lists and routes

source flow/lib/common.tcl
source flow/qm_top/long_wires.tcl
source flow/qm_top/reroute.tcl
set hold_pass $::env(HOLD_PASS)
set hold_pin_margin 3.0
set hold_buffer BUFx2_ASAP7_75t_R
# SS setup slack that a buffer may take at a pin
set hold_setup_room 60.0

read_db $build_dir/6_eco.odb
read_kit_libs [list $hold_pass]
set clock_tree_built 1
read_constraints
set_parasitics
read_spef $build_dir/6_eco.spef
set_propagated_clock [all_clocks]
note [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $hold_pass [worst_slack -max] [worst_slack -min]]

# The slice input pins short of hold, with their hold and setup slack
proc short_pins {} {
    set pins {}
    foreach pin [get_pins u_slice_*/*] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set hold [get_property $pin slack_min]
        if {[string is double -strict $hold] && $hold < $::hold_pin_margin} {
            lappend pins [get_full_name $pin] $hold [get_property $pin slack_max]
        }
    }
    return $pins
}
set list_file $build_dir/eco_hold_ff.txt
if {$hold_pass eq "FF"} {
    set channel [open $list_file w]
    foreach {name hold setup} [short_pins] {
        puts $channel [list $name $hold]
    }
    close $channel
    note "[llength [split [string trim [exec cat $list_file]] \n]] slice pins short of hold at FF listed in $list_file"
    exit 0
}

# Gather both corners' pins. The slices' scan inputs come from the top's
# scan input ports, whose budgets count from the register nearest the mean
# clock arrival; the flow's constraints leave the mode pins free, so its
# register set and that reference differ from sign-off's, and the flow read
# these pins 48 ps or more better at FF than sign-off (u_slice_3/scan_in[4]:
# +47.8 ps against -0.8 ps in so_split2). Every one of them is buffered,
# since their setup slack is over 390 ps at SS.
set wanted [dict create]
foreach {name hold setup} [short_pins] {
    dict set wanted $name [list SS $hold]
}
foreach pin [get_pins u_slice_*/scan_in*] {
    if {![dict exists $wanted [get_full_name $pin]]} {
        dict set wanted [get_full_name $pin] [list scan [format %.1f [get_property $pin slack_min]]]
    }
}
set channel [open $list_file]
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} {
        continue
    }
    lassign $line name hold
    dict lappend wanted $name FF $hold
}
close $channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
eco_snapshot
set added 0
set skipped {}
dict for {name holds} $wanted {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup < $hold_setup_room} {
        lappend skipped "$name (setup [format %.1f $setup] ps)"
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    lassign [outside_slices [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] bx by
    insert_buffer -buffer_cell $hold_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location [list $bx $by] -buffer_name slice_hold -net_name slice_hold_net
    note [format "%s: hold %s, SS setup %.1f ps, buffer at %.1f %.1f" $name $holds $setup $bx $by]
    incr added
}
note "$added slice pins buffered for hold, skipped for want of setup: $skipped"
if {$added == 0} {
    save_stage $build_dir/6_eco.odb
    exit 0
}
eco_reroute eco_hold
