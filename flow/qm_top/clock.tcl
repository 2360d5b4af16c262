# qm_top clock trees

# Build the trees of core_clk and fabric_clk. The tree builder gives the
# eight slice clock pins a tree of their own.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Split the tree's long wires further than the tree builder's own repair.
# A tree net that crosses a slice row runs on M7 over the slice and detours
# through the channels, and routed nets of 200 to 340 um had up to 453 ps of
# slew at the repeaters they drive (so_top_2).
# The repeaters go along the wire, also over the slices, and legalizing
# moves them out to the channels, which left 13 tree nets with a load more
# than 150 um from its driver in top_route_9 (up to 224 um). Repeat the
# repair on the legalized tree until no tree wire is that long.
proc long_clock_wires {limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $dx) + abs($y - $dy) > $limit * $dbu} {
                incr count
                break
            }
        }
    }
    return $count
}
for {set round 1} {$round <= 4} {incr round} {
    repair_clock_nets -max_wire_length 150
    detailed_placement
    set long [long_clock_wires 150.0]
    note "clock wire repair round $round: $long tree nets with a load over 150 um from the driver"
    if {$long == 0} {
        break
    }
}
estimate_parasitics -placement

# Clock balancing procedures
source flow/qm_top/balance.tcl

# Balance the register tree at its nodes
# The builder's H-tree splits the die at slice positions, so its buffers
# land in the nearest channel and the wires to the edge columns need
# repeaters: at SS the registers of the routed top spread from 735 to 986 ps,
# and the registers on the lane ports, in the west and east edge columns,
# stood up to 111 ps from the mean arrival against 58.8 ps (so_top_2). Every
# node of the register tree is padded, from the root down, until the latest
# register below it arrives near a common goal: the 98th percentile of the
# port registers' arrivals. A subtree that arrives later keeps its timing.
# The port registers are those that a core_clk port reaches through logic
# alone; the clock, reset, mode and scan ports are left out, and so are the
# fabric_clk ports of the north edge, whose registers the fabric tree serves.
# (port_registers and iterm_pin stand in flow/qm_top/balance.tcl)
proc node_pins {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set input $iterm
        }
    }
    return [list $input $output]
}
# Record the latest register arrival below each node's input pin
proc latest_below {net} {
    set latest 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[$inst findITerm CLK] eq $iterm && [$inst findITerm GCLK] eq "NULL"} {
            set arrival [get_property [iterm_pin $iterm] arrival_max_rise]
        } else {
            lassign [node_pins $inst] input output
            if {$output eq "NULL" || $output eq "" || [$output getNet] eq "NULL"} {
                continue
            }
            set arrival [latest_below [$output getNet]]
        }
        dict set ::latest_at [$inst getName] $arrival
        set latest [expr {max($latest, $arrival)}]
    }
    return $latest
}
# Pad each node below a net whose subtree arrives early, then go down
set node_buffer_delay 25.0
set node_pads 0
proc pad_below {net goal} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || ([$inst findITerm CLK] eq $iterm && [$inst findITerm GCLK] eq "NULL") || ![dict exists $::latest_at [$inst getName]]} {
            continue
        }
        set latest [dict get $::latest_at [$inst getName]]
        set count [expr {int(($goal - $latest) / $::node_buffer_delay + 0.5)}]
        for {set added 0} {$added < $count} {incr added} {
            insert_delay [iterm_pin $iterm]
            incr ::node_pads
        }
        lassign [node_pins $inst] input output
        pad_below [$output getNet] [expr {$goal - max(0, $count) * $::node_buffer_delay}]
    }
}
estimate_parasitics -placement
set port_arrivals [lsort -real [lmap iterm [port_registers] {get_property [iterm_pin $iterm] arrival_max_rise}]]
set node_goal [lindex $port_arrivals [expr {int(0.98 * ([llength $port_arrivals] - 1))}]]
set register_root_net ""
foreach pin [all_registers -clock [get_clocks $clock_port] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
        set slice_nets [clock_nets_above [sta::sta_to_db_pin [get_pins [[lindex [find_macros] 0] getName]/[lindex $macro_clock_pins 0]]]]
        foreach net [clock_nets_above $iterm] {
            if {$net in $slice_nets} {
                break
            }
            set register_root_net $net
        }
        break
    }
}
set latest_at [dict create]
latest_below $register_root_net
note [format "register tree: %d port registers, arrivals %.1f to %.1f ps, goal %.1f ps, register median %.1f ps" \
    [llength $port_arrivals] [lindex $port_arrivals 0] [lindex $port_arrivals end] $node_goal [register_median]]
pad_below $register_root_net $node_goal
estimate_parasitics -placement
set port_arrivals [lsort -real [lmap iterm [port_registers] {get_property [iterm_pin $iterm] arrival_max_rise}]]
note [format "register tree: %d pad buffers, port registers now %.1f to %.1f ps, register median %.1f ps" \
    $node_pads [lindex $port_arrivals 0] [lindex $port_arrivals end] [register_median]]

# Balance the slice clock pins against the registers
# Each slice pin must lead the top's registers by the slice's own insertion
# delay, the mean of the two clock tree paths of its SS view. The tree
# builder balances the slice tree before it repairs the long wires to the
# outer columns, so delay is added in front of each early slice pin and at
# the root of the register tree, measured at SS, until every slice pin leads
# the median register by that insertion. The global route stage trims the
# slice pins again on its own parasitics (flow/qm_top/global_route.tcl).
estimate_parasitics -placement
set insertion [slice_insertion]
set slice_pins [slice_clock_pins]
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

