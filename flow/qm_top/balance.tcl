# qm_top clock balancing procedures
#
# Shared by the clock tree stage, which balances on placement estimates, and
# the global route stage, which trims the slice clock pins again on the
# global route's parasitics.

# The command that brings the parasitics up to date after an edit
set clock_estimate {estimate_parasitics -placement}

proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc register_median {} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $::clock_port] -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend arrivals [clock_arrival $pin]
        }
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# The registers on the lane ports, which the clock tree stage pads and the
# clock trim stage trims: those that a core_clk port reaches through logic
# alone, without the clock, reset, mode and scan ports, and without the
# fabric_clk ports of the north edge, whose registers the fabric tree serves
set port_excluded [concat $mode_ports $pins_north [list core_clk core_rst_n] $scan_in_ports $scan_out_ports {slice_scan_in* slice_scan_out*}]
proc port_registers {} {
    set block [ord::get_db_block]
    set registers [dict create]
    set front {}
    foreach bterm [$block getBTerms] {
        set skip 0
        foreach pattern $::port_excluded {
            if {[string match $pattern [$bterm getName]]} {
                set skip 1
            }
        }
        set net [$bterm getNet]
        if {$skip || $net eq "NULL"} {
            continue
        }
        lappend front [list $net [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]]
    }
    set seen [dict create]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net direction
            if {[dict exists $seen $direction,[$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            dict set seen $direction,[$net getName] 1
            foreach iterm [$net getITerms] {
                if {($direction eq "forward" && ![$iterm isInputSignal]) || ($direction eq "backward" && ![$iterm isOutputSignal])} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                set clock [$inst findITerm CLK]
                if {$clock ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
                    dict set registers [$inst getName] $clock
                    continue
                }
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net eq "NULL"} {
                        continue
                    }
                    if {($direction eq "forward" && [$other isOutputSignal]) || ($direction eq "backward" && [$other isInputSignal])} {
                        lappend next [list $other_net $direction]
                    }
                }
            }
        }
        set front $next
    }
    return [dict values $registers]
}
proc iterm_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
# The clock input and output of a tree node: a buffer, an inverter or a gate
# List the nets from a clock pin up the tree to the port
proc clock_nets_above {iterm} {
    set nets {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    lappend nets $net
    return $nets
}

# Insert one delay buffer in front of a clock pin, at the pin. Names run on
# from the highest one in use, so that a later stage adds new names.
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_count 0
proc insert_delay {pin} {
    set block [ord::get_db_block]
    while {[$block findInst clock_delay_$::clock_delay_count] ne "NULL"} {
        incr ::clock_delay_count
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set name clock_delay_$::clock_delay_count
    incr ::clock_delay_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_delay_buffer] $name]
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $iterm connect $delayed
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
}

# Delay a clock pin until it reaches a goal: several buffers at a time while
# the goal is far, at most one buffer for each 30 ps still missing (a buffer
# adds about 25 ps at SS), then one at a time
proc delay_to {pin goal arrival_of} {
    set count 0
    while {[set missing [expr {$goal - [{*}$arrival_of]}]] > 10.0 && $count < 40} {
        set step [expr {max(1, min(40 - $count, int($missing / 30.0)))}]
        for {set added 0} {$added < $step} {incr added} {
            insert_delay $pin
            incr count
        }
        {*}$::clock_estimate
    }
    return $count
}

