# qm_slice clock tree

# Take the macros' clock pins off the clock net. The tree builder would give
# the macros a tree of their own with a different insertion delay, so they
# are hung on the register tree's leaf nets once it is built.
set macro_clocks {}
foreach inst [find_macros] {
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
}

# Note the registers on the ungated clock, to hang the macros on later
set root_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
set ungated {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend ungated $inst
    }
}
note "[expr {[llength $macro_clocks] / 2}] macro clock pins set aside, [llength $ungated] registers on the ungated clock"

# Build the register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Give each macro a leaf buffer of its own, driven from the same branch as
# the leaf of the nearest ungated register. A leaf shared with registers
# was slowed by the macro's wire and pins, so the macro stayed late.
set block [ord::get_db_block]
set macro_pins [dict create]
foreach {iterm net} $macro_clocks {
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
dict for {name pins} $macro_pins {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach inst $ungated {
        lassign [[$inst findITerm CLK] getAvgXY] found rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set leaf_net [[$best findITerm CLK] getNet]
    set leaf_buffer [[$leaf_net getFirstOutput] getInst]
    set branch_net [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_[llength [$block getInsts]]]
    set macro_net [odb::dbNet_create $block [$buffer getName]_net]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $macro_net
    foreach iterm $pins {
        $iterm connect $macro_net
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    note "$name clocked by [$buffer getName] beside [$leaf_buffer getName] on [$branch_net getName]"
}

# Order the scan chains by clock leaf, now that the leaves are known
source flow/lib/scan.tcl
source flow/qm_slice/scan_order.tcl
reorder_scan_chains_by_leaf $scan_in_ports