# Balance fabric_clk against the core registers
# In shift mode the tester drives both clocks in phase, and the paths between
# the two domains keep their hold checks. The core_clk tree reaches the top's
# registers at the median found above, about 880 ps at SS, while fabric_clk's
# own tree is about 80 ps deep, which missed hold between the domains by up
# to 781 ps in shift (so_top_2). Delay is added at the root of the fabric
# tree until its register median meets the core register median. In the
# functional and BIST modes the crossings are bounded without clock latency
# and the fabric ports count from the fabric registers' own mean arrival, so
# the added delay changes no functional path.
proc fabric_median {} {
    set arrivals [lsort -real [lmap pin [all_registers -clock [get_clocks fabric_clk] -clock_pins] {clock_arrival $pin}]]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}
set fabric_register [sta::sta_to_db_pin [lindex [all_registers -clock [get_clocks fabric_clk] -clock_pins] 0]]
set fabric_port_net [lindex [clock_nets_above $fabric_register] end]
set fabric_roots [lmap iterm [$fabric_port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $fabric_roots] != 1} {
    error "fabric_clk feeds [llength $fabric_roots] cells at its port, not one tree root"
}
set fabric_root [lindex $fabric_roots 0]
set fabric_root_pin [get_pins [[$fabric_root getInst] getName]/[[$fabric_root getMTerm] getName]]
set core_median [register_median]
set count [delay_to $fabric_root_pin $core_median fabric_median]
note [format "fabric_clk: %d delay buffers at the root, register median %.1f ps against the core's %.1f ps" \
    $count [fabric_median] $core_median]

# Delay core_rst_n into the reset synchronizer
# In shift mode test_mode takes the synchronizer out of the reset path and
# the tester drives core_rst_n with the shift clock, so the synchronizer's
# own reset pins keep a removal check against core_clk, counted from the
# mean register arrival. The south strip's leaf that clocks the synchronizer
# lies behind two repeaters and missed removal by 235 ps at SS (so_top_2).
# A chain of buffers in front of the two reset pins holds the pin until the
# latest synchronizer clock arrival plus 60 ps (the removal time, the hold
# uncertainty and a margin); the functional recovery path is bounded at one
# period and had 1,157 ps to spare.
set sync_clock_pins [get_pins {u_core_reset.u_sync.*_reg/CLK}]
set sync_reset_pins [get_pins {u_core_reset.u_sync.*_reg/RESETN}]
if {[llength $sync_clock_pins] != 2 || [llength $sync_reset_pins] != 2} {
    error "the core reset synchronizer has [llength $sync_clock_pins] clock and [llength $sync_reset_pins] reset pins, not two"
}
# Work at SS, where the property gives the late arrival: the check counts
# the launch from the mean register arrival less the 5% early derate and the
# capture at the synchronizer with the 5% late derate, and the data path
# with the early derate
proc reset_arrival {} {
    return [tcl::mathfunc::max {*}[lmap pin $::sync_reset_pins {get_property $pin arrival_max_rise}]]
}
set latest_sync 0.0
foreach pin $sync_clock_pins {
    set latest_sync [expr {max($latest_sync, [clock_arrival $pin])}]
}
set register_arrivals {}
foreach pin [all_registers -clock [get_clocks $clock_port] -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend register_arrivals [clock_arrival $pin]
    }
}
set mean_late [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
# The functional constraints give the pin no input delay: set one for the
# measurement and take it away after
set_input_delay 0 -clock [get_clocks $clock_port] [get_ports core_rst_n]
set port_loads {}
foreach iterm [[[[ord::get_db_block] findBTerm core_rst_n] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend port_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
set port_arrival [tcl::mathfunc::min {*}[lmap pin $port_loads {get_property $pin arrival_max_rise}]]
set early_late [expr {0.95 / 1.05}]
set reset_goal [expr {$latest_sync - $mean_late * $early_late + 60.0}]
proc reset_path {} {
    return [expr {([reset_arrival] - $::port_arrival) * $::early_late}]
}
set reset_count 0
set reset_buffer BUFx2_ASAP7_75t_L
proc insert_reset_delay {} {
    set block [ord::get_db_block]
    set first [sta::sta_to_db_pin [lindex $::sync_reset_pins 0]]
    set net [$first getNet]
    lassign [$first getAvgXY] found x y
    set name reset_delay_$::reset_count
    incr ::reset_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::reset_buffer] $name]
    set delayed [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    foreach pin $::sync_reset_pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $delayed
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
}
# A buffer adds about 15 ps at SS: add one for each 20 ps still missing
while {[set missing [expr {$reset_goal - [reset_path]}]] > 0.0 && $reset_count < 40} {
    set step [expr {max(1, min(40 - $reset_count, int($missing / 20.0)))}]
    for {set added 0} {$added < $step} {incr added} {
        insert_reset_delay
    }
    estimate_parasitics -placement
}
note [format "core_rst_n: %d buffers, %.1f ps from the port to the synchronizer against %.1f ps wanted" \
    $reset_count [reset_path] $reset_goal]
unset_input_delay -clock [get_clocks $clock_port] [get_ports core_rst_n]
