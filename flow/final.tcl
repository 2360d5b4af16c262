# Final stage

source flow/lib/common.tcl
load_stage $build_dir/6_eco.odb
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Remove the tie cells that drive nothing. The scan stitcher moves each
# scan_out port off the tie-low net that the RTL gave it, and a tie left on
# that net would be written as a second driver of the port.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        note "removing [$inst getName], which drives only [$net getName]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Fill the rows and connect the fill to the supplies
filler_placement [fill_cells $flow_vts]
global_connect
check_placement -verbose

# Write the database, DEF, netlist and constraints before extraction, which
# drops the router's patches
save_stage $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list $tap_cell {*}[fill_cells $flow_vts]] $build_dir/final.v
write_sdc $build_dir/final.sdc

# Extract parasitics and time the routed design at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/final.spef
}
report_stage final

# Stream the layout with the cells' own GDS
set lefs [list $tech_lef]
set gds {}
foreach vt $flow_vts {
    lappend lefs [vt_lef $vt]
    lappend gds [vt_gds $vt]
}
foreach master $macro_masters {
    lappend lefs [dict get $macro_lef $master]
}
foreach {master views} $extra_blocks {
    lappend lefs [dict get $views lef]
    lappend gds [dict get $views gds]
}
exec klayout -zz -r flow/lib/merge_gds.py -rd design=$design -rd def=$build_dir/final.def \
    -rd lyt=$platform_dir/KLayout/asap7.lyt -rd lefs=[join $lefs] -rd gds=[join $gds] \
    -rd allow_empty=^fake -rd out=$build_dir/final.gds >@ stdout 2>@ stderr
note "wrote $build_dir/final.gds"