# The slice's own insertion delay: the mean of the two clock tree paths of
# its SS view
proc slice_insertion {} {
    set channel [open [dict get [lindex $::extra_blocks 1] SS]]
    set view [read $channel]
    close $channel
    foreach bound {min max} {
        set pattern ${bound}_clock_tree_path
        append pattern {;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
        if {![regexp $pattern $view -> tree_path($bound)]} {
            error "no $bound clock tree path in the slice's SS view"
        }
    }
    return [expr {($tree_path(min) + $tree_path(max)) / 2}]
}

proc slice_clock_pins {} {
    set pins {}
    foreach inst [find_macros] {
        lappend pins [get_pins [$inst getName]/[lindex $::macro_clock_pins 0]]
    }
    return $pins
}

# Trim each slice clock pin towards the goal: delay an early pin. On global
# route parasitics at SS a delay buffer in the chain adds about 28 ps (seven
# gave 195 ps in front of u_slice_0 in top_route_6), so the count comes from
# one measurement, and a pin within half of that is left as it is.
# Measuring again after each edit would read nets whose parasitics the edit
# has dropped. A late pin is only reported: taking the delay buffers out in
# front of it by odb stopped the next repair with EST-0104 (an inconsistent
# parasitics state) in top_route_6, and the late pins there were at most
# 17 ps late.
set clock_delay_step 28.0
proc trim_slice_pins {goal} {
    set edits {}
    foreach pin [slice_clock_pins] {
        set arrival [clock_arrival $pin]
        lappend edits $pin $arrival [expr {int(round(($goal - $arrival) / $::clock_delay_step))}]
    }
    set added 0
    foreach {pin arrival count} $edits {
        for {set done 0} {$done < $count} {incr done} {
            insert_delay $pin
            incr added
        }
        note [format "%s: %.1f ps against %.1f ps, %d delay buffers added" \
            [get_full_name $pin] $arrival $goal [expr {max(0, $count)}]]
    }
    return $added
}

# Port register arrivals: the least, mean and largest, in ps
proc port_arrival_summary {} {
    set arrivals [lsort -real [lmap iterm [port_registers] {clock_arrival [iterm_pin $iterm]}]]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list [lindex $arrivals 0] $mean [lindex $arrivals end] [llength $arrivals]]
}

# Trim the leaves of the port registers towards a common goal. Sign-off holds
# every register on a port path within 5% of the period of the mean arrival
# (58.8 ps), and in so_top_8 the west column stations came out up to 84.8 ps
# early once routed, although the clock tree stage had padded the tree on
# placement estimates. On the flow's routed extraction of top_route_8 the
# port registers' leaves (12 registers each, nearly all port registers)
# spread from 888 ps in the west column to 1018 ps in the north-east
# corner. Each leaf whose latest register arrives more than the tolerance
# before the goal gets delay buffers in front of its leaf buffer, one for
# each step missing (a buffer in front of a leaf buffer's input adds about
# 23 to 26 ps at SS in the flat timing of so_top_8, so a step of 25 ps),
# at most six, and no more than the setup slack of the paths
# that the leaf's registers launch allows. The counts come from one
# measurement of every leaf, as for the slice pins.
set port_leaf_step 25.0
set port_leaf_tolerance 10.0
proc trim_port_leaves {goal} {
    set leaves [dict create]
    foreach iterm [port_registers] {
        set net [$iterm getNet]
        dict set leaves [$net getName] $net
    }
    # Measure every leaf before the first edit, since an edit drops the
    # parasitics of the net that it splits, which feeds other leaves too
    set edits {}
    foreach {name net} $leaves {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
            continue
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            continue
        }
        # The lift may not take a path that the leaf launches below 10 ps
        # of setup slack. Hold is left to the hold repair that follows: most
        # of these registers' hold paths come from scan neighbours on the
        # same leaf, which the lift moves alike.
        set latest -1e9
        set room 1e9
        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            if {![$sink isInputSignal] || [[$inst getMaster] isBlock]} {
                continue
            }
            set latest [expr {max($latest, [clock_arrival [iterm_pin $sink]])}]
            foreach other [$inst getITerms] {
                if {![$other isOutputSignal] || [$other getNet] eq "NULL"} {
                    continue
                }
                set slack [get_property [iterm_pin $other] slack_max]
                if {[string is double -strict $slack] && abs($slack) < 1e6} {
                    set room [expr {min($room, $slack - 10.0)}]
                }
            }
        }
        set missing [expr {min($goal - $latest, $room)}]
        if {$goal - $latest <= $::port_leaf_tolerance || $missing < $::port_leaf_step} {
            continue
        }
        set count [expr {min(6, int($missing / $::port_leaf_step))}]
        lappend edits [iterm_pin $input] $count
    }
    set added 0
    foreach {pin count} $edits {
        for {set done 0} {$done < $count} {incr done} {
            insert_delay $pin
            incr added
        }
    }
    note "port register leaves: [expr {[llength $edits] / 2}] of [dict size $leaves] trimmed towards [format %.1f $goal] ps with $added delay buffers"
    return $added
}
