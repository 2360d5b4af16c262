# Routed repair stage

source flow/lib/common.tcl
# A level's own additions to the routed repair
if {[file exists flow/$::env(LEVEL)/eco_routed.tcl]} {
    source flow/$::env(LEVEL)/eco_routed.tcl
}
# The routed database by default; the top's last swap pass takes the result
# of its routed buffer repair and a new extraction of it (ECO_SOURCE=6_eco)
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route"}]
load_stage $build_dir/$eco_source.odb
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Time on the parasitics of the extraction stage
foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/$eco_source.spef
}
report_stage $eco_source
note [format "before repair: setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]

# The LVT, RVT and SLVT variants of a cell have the same layout, so a swap
# between them changes timing without moving a wire. Hold misses get the
# next slower variant and setup misses the next faster one, and a swap is
# taken back when it leaves the other check below its floor.
set vt_order {SL L R}
set eco_hold_margin 6.0
set eco_setup_floor 45.0
set eco_setup_margin 0.0
set eco_hold_floor 2.0

proc pin_slack {name delay} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    return [get_property $pin [expr {$delay eq "min" ? "slack_min" : "slack_max"}]]
}

# List each failing endpoint with the driving cells on its worst path
proc failing_paths {delay margin} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [[$path_end vertex] pin]]
        set drivers {}
        foreach pin [[$path_end path] pins] {
            set name [get_full_name $pin]
            if {[get_property $pin direction] eq "output" && [get_ports -quiet $name] eq ""} {
                lappend drivers $name
            }
        }
        lappend paths $endpoint $drivers
    }
    return $paths
}

proc repair_by_swap {delay margin floor} {
    set step [expr {$delay eq "min" ? 1 : -1}]
    set other [expr {$delay eq "min" ? "max" : "min"}]
    set block [ord::get_db_block]
    set swaps 0
    for {set pass 1} {$pass <= 4} {incr pass} {
        set done [dict create]
        set paths [failing_paths $delay $margin]
        note "$delay pass $pass: [expr {[llength $paths] / 2}] endpoints below $margin ps"
        set before $swaps
        foreach {endpoint drivers} $paths {
            foreach pin $drivers {
                if {[pin_slack $endpoint $delay] >= $margin} {
                    break
                }
                set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
                set master [[$inst getMaster] getName]
                if {[dict exists $done [$inst getName]] || [string match ICG* $master] || [string match DHL* $master]} {
                    continue
                }
                dict set done [$inst getName] 1
                if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
                    continue
                }
                set index [expr {[lsearch $::vt_order $vt] + $step}]
                if {$index < 0 || $index >= [llength $::vt_order]} {
                    continue
                }
                set new_vt [lindex $::vt_order $index]
                if {$new_vt eq "SL" && $::slvt_cells >= $::slvt_limit} {
                    continue
                }
                set slack_before [pin_slack $endpoint $delay]
                replace_cell [$inst getName] $stem$new_vt
                if {[pin_slack $pin $other] < $floor || [pin_slack $endpoint $delay] <= $slack_before} {
                    replace_cell [$inst getName] $master
                    continue
                }
                incr ::slvt_cells [expr {($new_vt eq "SL") - ($vt eq "SL")}]
                incr swaps
            }
        }
        if {$swaps == $before} {
            break
        }
    }
    return $swaps
}

# List the pins over their slew limit
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Give the driver of each pin over its slew limit the next faster variant
proc repair_slew_by_swap {floor} {
    set swaps 0
    foreach name [slew_violators] {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "output"} {
            set pin [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
            continue
        }
        set index [expr {[lsearch $::vt_order $vt] - 1}]
        if {$index < 0 || ($index == 0 && $::slvt_cells >= $::slvt_limit)} {
            continue
        }
        set new_vt [lindex $::vt_order $index]
        set slew_before [get_property $pin slew_max]
        replace_cell [$inst getName] $stem$new_vt
        if {[pin_slack [get_full_name $pin] min] < $floor || [get_property $pin slew_max] >= $slew_before} {
            replace_cell [$inst getName] $master
            continue
        }
        incr ::slvt_cells [expr {$new_vt eq "SL"}]
        incr swaps
    }
    return $swaps
}

# Repair hold, then setup, then slew
set slvt_cells [dict get [vt_counts] SL]
set slvt_limit [expr {int($slvt_share_max * [tcl::mathop::+ {*}[dict values [vt_counts]]])}]
set hold_swaps [repair_by_swap min $eco_hold_margin $eco_setup_floor]
set setup_swaps [repair_by_swap max $eco_setup_margin $eco_hold_floor]

# Paths into and out of the macros keep the specification's setup margin.
# A level that has macros names them with the derates that stand for that
# margin (eco_macro_derates), and the setup swaps run again under them.
if {[llength [info procs eco_macro_derates]]} {
    eco_macro_derates 1
    incr setup_swaps [repair_by_swap max $eco_setup_margin $eco_hold_floor]
    eco_macro_derates 0
}
set slew_swaps [repair_slew_by_swap $eco_hold_floor]
note "$hold_swaps hold, $setup_swaps setup and $slew_swaps slew swaps, [llength [slew_violators]] pins still over their slew limit"

# Report the repaired database in the final stage, from a new extraction.
# OpenSTA's worst slack after replace_cell on SPEF parasitics read -1,627.7
# ps on the routed slice while report_checks and the final stage found no
# path below +6 ps, so this session reports no figure of its own.
save_stage $build_dir/6_eco.odb
