# Hand-off views

source flow/lib/common.tcl
# Take the placed, clocked or routed database
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
set odb [dict get [dict create early 3_place.odb clocked 4_cts.odb final final.odb] $source]
set odb $build_dir/$odb
set view_dir $build_dir/[expr {$source eq "final" ? "views" : $source}]
set early [expr {$source ne "final"}]
file mkdir $view_dir

# The kit's default_max_transition, the same in its Liberty at every corner,
# in ps as the views' time unit
set view_max_transition_ps 320

# Write one corner's Liberty in a session of its own, since a session with
# several corners gives every view the slow clock-to-output
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    read_db $odb
    read_kit_libs [list $corner]

    # Leave out the input drivers, which the model would count into every arc
    set views_without_drivers 1
    if {$source ne "early"} {
        set clock_tree_built 1
    }
    read_constraints 0
    set_parasitics
    if {$source eq "final"} {
        read_spef $build_dir/final.spef
    } else {
        estimate_parasitics -placement
    }
    if {$source ne "early"} {
        set_propagated_clock [all_clocks]
    }
    set_clock_latency -source 0 [all_clocks]
    set view $view_dir/${design}_[string tolower $corner].lib
    write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $view
    # Give each of the view's pins the kit's slew limit, which
    # write_timing_model leaves out. Without it the other level neither
    # repairs nor checks the slew at the block's pins, and OpenSTA does not
    # apply a library's default_max_transition to them: on top_route_8's
    # database, with the limit on every pin, 257 slice pins were over it at
    # SS, up to 1,620 ps at u_slice_7/test_mode and 1,123 ps at
    # u_slice_7/scan_in[3], none of them reported before. The block's
    # constant setup and hold arcs do not follow the slew either.
    set channel [open $view]
    set text [read $channel]
    close $channel
    set limited [regsub -all {(\n(\s*)direction : (input|output);)} $text "\\1\n\\2max_transition : $view_max_transition_ps;" text]
    if {$limited == 0} {
        error "no pin direction in $view"
    }
    set channel [open $view w]
    puts -nonewline $channel $text
    close $channel
    note "wrote the $corner timing view"
    exit 0
}

# Write one mode's constraints in a session of its own, read as sign-off
# reads them: the committed SDC alone, with its case analysis and without
# the flow's bounds on the mode pins. write_sdc resolves each budget to the
# register nearest the mean clock arrival at the flow corners.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    read_db $odb
    read_kit_libs
    set_parasitics
    if {$source eq "final"} {
        foreach corner $flow_corners {
            read_spef -corner $corner $build_dir/final.spef
        }
    } else {
        estimate_parasitics -placement
    }
    if {$source ne "early"} {
        set clock_tree_built 1
    }
    read_sdc constraints/$design/$mode.sdc
    if {$source ne "early"} {
        set_propagated_clock [all_clocks]
    }
    write_sdc $view_dir/${design}_$mode.sdc
    note "wrote the $mode constraints"
    exit 0
}

# Write the abstract, netlist and pin order
read_db $odb
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
write_verilog -remove_cells [list $tap_cell {*}[fill_cells $flow_vts]] $view_dir/$design.v
set channel [open $view_dir/${design}_pins.txt w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set edge [expr {$x <= 0.5 ? "west" : $x >= [$die xMax] / double($dbu) - 0.5 ? "east" : $y <= 0.5 ? "south" : "north"}]
            puts $channel [format "%-6s %-20s %-4s %9.3f %9.3f" $edge [$bterm getName] [[$box getTechLayer] getName] $x $y]
        }
    }
}
close $channel
note "wrote the abstract, netlist and pin order"

# Trace the scan chains of the same database
set chain_dir $build_dir/scan/$source
set trace_env [list DATABASE=$odb OUT_DIR=$chain_dir]
if {[info exists slice_views]} {
    lappend trace_env SLICE_CHAINS=$slice_views/qm_slice.chains
}
exec env {*}$trace_env openroad -threads $::env(THREADS) -no_init -exit scripts/scan_chains.tcl >@ stdout 2>@ stderr
file copy -force $chain_dir/$design.chains $view_dir/$design.chains
note "wrote the scan chain list"

# Copy the layout and parasitics of the routed block
if {!$early} {
    file copy -force $build_dir/final.gds $view_dir/$design.gds
    file copy -force $build_dir/final.spef $view_dir/$design.spef
}

# Write the constraints of each signed-off mode, one session each. The
# flow's working SDC (final.sdc) frees the mode pins and is not a view.
file delete $view_dir/$design.sdc
foreach mode {func shift bist} {
    exec env VIEW_MODE=$mode openroad -threads $::env(THREADS) -no_init -exit flow/views.tcl >@ stdout 2>@ stderr
}

# Write the timing views, one session each
foreach corner {SS TT FF} {
    exec env VIEW_CORNER=$corner openroad -threads $::env(THREADS) -no_init -exit flow/views.tcl >@ stdout 2>@ stderr
}
