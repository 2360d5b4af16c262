# qm_slice area recovery before routing
#
# The routed slice of slice_route_6 stood at 52.56% utilization against the
# plan's 52% (the project check takes 51.5% to 52.5%), and a recovery on the
# routed slice cannot be routed in detail without a new route of the whole
# slice (slice_route_5). On that slice, 1,890 cells that lie on no path from
# an input or to an output had at least 150 ps of setup slack and a smaller
# cell of the same kind, 76.5 um2 between them. This step, meant for the
# clock tree stage after its repair, gives such cells a smaller drive strength of
# the same kind and Vt, a batch at a time, keeping each change only where
# the timing allows it, until the core is at the recovery's utilization
# target. The clock tree stage's repair is the last before it; the global
# route stage routes the changed cells with the others and repairs on the
# route's parasitics, which may give some of the area back.
#
# A smaller cell of one kind has its origin where the old one stood and
# fits inside the old one's sites, so nothing needs legalizing.
#
# Two trials ran inside the global route stage's incremental route
# (slice_route_7). With a global-route estimate of the changed nets the
# recovery read every change within its floors, and once the nets were
# routed again the reset tree's inverters and buffers, all made their
# smallest, drove 25 fF at a 390 ps slew and setup was -242.7 ps. With a
# placement estimate the same happened (-230.3 ps), and the stage's second
# repair then stopped with EST-0104 (an inconsistent parasitics state).
# The same cells, changed by hand in a session of their own, read their
# true slack (-142 ps). A third trial ran the step at the end of the clock
# tree stage, outside any incremental route, and after every batch read the
# worst slack of the whole slice and gave back each changed cell on a path
# below the slice's floor (-19.5 ps of setup there): it made 1,534 cells
# smaller (52.28% utilization) and still left setup at -215.6 ps, so the
# failing paths hold cells that the step's own list does not name. The
# cause was not found, and the Makefile does not call this step.

# Stop when the core is at this utilization, in percent
set area_target_pct 52.3
# Keep a change only where the cell's worst setup slack stays at or above
# this floor, in ps, under the macro derates of repair_round (which stand
# for the 40 ps margin on the paths into and out of the SRAMs)
set area_setup_floor 100.0
# ... where the worst hold slack through the cell stays at or above the
# flow's hold margin, at every flow corner
set area_hold_floor $hold_margin
# ... and where no pin on the cell's input or output nets goes over this
# share of the Liberty slew limit on the global-route estimates
set area_slew_share 0.75

# OpenSTA drops the wire parasitics of each net on a cell that replace_cell
# changes, and times those nets on pin capacitance alone until they are
# estimated again: in a first trial without new estimates a register output
# read 2.7 fF in place of 24.7 fF and lost 25 ps of hold unseen. The
# recovery estimates again after every round of changes.
set area_parasitics -placement
proc area_estimate {} {
    estimate_parasitics $::area_parasitics
}

# The kit's Liberty gives every pin a max_transition of 320 ps
proc slew_limit {} {
    return 320.0
}

# Mark the cells on the paths from the inputs and to the outputs, walking
# the nets from the ports and stopping at registers and macros
proc boundary_cells {} {
    set block [ord::get_db_block]
    set ::area_boundary [dict create]
    set inputs {}
    set outputs {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend inputs $net
        } else {
            lappend outputs $net
        }
    }
    foreach {nets direction} [list $inputs forward $outputs backward] {
        set seen [dict create]
        set front $nets
        while {[llength $front]} {
            set next {}
            foreach net $front {
                if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                dict set seen [$net getName] 1
                foreach iterm [$net getITerms] {
                    if {($direction eq "forward" && ![$iterm isInputSignal]) || ($direction eq "backward" && ![$iterm isOutputSignal])} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
                        continue
                    }
                    dict set ::area_boundary [$inst getName] 1
                    foreach other [$inst getITerms] {
                        set other_net [$other getNet]
                        if {$other_net eq "NULL"} {
                            continue
                        }
                        if {($direction eq "forward" && [$other isOutputSignal]) || ($direction eq "backward" && [$other isInputSignal])} {
                            lappend next $other_net
                        }
                    }
                }
            }
            set front $next
        }
    }
    return [dict size $::area_boundary]
}

