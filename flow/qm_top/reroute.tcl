# qm_top routed edits: the snapshot before them and the route after them
#
# Shared by the targeted routed pass (flow/qm_top/eco_touch.tcl) and the
# hold buffers at the slice pins (flow/qm_top/eco_hold.tcl).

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

# Record every cell's master and every net's pins before the edits
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set ::eco_masters [dict create]
    foreach inst [$block getInsts] {
        dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
    }
    set ::eco_net_pins [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set ::eco_net_pins [$net getName] [net_pins $net]
        }
    }
}

# Legalize only the new and resized cells, so that the others keep their
# wires; drop the wires of every net whose pins changed and of every net of
# a new or resized cell, and route the design globally again, which routes
# only the nets without wires (see flow/qm_top/eco_route.tcl); then route
# in detail and write the database, or stop on any violation
proc eco_reroute {stage_name} {
    set block [ord::get_db_block]
    set masters $::eco_masters
    set net_pins_before $::eco_net_pins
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
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    foreach {layer adjustment} $::layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    pin_access
    global_route -resistance_aware -congestion_iterations 50 -congestion_report_file $::report_dir/congestion_$stage_name.rpt -verbose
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
    note "edits done, [dict size $changed] changed nets lost their wires, design routed globally again"

    detailed_route -output_drc $::report_dir/${stage_name}_drc.rpt -drc_report_iter_step 1 -verbose 1
    set violations [detailed_route_num_drvs]
    note "detailed route done with $violations violations"
    if {$violations > 0} {
        save_stage $::build_dir/6_${stage_name}-failed.odb
        exit 1
    }
    save_stage $::build_dir/6_eco.odb
}
