# qm_top routed buffer repair

source flow/lib/common.tcl
source flow/qm_top/long_wires.tcl

# Take the database of the Vt swaps (flow/eco.tcl), which this step of the
# routed repair stage writes over. The stage runs this script twice: the
# first pass times on the extraction of the routed database, the second
# (ECO_PASS=2) on a new extraction of the first pass's result, since the
# hold buffers and the detailed route of the first pass left setup and slew
# misses that only that extraction shows (top_route_6: setup -17.4 ps on
# one lane, 35 pins over the slew limit in the final report).
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set eco_spef [dict get {1 5_route.spef 2 6_eco.spef} $eco_pass]
set eco_name [dict get {1 eco_route 2 eco_route_2} $eco_pass]
load_stage $build_dir/6_eco.odb
set_dont_use $dont_use_place
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Time the crossings' hold as in shift mode. There the tester drives
# core_clk and fabric_clk in phase, and core_rst_n with the shift clock,
# counted from the mean register arrival, so the paths between the clocks
# and from core_rst_n keep their hold checks, while the functional
# constraints drop them. With the two clocks in phase at time zero, the
# functional periods give the same zero-cycle hold check between the
# domains. Both trees are about 970 ps deep at SS, and the 5% derates on
# both left the crossings up to 73 ps short of hold in shift on the
# clock tree stage's parasitics. The bounds of the crossings stay as they
# are, so the hold buffers that this adds cannot break a functional path.
unset_path_exceptions -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
unset_path_exceptions -hold -from [get_ports core_rst_n]
set_input_delay -min 0 {*}$core_outside [get_ports core_rst_n]

# Time on the routed parasitics. The Vt swaps of the eco stage moved no
# wire, so in the first pass the extraction of the routed database still
# holds. Estimate every net from placement first: a net that the repair
# below changes loses its extracted parasitics, and without an estimate
# behind them it is timed as a wire of no length. On global route
# parasitics a 171 um wire split half way read 8.1 ps of slew at its load
# that way, against 46.5 ps with the placement estimate, and its load
# arrived 81 ps earlier instead of 43 ps.
estimate_parasitics -placement
foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/$eco_spef
}
report_stage [dict get {1 6_eco 2 6_eco_2} $eco_pass]
note [format "pass $eco_pass before repair: setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]

# Repair what the swaps left, with the router following each change
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The repairs run with no incremental global route open. With one open,
# the resizer times each net that it changes on the router's segments, and
# the first pass on the trial route of top_gr_11 stopped with GRT-0703 in
# its setup repair, on a net that a split had just made and that the route
# had no segment for. The nets are timed on the placement estimate instead,
# and after the legalization the whole design is routed globally again.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set net_pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set net_pins_before [$net getName] [net_pins $net]
    }
}
# A register clock pin at the end of a long clock wire (so_top_6:
# column_bist_address[31]_reg/CLK at 90.5 ps at TT, against the 60 ps clock
# slew limit, beside the register-tree padding buffers on one net) gets a
# buffer of its own at the pin. The second pass does this on the routed
# extraction, where the first pass's tree shows its real slews.
if {$eco_pass == 2} {
    source flow/qm_top/balance.tcl
    # Trim the lane port registers' leaves on the routed extraction, first,
    # where the west column's leaves come out early: on the flow's routed
    # extraction of top_route_8 the leaves spread from 888 to 1018 ps,
    # against 912 to 942 ps on global route parasitics in a later trial
    lassign [port_arrival_summary] least mean largest count
    set port_arrivals [lsort -real [lmap iterm [port_registers] {clock_arrival [iterm_pin $iterm]}]]
    set port_goal [lindex $port_arrivals [expr {int(0.98 * ([llength $port_arrivals] - 1))}]]
    note [format "port registers: %d from %.1f to %.1f ps, mean %.1f ps, goal %.1f ps" $count $least $largest $mean $port_goal]
    trim_port_leaves $port_goal

    set clock_pin_slew_limit 60.0
    set buffered {}
    foreach pin [all_registers -clock_pins] {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {![$master isBlock] && [get_property $pin slew_max] > $clock_pin_slew_limit} {
            lappend buffered [get_full_name $pin] [format %.1f [get_property $pin slew_max]]
            insert_delay $pin
        }
    }
    note "buffered [expr {[llength $buffered] / 2}] register clock pins over $clock_pin_slew_limit ps: $buffered"
    # Read the extraction again over a new placement estimate, since the
    # delay buffers above are put in by the database alone: without this
    # the splits below were refused and repair_design stopped with EST-0104
    # (inconsistent parasitics state) in the second pass of top_route_11.
    # The nets that the buffers split keep the extraction's networks with
    # the moved pins left out (STA-1651).
    estimate_parasitics -placement
    foreach corner $flow_corners {
        read_spef -corner $corner $build_dir/$eco_spef
    }
    note [format "after the clock edits: setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]
}
# Upsize the drivers of pins over their slew limit on the extraction.
# repair_design times each net on its own wire estimate, and in top_route_7
# it left 22 pins over the limit at SS that the extraction shows (up to
# 421.7 ps at wire9765/A on a register-tree clock branch, 363.3 ps after an
# INVx2 on a lane wire). The second pass reads the violators off the
# extraction and gives each driver the next stronger cell of its kind.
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
proc upsize_slew_drivers {} {
    set violators [slew_violators]
    set resized {}
    set left {}
    foreach {name slew} $violators {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            lappend left $name
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        }
        if {[llength $driver] != 1} {
            lappend left "$name ([llength $driver] drivers)"
            continue
        }
        set inst [[sta::sta_to_db_pin $driver] getInst]
        if {[lsearch -exact $resized [$inst getName]] >= 0} {
            continue
        }
        set master [stronger_master [$inst getMaster]]
        if {$master eq ""} {
            lappend left "$name ([[$inst getMaster] getName])"
            continue
        }
        lappend resized [$inst getName]
        note [format "%s at %.1f ps: %s from %s to %s" $name $slew [$inst getName] [[$inst getMaster] getName] [$master getName]]
        $inst swapMaster $master
    }
    note "[expr {[llength $violators] / 2}] pins over their slew limit, [llength $resized] drivers upsized, left: $left"
}