# Utilization as the outline check counts it: cells, taps and macros over
# the core
proc core_utilization {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER ENDCAP}} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

# The smaller cells of each kind and Vt that placement may use, smallest
# first, kept for each master
proc smaller_masters {master} {
    set key [$master getName]
    if {[info exists ::area_smaller($key)]} {
        return $::area_smaller($key)
    }
    set found {}
    if {[regexp {^([A-Z0-9]+)x[p0-9]+f?_(ASAP7_75t_[A-Z]+)$} $key -> kind suffix]} {
        foreach library [[ord::get_db] getLibs] {
            foreach candidate [$library getMasters] {
                set name [$candidate getName]
                if {![regexp "^${kind}x\[p0-9\]+f?_${suffix}\$" $name] || [$candidate getWidth] >= [$master getWidth]} {
                    continue
                }
                set barred 0
                foreach pattern $::dont_use_place {
                    set barred [expr {$barred || [string match $pattern $name]}]
                }
                if {!$barred && [llength [get_lib_cells -quiet */$name]]} {
                    lappend found [list $candidate [$candidate getWidth]]
                }
            }
        }
    }
    set ::area_smaller($key) [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
    return $::area_smaller($key)
}

# Worst setup and hold slack through the cell, and the worst slew on its
# nets
proc cell_state {inst} {
    set setup 1e9
    set hold 1e9
    set slew 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            set setup [expr {min($setup, [get_property $pin slack_max])}]
            set hold [expr {min($hold, [get_property $pin slack_min])}]
        }
        foreach other [$net getITerms] {
            set other_pin [get_pins -quiet [[$other getInst] getName]/[[$other getMTerm] getName]]
            if {$other_pin ne ""} {
                set slew [expr {max($slew, [get_property $other_pin slew_max])}]
            }
        }
    }
    return [list $setup $hold $slew]
}

proc cell_fits {inst} {
    lassign [cell_state $inst] setup hold slew
    return [expr {$setup >= $::area_setup_floor && $hold >= $::area_hold_floor
        && $slew <= $::area_slew_share * [slew_limit]}]
}

# The utilization once the area saved so far is taken off
proc core_utilization_estimate {saved} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    return [expr {$::area_start - 100.0 * $saved / ([$core dx] * double([$core dy]))}]
}

# Give back each changed cell on a path whose slack is below the floor,
# read over the whole slice, until none is
proc give_back_failing {changed_name delay floor} {
    upvar $changed_name changed
    set given 0
    for {set pass 1} {$pass <= 6} {incr pass} {
        set worst [expr {$delay eq "max" ? [worst_slack -max] : [worst_slack -min]}]
        if {$worst >= $floor} {
            break
        }
        set found 0
        foreach path_end [find_timing_paths -path_delay $delay -slack_max $floor -group_path_count 100000 -endpoint_path_count 1] {
            foreach pin [[$path_end path] pins] {
                if {[get_ports -quiet [get_full_name $pin]] ne ""} {
                    continue
                }
                set inst [[sta::sta_to_db_pin $pin] getInst]
                if {[dict exists $changed $inst]} {
                    replace_cell [$inst getName] [[lindex [dict get $changed $inst] 0] getName]
                    dict unset changed $inst
                    incr found
                }
            }
        }
        incr given $found
        area_estimate
        if {!$found} {
            break
        }
    }
    return $given
}

