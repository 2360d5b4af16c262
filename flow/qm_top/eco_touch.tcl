# qm_top targeted routed repair
#
# The last routed pass of the top's repair stage. It takes the database of
# the Vt swaps on the extraction of the first routed pass (6_eco.odb with
# 6_eco.spef, whose wires the swaps did not move) and makes only the edits
# that sign-off of top_route_11 (so_top_9) showed to be needed, each of
# them measured on that extraction before any edit:
#   - port skew: the clock leaves of the lane port registers that reach
#     more than port_leaf_early ps before the registers' mean arrival get
#     delay buffers ahead of their leaf buffer (so_top_9: 12 of 543 port
#     registers, all on clknet_leaf_9_core_clk_regs, 73.1 ps early against
#     the 58.8 ps limit);
#   - clock slew: a register clock pin over clock_pin_slew ps gets a buffer
#     of its own at the pin (so_top_9: column_cfg_data[61]_reg/CLK at
#     64.9 ps at TT against 60 ps);
#   - slew: a clock tree wire whose far end is over the slew limit gets a
#     buffer half way along its route (so_top_9: wire11890/A at 417 ps and
#     wire11891/A at 367.7 ps at SS against 320 ps, at the ends of two
#     parallel branches of 66 fF each), and the driver of any other pin over
#     the limit gets the next stronger cell of its kind.
# Unlike the second pass of flow/qm_top/eco_route.tcl, which diverged in
# top_route_11, it runs no resizer repair: the lift of each leaf is bounded
# by the setup and hold slack around its registers, and the Vt swaps on the
# next extraction take up what the new wires move.

