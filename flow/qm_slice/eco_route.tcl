# qm_slice routed area recovery
#
# Not called by the Makefile. In its runs (slice_route_5) it took out 438
# hold buffers, but the detailed route after it kept about 2,800 spacing
# violations on M1 and M2 through every pass and then stopped with DRT-1231
# (a pin without an access point, on a net that the step had not touched).
# Dropping the wires of both nets of each buffer gave the same counts.

# The hold repair of the clock tree and global route stages left hold
# buffers that the routed slice no longer needs: the routed slice stood at
# 52.52% utilization against the plan's 52% (slice_route_4c). This step
# takes out each hold buffer whose path keeps the flow's hold margin without
# it, at both flow corners, and routes the joined nets again. The buffers on
# paths from an input or to an output stay, since the top's hold budgets
# rest on the slice's timing views.

source flow/lib/common.tcl

# Take the database of the Vt swaps (flow/eco.tcl), which this last step of
# the routed repair stage writes over
load_stage $build_dir/6_eco.odb
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Time on the routed parasitics. The Vt swaps of the eco stage moved no
# wire, so the extraction of the routed database still holds.
foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/5_route.spef
}
report_stage 6_eco
set hold_before [worst_slack -min]
set setup_before [worst_slack -max]

# Mark every combinational cell on a path from an input or to an output,
# walking the nets forward from the inputs and backward from the outputs
# and stopping at registers and macros
set block [ord::get_db_block]
set boundary [dict create]
proc sequential {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}]
}
proc mark_cone {nets direction} {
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
                if {[sequential $inst]} {
                    continue
                }
                dict set ::boundary [$inst getName] 1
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
mark_cone $inputs forward
mark_cone $outputs backward
note "[dict size $boundary] cells lie on paths from inputs or to outputs"

# Rank the inner hold buffers by the hold slack they would leave: the
# worst hold slack through the buffer, at either corner, less its fast
# delay
set recovery_margin $hold_margin
proc spare {name} {
    set output [get_pins $name/Y]
    set input [get_pins $name/A]
    set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    return [expr {[get_property $output slack_min] - $delay}]
}
set ranked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || [dict exists $boundary $name] || [$inst getPlacementStatus] eq "FIRM"} {
        continue
    }
    set spare [spare $name]
    if {$spare >= $recovery_margin} {
        lappend ranked [list $name $spare]
    }
}
note "[llength $ranked] inner hold buffers would leave $recovery_margin ps of hold slack"

# Take the buffers out one at a time, checking each against the timing
# that the earlier removals left, and note the net that each removal joins
set block [ord::get_db_block]
set joined [dict create]
set removed 0
set area 0.0
foreach entry [lsort -real -decreasing -index 1 $ranked] {
    set name [lindex $entry 0]
    set cells [get_cells -quiet $name]
    # remove_buffers with no instance takes out every buffer
    if {[llength $cells] != 1} {
        continue
    }
    if {[spare $name] < $recovery_margin} {
        continue
    }
    set inst [$block findInst $name]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1.0e6}]
    # A buffer that drove one taken out earlier hands its net to its own driver
    dict unset joined $name/Y
    # Drop the wires of both nets first. In the first run the wires were
    # dropped only from the joined net after the removal, and about six
    # spacing violations for each removed buffer stayed on M1 and M2
    # through every pass of the detailed route.
    foreach pin {A Y} {
        set wire [[[$inst findITerm $pin] getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    remove_buffers $cells
    dict set joined [[$driver getInst] getName]/[[$driver getMTerm] getName] $driver
    incr removed
}
note [format "removed %d hold buffers, %.2f um2" $removed $area]
set hold_after [worst_slack -min]
set setup_after [worst_slack -max]

# Route the joined nets again: drop their old wires, and touch each net
# once the incremental router has read the others, so that it routes them
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set nets {}
dict for {pin driver} $joined {
    set net [$driver getNet]
    if {$net eq "NULL"} {
        error "the driver $pin lost its net"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend nets $net
}
global_route -start_incremental
dict for {pin driver} $joined {
    set net [$driver getNet]
    $driver disconnect
    $driver connect $net
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_recovery.rpt
global_connect
note "[llength $nets] joined nets routed globally"

# Route in detail at 6 threads: at 8 the router took 30 GB on this slice
set_thread_count 6
detailed_route -output_drc $report_dir/eco_route_drc.rpt -drc_report_iter_step 1 -verbose 1
set violations [detailed_route_num_drvs]
note "detailed route done with $violations violations"
if {$violations > 0} {
    save_stage $build_dir/6_eco_route-failed.odb
    exit 1
}
note [format "on the routed parasitics, setup WNS %.1f ps and hold WNS %.1f ps before the recovery, %.1f ps and %.1f ps after it" $setup_before $hold_before $setup_after $hold_after]
save_stage $build_dir/6_eco.odb
