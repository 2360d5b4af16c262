# Flow procedures

source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
set stage $::env(STAGE)
set report_dir $build_dir/reports
file mkdir $report_dir

proc note {text} {
    puts "[clock format [clock seconds] -format %H:%M:%S] $::design $::stage: $text"
}

proc read_kit_lefs {} {
    read_lef $::tech_lef
    foreach vt $::flow_vts {
        read_lef [vt_lef $vt]
    }
    foreach master $::macro_masters {
        read_lef [dict get $::macro_lef $master]
    }
    foreach {master views} $::extra_blocks {
        read_lef [dict get $views lef]
    }
}

# Read every Vt at each flow corner, the macros' typical view at each
proc read_kit_libs {{corner_list {}}} {
    # Silence the warning on output-pin timing groups, which every kit file repeats
    suppress_message STA 1212
    if {$corner_list eq {}} {
        set corner_list $::flow_corners
    }
    define_corners {*}$corner_list
    foreach corner $corner_list {
        foreach vt $::flow_vts {
            foreach file [vt_libs $vt $corner] {
                read_liberty -corner $corner $file
            }
        }
        foreach master $::macro_masters {
            read_liberty -corner $corner [dict get $::macro_lib $master]
        }
        foreach {master views} $::extra_blocks {
            read_liberty -corner $corner [dict get $views $corner]
        }
    }
}

proc set_parasitics {} {
    foreach {layer rc} $::layer_rc {
        set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
    }
    foreach {via resistance} $::via_resistance {
        set_layer_rc -via $via -resistance $resistance
    }
    set_wire_rc -signal -layers $::signal_wire_layers
    set_wire_rc -clock -layer $::clock_wire_layer
}

# Read the SDC and count the objects it names that do not exist
proc read_constraints {{free_modes 1}} {
    set ::unmatched_constraints 0
    foreach file $::sdc_flow {
        sta::redirect_string_begin
        read_sdc $file
        set text [sta::redirect_string_end]
        puts -nonewline $text
        incr ::unmatched_constraints [regexp -all {not found} $text]
    }
    # Leave the mode pins free in the flow, so that the shift and BIST paths
    # get the same setup and hold repair as the functional ones. The pins
    # themselves change only between modes, so their own paths get eight
    # core cycles, about one shift cycle, and keep their hold check. A max
    # delay on the pin outranks the clock crossings' bounds at the top.
    foreach port [expr {$free_modes ? $::mode_ports : {}}] {
        if {[llength [get_ports -quiet $port]]} {
            unset_case_analysis [get_ports $port]
            set_max_delay [expr {8 * $::clock_period_ps}] -from [get_ports $port]
        }
    }
    # Set no latency on the slice clock pins. While the clock is ideal, the
    # STA takes the slice's clock tree path (min and max, from its Liberty)
    # off each slice arc, so the slice's registers already switch at the
    # ideal edge, as when the top's tree reaches the slice pin early by the
    # insertion delay. A negative latency on the pins would count it twice.
    note "constraints read, $::unmatched_constraints unmatched names"
}

proc load_stage {odb} {
    read_db $odb
    read_kit_libs
    read_constraints
    set_parasitics
    note "loaded $odb"
}

proc save_stage {odb} {
    write_db $odb
    note "wrote $odb"
}

# Put each port buffer at its pin
# Placement pulls port buffers towards their loads (up to 59 um inside the
# slice at scan_in[3]). The wire left between the pin and the buffer is
# driven from the other level, and neither level's timing sees it whole:
# flat timing of so_top_7 found a 1.2 ns slew on such a scan input of
# u_slice_7. The cells are left unlegalized for the next detailed_placement.
proc port_buffers_to_pins {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
            continue
        }
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
            continue
        }
        set box [$bterm getBBox]
        set master [$inst getMaster]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
        $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
            [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        incr moved
    }
    return $moved
}

proc find_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# List port names by pattern, each pattern's bits in order
proc ports_matching {patterns} {
    set ports {}
    foreach pattern $patterns {
        set names [lmap port [get_ports $pattern] {get_name $port}]
        lappend ports {*}[lsort -dictionary $names]
    }
    return $ports
}

# Spread one edge's pins evenly over a span, in the order given
proc place_edge_pins {ports edge low high} {
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    set step [expr {($high - $low) / double($count)}]
    set horizontal [expr {$edge in {west east}}]
    set layer [expr {$horizontal ? $::pin_layer_horizontal : $::pin_layer_vertical}]
    set size [expr {$horizontal ? {0.12 0.024} : {0.024 0.12}}]
    set position [expr {$low + $step / 2}]
    foreach port $ports {
        set along [expr {0.012 + [snap [expr {$position - 0.012}] 0.048]}]
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list $::die_width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $::die_height] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    note "placed $count pins on the $edge edge from [format %.2f $low] to [format %.2f $high] um"
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Count cells by Vt, skipping physical-only cells
proc vt_counts {} {
    set counts [dict create L 0 R 0 SL 0 other 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            continue
        }
        set name [$master getName]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
            dict incr counts $tag
        } else {
            dict incr counts other
        }
    }
    return $counts
}

# Stage report: area, cells, Vt share, setup at SS, hold at every corner
proc report_stage {name} {
    set file $::report_dir/$name.rpt
    set channel [open $file w]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    set cell_area 0.0
    set macro_area 0.0
    set tap_area 0.0
    set cells 0
    set flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {[$master getType] ni {CORE_SPACER ENDCAP}} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
            if {[$master isSequential]} {
                incr flops
            }
        }
    }
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    set counts [vt_counts]
    set slvt [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0}]
    set die [$block getDieArea]
    puts $channel "stage $name"
    puts $channel [format "die_um %.3f x %.3f" [expr {[$die dx] / 1e3}] [expr {[$die dy] / 1e3}]]
    puts $channel [format "core_area_um2 %.1f" $core_area]
    puts $channel [format "cell_area_um2 %.1f" $cell_area]
    puts $channel [format "macro_area_um2 %.1f" $macro_area]
    puts $channel [format "tap_area_um2 %.1f" $tap_area]
    puts $channel [format "utilization_pct %.1f" $utilization]
    puts $channel "cells $cells"
    puts $channel "sequential $flops"
    puts $channel "vt_cells LVT [dict get $counts L] RVT [dict get $counts R] SLVT [dict get $counts SL]"
    puts $channel [format "slvt_pct %.1f" $slvt]
    set setup_corner [lindex $::flow_corners 0]
    set wns [worst_slack -max -corner $setup_corner]
    set tns [total_negative_slack -max -corner $setup_corner]
    puts $channel [format "setup_wns_ps %.1f" $wns]
    puts $channel [format "setup_tns_ps %.1f" $tns]
    foreach corner $::flow_corners {
        puts $channel [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
    }
    close $channel
    sta::redirect_file_append_begin $file
    report_checks -path_delay max -group_path_count 10 -format end -scenes $setup_corner
    report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pin fanout} -digits 3 -scenes $setup_corner
    report_checks -path_delay min -group_path_count 3 -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
    note [format "cells %d, flops %d, utilization %.1f%%, SLVT %.1f%%, WNS %.1f ps, TNS %.1f ps" \
        $cells $flops $utilization $slvt $wns $tns]
    return [dict create utilization $utilization slvt [expr {$slvt / 100.0}]]
}