source flow/lib/common.tcl
source flow/qm_top/long_wires.tcl
source flow/qm_top/reroute.tcl
load_stage $build_dir/6_eco.odb
set_dont_use $dont_use_place
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/6_eco.spef
}
source flow/qm_top/balance.tcl
note [format "before the edits: setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
eco_snapshot

# Slack of a register's data and scan inputs (hold) and of the paths that
# its output launches (setup), over every register on a net
proc leaf_room {net} {
    set setup 1e9
    set hold 1e9
    foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {![$sink isInputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach other [$inst getITerms] {
            if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set pin [iterm_pin $other]
            if {[$other isOutputSignal]} {
                set slack [get_property $pin slack_max]
                if {[string is double -strict $slack] && abs($slack) < 1e6} {
                    set setup [expr {min($setup, $slack)}]
                }
            } elseif {[$other isInputSignal]} {
                set slack [get_property $pin slack_min]
                if {[string is double -strict $slack] && abs($slack) < 1e6} {
                    set hold [expr {min($hold, $slack)}]
                }
            }
        }
    }
    return [list $setup $hold]
}

# Port skew. Leaves more than port_leaf_early ps before the mean get delay
# buffers towards port_leaf_aim ps before it, each buffer counted at the
# step that one BUFx4 adds at SS (about 26 ps on the flow's extraction of
# top_route_11, about 15 ps at FF). The flow's SS arrivals spread wider
# than sign-off's (so_top_9: 88.0 ps early here where sign-off read
# 73.1 ps), so the aim leaves room under the limit. A lift keeps 10 ps of
# setup on the paths that the leaf's registers launch. Their hold is left
# to the Vt swaps that follow on the next extraction: on top_route_11 the
# least hold slack at these registers' inputs was 10.8 to 14.6 ps, all on
# scan inputs from their chain neighbours.
set port_leaf_early 60.0
set port_leaf_aim 30.0
set port_leaf_buffer_step 26.0
set arrivals {}
set leaves [dict create]
foreach iterm [port_registers] {
    set arrival [clock_arrival [iterm_pin $iterm]]
    lappend arrivals $arrival
    dict lappend leaves [[$iterm getNet] getName] $arrival
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
note [format "port registers: %d from %.1f to %.1f ps, mean %.1f ps" [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
set leaf_edits {}
dict for {name leaf_arrivals} $leaves {
    set earliest [tcl::mathfunc::min {*}$leaf_arrivals]
    if {$mean - $earliest <= $port_leaf_early} {
        continue
    }
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set input [expr {$driver eq "NULL" ? "NULL" : [[$driver getInst] findITerm A]}]
    if {$input eq "NULL"} {
        note "leaf $name: no buffer drives it, left alone"
        continue
    }
    lassign [leaf_room $net] setup hold
    set wanted [expr {$mean - $earliest - $port_leaf_aim}]
    set allowed [expr {min($wanted, $setup - 10.0)}]
    set count [expr {max(0, int(round($allowed / $port_leaf_buffer_step)))}]
    note [format "leaf %s: %d port registers from %.1f ps before the mean, setup room %.1f ps, hold room %.1f ps, %d delay buffers" \
        $name [llength $leaf_arrivals] [expr {$mean - $earliest}] $setup $hold $count]
    if {$count > 0} {
        lappend leaf_edits [iterm_pin $input] $count
    }
}

# Register clock pins over the clock slew limit. The limit is judged at TT;
# the flow reads SS, where so_top_9's 64.9 ps pin read 72.3 ps.
set clock_pin_slew 66.0
set clock_pin_edits {}
foreach pin [all_registers -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![$master isBlock] && [get_property $pin slew_max] > $clock_pin_slew} {
        lappend clock_pin_edits $pin
        note [format "clock pin %s at %.1f ps gets a buffer of its own" [get_full_name $pin] [get_property $pin slew_max]]
    }
}

# Pins over the slew limit: single-load clock wires of 60 um or more and
# single-load wires from a slice pin are split half way along their route
# (so_top_9: split_wire15282/A at 321.3 ps at SS behind a u_slice_6 output),
# other drivers upsized
proc drive_strength {name} {
    if {![regexp {^[A-Z0-9]+x([p0-9]+)f?_} $name -> size]} {
        return -1
    }
    set size [string map {p .} $size]
    return [expr {[string index $size 0] eq "." ? double("0$size") : double($size)}]
}
proc stronger_master {master} {
    set name [$master getName]
    if {![regexp {^([A-Z0-9]+)x[p0-9]+f?_(ASAP7_75t_[A-Z]+)$} $name -> kind suffix]} {
        return ""
    }
    set strength [drive_strength $name]
    set best ""
    set best_strength 1e9
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            set candidate_name [$candidate getName]
            if {![regexp "^${kind}x\[p0-9\]+f?_${suffix}\$" $candidate_name]} {
                continue
            }
            set barred 0
            foreach pattern $::dont_use_place {
                set barred [expr {$barred || [string match $pattern $candidate_name]}]
            }
            set candidate_strength [drive_strength $candidate_name]
            if {!$barred && $candidate_strength > $strength && $candidate_strength < $best_strength && [llength [get_lib_cells -quiet */$candidate_name]]} {
                set best $candidate
                set best_strength $candidate_strength
            }
        }
    }
    return $best
}
# Clock wires are split only with ECO_SPLIT_CLOCK=1 (see below)
set split_clock_wires [expr {[info exists ::env(ECO_SPLIT_CLOCK)] && $::env(ECO_SPLIT_CLOCK)}]
set clock_splits {}
set upsized {}
foreach {name slew} [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "pin $name over its slew limit is not found"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[get_property $pin direction] eq "output"} {
        set driver $iterm
    } else {
        set driver [[$iterm getNet] getFirstOutput]
    }
    set net [$driver getNet]
    lassign [$driver getAvgXY] found dx dy
    lassign [$iterm getAvgXY] found px py
    set distance [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]
    set inst [$driver getInst]
    # A clock wire, and a wire from a slice pin, whose driver cannot grow
    if {[$iterm isInputSignal] && [llength [$net getITerms]] == 2 &&
        (([$net getSigType] eq "CLOCK" && $distance >= $split_distance && $split_clock_wires) || [[$inst getMaster] isBlock])} {
        lappend clock_splits [list $net $driver $iterm $name $slew $distance]
        continue
    }
    if {[lsearch -exact $upsized [$inst getName]] >= 0} {
        continue
    }
    if {[$net getSigType] eq "CLOCK"} {
        note [format "%s at %.1f ps: clock wire left as it is" $name $slew]
        continue
    }
    set master [stronger_master [$inst getMaster]]
    if {$master eq ""} {
        note [format "%s at %.1f ps: no stronger cell for %s (%s)" $name $slew [$inst getName] [[$inst getMaster] getName]]
        continue
    }
    note [format "%s at %.1f ps: %s from %s to %s" $name $slew [$inst getName] [[$inst getMaster] getName] [$master getName]]
    $inst swapMaster $master
    lappend upsized [$inst getName]
}

# Make the edits. The splits come first, while the routes they follow are
# still those of the extraction.
set split_count 0
foreach split $clock_splits {
    lassign $split net driver load name slew distance
    set midpoint [route_midpoint $net $driver $load]
    if {[llength $midpoint]} {
        lassign $midpoint mx my route_length
    } else {
        lassign [$driver getAvgXY] found dx dy
        lassign [$load getAvgXY] found px py
        set mx [expr {($dx + $px) / 2.0}]
        set my [expr {($dy + $py) / 2.0}]
        set route_length -1
    }
    lassign [outside_slices [expr {$mx / $dbu}] [expr {$my / $dbu}]] x y
    set buffer slew_split_$split_count
    while {[$block findInst $buffer] ne "NULL"} {
        incr split_count
        set buffer slew_split_$split_count
    }
    set new_net [odb::dbNet_create $block ${buffer}_net]
    $new_net setSigType [$net getSigType]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $split_buffer] $buffer]
    $load disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new_net
    $load connect $new_net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr split_count
    note [format "%s at %.1f ps, %.1f um from its driver (route %.1f um): %s at %.1f %.1f" $name $slew $distance [expr {$route_length / double($dbu)}] $buffer $x $y]
}
set delay_buffers 0
foreach {pin count} $leaf_edits {
    for {set done 0} {$done < $count} {incr done} {
        insert_delay $pin
        incr delay_buffers
    }
}
foreach pin $clock_pin_edits {
    insert_delay $pin
}
note "[llength $clock_splits] wires split, [llength $upsized] drivers upsized, [expr {[llength $leaf_edits] / 2}] port leaves lifted by $delay_buffers delay buffers, [llength $clock_pin_edits] clock pins buffered"
eco_reroute eco_touch