split_long_wires
if {$eco_pass == 2} {
    upsize_slew_drivers
    note "[expr {[llength [slew_violators]] / 2}] pins over their slew limit after the splits and the upsizing"
}

# Repair slew and capacitance to their limits. Margins of 20% here
# (top_route_4) put BUFx2 repeaters on the long lane nets, and the routed
# top missed setup by 105.4 ps on the lanes into u_slice_3; at the clock
# tree stage, on placement estimates, the same margins gave a 210 ps miss.
# The second pass repairs setup to a 5 ps margin, since the detailed
# route after it moves slack by a few ps.
repair_design
repair_timing -setup -setup_margin [dict get {1 0.0 2 5.0} $eco_pass] -repair_tns 100
# Hold keeps the flow's 10 ps margin here too: the detailed route that
# follows moved hold by up to 30 ps at SS after a 6 ps margin (so_top_2)
repair_timing -hold -hold_margin 10.0 -max_buffer_percent 10
note [format "pass $eco_pass after repair: setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]

# Legalize only the new and resized cells, so that the others keep their
# wires
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
note "[expr {[llength [$block getInsts]] - [dict size $masters]}] new instances, [llength $locked] locked"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose pins changed and of every net of a
# new or resized cell, which the legalization may have moved, and route the
# whole design globally again, with the global route stage's settings, so
# that the detailed route has guides for them. An incremental global route
# opened in this session routed none of them: on the trial route of
# top_gr_11 the 125 nets of the splits came out with no guide, and the old
# guides of a changed net led the detailed route across a slice on M6, where
# four shorts stayed through eight iterations.
set changed [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $net_pins_before $name] || [dict get $net_pins_before $name] ne [net_pins $net]} {
        dict set changed $name 1
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] 1
            }
        }
    }
}
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
pin_access
global_route -resistance_aware -congestion_iterations 50 -congestion_report_file $report_dir/congestion_$eco_name.rpt -verbose
set unguided {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    error "[llength $unguided] nets have no global route guide: [lrange $unguided 0 9]"
}
global_connect
note "repair done, [dict size $changed] changed nets lost their wires, design routed globally again"

# Route in detail
detailed_route -output_drc $report_dir/${eco_name}_drc.rpt -drc_report_iter_step 1 -verbose 1
set violations [detailed_route_num_drvs]
note "detailed route done with $violations violations"
if {$violations > 0} {
    save_stage $build_dir/6_${eco_name}-failed.odb
    exit 1
}
save_stage $build_dir/6_eco.odb