# Make the candidates smaller a batch at a time, each to the smallest cell
# of its kind first. Every changed cell, in this batch or an earlier one,
# that leaves its floors is then given the next larger cell, or its own
# cell back, until every changed cell keeps its floors.
proc recover_area {} {
    set ::area_start [core_utilization]
    note [format "area recovery: %d cells on the paths from inputs or to outputs, utilization %.2f%%" \
        [boundary_cells] $::area_start]
    set macros [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
    set_timing_derate -late -cell_delay 1.283 $macros
    set_timing_derate -late -cell_check 1.85 $macros
    area_estimate
    # The whole slice keeps the slack it had, or zero and the hold margin
    set setup_floor [expr {min([worst_slack -max], 0.0)}]
    set hold_floor [expr {min([worst_slack -min], $::area_hold_floor)}]
    note [format "area recovery: floors over the slice %.1f ps of setup and %.1f ps of hold" $setup_floor $hold_floor]
    set given 0

    # Rank the candidates by their setup slack
    set block [ord::get_db_block]
    set ranked {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master getType] ne "CORE" || [$master isSequential] || [$master isBlock]
            || [dict exists $::area_boundary [$inst getName]] || [string match ICG* $name] || [string match TIE* $name]} {
            continue
        }
        set clocked 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        if {$clocked || ![llength [smaller_masters $master]]} {
            continue
        }
        # A cell with no timed path through it, such as a clock buffer on
        # a net that is not marked as a clock, reads an infinite slack:
        # leave it alone
        lassign [cell_state $inst] setup hold
        if {![string is double -strict $setup] || ![string is double -strict $hold] || $setup > 1e6 || $hold > 1e6} {
            continue
        }
        if {$setup >= $::area_setup_floor} {
            lappend ranked [list $inst $setup]
        }
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]
    note "area recovery: [llength $ranked] candidates at $::area_setup_floor ps of setup slack or more"

    # Changed cells: instance, its own master, the index of its choice
    set changed [dict create]
    set saved 0.0
    set batch_size 500
    for {set first 0} {$first < [llength $ranked] && [core_utilization_estimate $saved] > $::area_target_pct} {incr first $batch_size} {
        foreach entry [lrange $ranked $first [expr {$first + $batch_size - 1}]] {
            set inst [lindex $entry 0]
            set old [$inst getMaster]
            dict set changed $inst [list $old 0]
            replace_cell [$inst getName] [[lindex [smaller_masters $old] 0] getName]
        }
        for {set round 1} {$round <= 8} {incr round} {
            area_estimate
            set misses 0
            dict for {inst state} $changed {
                if {[cell_fits $inst]} {
                    continue
                }
                incr misses
                lassign $state old index
                set options [smaller_masters $old]
                incr index
                if {$index < [llength $options]} {
                    replace_cell [$inst getName] [[lindex $options $index] getName]
                    dict set changed $inst [list $old $index]
                } else {
                    replace_cell [$inst getName] [$old getName]
                    dict unset changed $inst
                }
            }
            if {!$misses} {
                break
            }
        }
        incr given [give_back_failing changed max $setup_floor]
        incr given [give_back_failing changed min $hold_floor]
        set saved 0.0
        dict for {inst state} $changed {
            set old [lindex $state 0]
            set saved [expr {$saved + double([$old getWidth] - [[$inst getMaster] getWidth]) * [$old getHeight]}]
        }
        note [format "area recovery: %d candidates tried, %d cells smaller, %.1f um2, %d misses left after %d rounds, %d given back for the slice's worst paths, setup WNS %.1f ps" \
            [expr {min($first + $batch_size, [llength $ranked])}] [dict size $changed] [expr {$saved / 1e6}] $misses [expr {min($round, 8)}] $given [worst_slack -max]]
    }
    # Cells still off their floors after the last round get their own cell
    area_estimate
    set restored 0
    dict for {inst state} $changed {
        if {![cell_fits $inst]} {
            replace_cell [$inst getName] [[lindex $state 0] getName]
            dict unset changed $inst
            incr restored
        }
    }
    incr restored [give_back_failing changed max $setup_floor]
    incr restored [give_back_failing changed min $hold_floor]
    set ::area_changed $changed
    set_timing_derate -late -cell_delay 1.10 $macros
    set_timing_derate -late -cell_check 1.05 $macros
    note [format "area recovery: %d cells made smaller (%d given back at the end), utilization %.2f%%, setup WNS %.1f ps, hold WNS %.1f ps" \
        [dict size $changed] $restored [core_utilization] [worst_slack -max] [worst_slack -min]]
}
