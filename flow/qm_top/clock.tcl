# qm_top clock trees

# Build the trees of core_clk and fabric_clk. The tree builder gives the
# eight slice clock pins a tree of their own.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Balance the slice clock pins against the registers
# Each slice pin must lead the top's registers by the slice's own insertion
# delay. The tree builder balances the slice tree before it repairs the long
# wires to the outer columns, which then arrive up to 350 ps after the inner
# ones, so delay is added in front of each early slice pin and at the root of
# the register tree, measured at SS, until every slice pin leads the median
# register by the mean of the slice's two clock tree paths.
set channel [open [dict get [lindex $extra_blocks 1] SS]]
set view [read $channel]
close $channel
foreach bound {min max} {
    set pattern ${bound}_clock_tree_path
    append pattern {;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
    if {![regexp $pattern $view -> tree_path($bound)]} {
        error "no $bound clock tree path in the slice's SS view"
    }
}
set insertion [expr {($tree_path(min) + $tree_path(max)) / 2}]

proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc register_median {} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $::clock_port] -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend arrivals [clock_arrival $pin]
        }
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# List the nets from a clock pin up the tree to the port
proc clock_nets_above {iterm} {
    set nets {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    lappend nets $net
    return $nets
}

# Insert one delay buffer in front of a clock pin, at the pin
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_count 0
proc insert_delay {pin} {
    set block [ord::get_db_block]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set name clock_delay_$::clock_delay_count
    incr ::clock_delay_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_delay_buffer] $name]
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $iterm connect $delayed
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
}

# Delay a clock pin one buffer at a time until it reaches a goal
proc delay_to {pin goal arrival_of} {
    set count 0
    while {[{*}$arrival_of] < $goal - 10.0 && $count < 40} {
        insert_delay $pin
        estimate_parasitics -placement
        incr count
    }
    return $count
}

# Find the target of the slice pins
estimate_parasitics -placement
set slice_pins {}
foreach inst [find_macros] {
    lappend slice_pins [get_pins [$inst getName]/[lindex $macro_clock_pins 0]]
}
set registers [register_median]
set target [expr {$registers - $insertion}]
foreach pin $slice_pins {
    set target [expr {max($target, [clock_arrival $pin])}]
}
note [format "slice insertion %.1f ps, register median %.1f ps, slice target %.1f ps" $insertion $registers $target]

# Delay the register tree where it leaves the slice tree
set register_iterm ""
foreach pin [all_registers -clock [get_clocks $clock_port] -clock_pins] {
    set register_iterm [sta::sta_to_db_pin $pin]
    if {![[[$register_iterm getInst] getMaster] isBlock]} {
        break
    }
}
set slice_nets [clock_nets_above [sta::sta_to_db_pin [lindex $slice_pins 0]]]
foreach net [clock_nets_above $register_iterm] {
    if {$net in $slice_nets} {
        break
    }
    set below $net
}
set root_pin [get_pins [[[$below getFirstOutput] getInst] getName]/A]
set count [delay_to $root_pin [expr {$target + $insertion}] register_median]
note [format "%d delay buffers at the register root, median now %.1f ps" $count [register_median]]

# Delay each early slice pin
foreach pin $slice_pins {
    set count [delay_to $pin $target [list clock_arrival $pin]]
    note [format "%s: %d delay buffers, arrival %.1f ps" [get_full_name $pin] $count [clock_arrival $pin]]
}
