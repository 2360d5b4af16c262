# Scan chain order by clock leaf

# Order each chain's flops by clock leaf once the tree is built.
# Stitched by location before the tree exists, a chain passes from one leaf
# to the next at almost every link, and a link whose launching flop is
# clocked earlier than its capturing flop needs a hold buffer: the routed
# slice of slice_route_6 had one on 6,108 of its 12,044 scan inputs. Here
# each run of flops between two fixed points of a chain (its input, a
# lockup latch, its output) keeps its first and last flop, and the flops
# between them are regrouped by the leaf net that clocks them. The walk
# goes to the nearest flop of a group not yet visited and then on through
# that group, nearest flop first. Chains keep their members, their length
# and their lockup latches. Buffers left without a load are removed.
proc chain_length {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set length 0.0
    set previous ""
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {$previous ne ""} {
            set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
    }
    return [expr {$length / $dbu}]
}

proc scan_next {net} {
    # The chain elements that a net reaches through buffers and inverters
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[string match DLL* $master] || [string match DHL* $master]} {
            lappend found [list latch $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[scan_next $out]
            }
        }
    }
    if {[llength [$net getBTerms]]} {
        lappend found [list port [lindex [$net getBTerms] 0]]
    }
    return $found
}

proc reorder_scan_chains_by_leaf {in_pattern} {
    set block [ord::get_db_block]
    set in_ports {}
    foreach bterm [$block getBTerms] {
        if {[string match $in_pattern [$bterm getName]]} {
            lappend in_ports $bterm
        }
    }
    set moved 0
    set runs 0
    set groups_total 0
    set links_before 0
    set links_after 0
    set length_before 0.0
    set length_after 0.0
    foreach port $in_ports {
        # Trace the chain into runs of flops between fixed points
        set chain_runs {}
        set run {}
        set net [$port getNet]
        set seen [dict create]
        while {1} {
            set next [lsearch -all -inline -not -index 0 [scan_next $net] port]
            set next_port [lsearch -all -inline -index 0 [scan_next $net] port]
            if {[llength $next] == 0} {
                break
            }
            if {[llength $next] > 1} {
                error "scan chain from [$port getName] forks at [$net getName]"
            }
            lassign [lindex $next 0] kind inst
            if {[dict exists $seen [$inst getName]]} {
                error "scan chain from [$port getName] loops at [$inst getName]"
            }
            dict set seen [$inst getName] 1
            if {$kind eq "latch"} {
                lappend chain_runs $run
                set run {}
                set net [[$inst findITerm Q] getNet]
            } else {
                lappend run $inst
                set net [[$inst findITerm QN] getNet]
                if {$net eq "NULL"} {
                    error "scan flop [$inst getName] drives no net"
                }
            }
        }
        lappend chain_runs $run

        foreach run $chain_runs {
            set count [llength $run]
            if {$count < 4} {
                continue
            }
            incr runs
            # Group the inner flops by leaf net
            set inner [lrange $run 1 end-1]
            set group_members [dict create]
            set previous_leaf ""
            foreach inst $run {
                set leaf [[[$inst findITerm CLK] getNet] getName]
                if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                    incr links_before
                }
                set previous_leaf $leaf
            }
            foreach inst $inner {
                set leaf [[[$inst findITerm CLK] getNet] getName]
                set box [$inst getBBox]
                dict lappend group_members $leaf [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}] $inst]
            }

            # Walk to the nearest unvisited group, then through it by nearest member
            set box [[lindex $run 0] getBBox]
            set x [expr {[$box xMin] + [$box xMax]}]
            set y [expr {[$box yMin] + [$box yMax]}]
            set order [list [lindex $run 0]]
            set pending $group_members
            while {[dict size $pending]} {
                set best_leaf ""
                set best_distance 1e18
                dict for {leaf members} $pending {
                    foreach member $members {
                        set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
                        if {$distance < $best_distance} {
                            set best_distance $distance
                            set best_leaf $leaf
                        }
                    }
                }
                set members [dict get $pending $best_leaf]
                dict unset pending $best_leaf
                while {[llength $members]} {
                    set best 0
                    set best_distance 1e18
                    set index 0
                    foreach member $members {
                        set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
                        if {$distance < $best_distance} {
                            set best_distance $distance
                            set best $index
                        }
                        incr index
                    }
                    lassign [lindex $members $best] x y inst
                    lappend order $inst
                    set members [lreplace $members $best $best]
                }
            }
            lappend order [lindex $run end]
            incr groups_total [dict size $group_members]
            set length_before [expr {$length_before + [chain_length $run]}]
            set length_after [expr {$length_after + [chain_length $order]}]
            set previous_leaf ""
            foreach inst $order {
                set leaf [[[$inst findITerm CLK] getNet] getName]
                if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                    incr links_after
                }
                set previous_leaf $leaf
            }

            # Connect the run in its new order
            set old_nets {}
            for {set i 1} {$i < $count} {incr i} {
                set si [[lindex $order $i] findITerm SI]
                lappend old_nets [$si getNet]
                $si disconnect
            }
            for {set i 1} {$i < $count} {incr i} {
                set previous [lindex $order [expr {$i - 1}]]
                set source [net_of [$previous findITerm QN] scan_leaf_[$previous getName]]
                [[lindex $order $i] findITerm SI] connect $source
                if {[lindex $order $i] ne [lindex $run $i]} {
                    incr moved
                }
            }
            # Remove buffers and nets that the old links leave without a load
            foreach net $old_nets {
                remove_unloaded $net
            }
        }
    }
    note "reordered $moved flops in $runs runs over $groups_total leaf groups: links between leaves $links_before before, $links_after after; [format %.0f $length_before] um of chain before, [format %.0f $length_after] um after"
    return $links_after
}

proc remove_unloaded {net} {
    while {$net ne "NULL"} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads || [llength [$net getBTerms]]} {
            return
        }
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            # A flop's output with no load left: drop only a chain net
            if {[string match scan_* [$net getName]]} {
                odb::dbNet_destroy $net
            }
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}
