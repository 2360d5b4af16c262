# Scan insertion

# Swap each plain flop for the scan flop of the same drive and Vt. SDFH keeps
# the D, CLK and QN of DFFHQN, so the function is unchanged while SE is low.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set nets [dict create]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                dict set nets $pin $net
            }
        }
        set location [$inst getLocation]
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
        $scan_inst setLocation {*}$location
        dict for {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }
    note "swapped $swapped flops for scan flops"
    return $swapped
}

# Follow a clock pin back through clock gates and buffers to its port
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return none
        }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set term [$inst findITerm $pin]
            if {$term ne "NULL"} {
                set input $term
                break
            }
        }
        if {$input eq ""} {
            return [$inst getName]
        }
        set net [$input getNet]
    }
    return none
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Stitch the scan flops into chains by location. Flops are grouped by clock,
# walked in a serpentine over bands of rows, and the walk is cut into chains
# of equal length, so a chain changes clock at most once.
proc stitch_scan_chains {count in_pattern out_pattern first_stage_pattern lockup_master band} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]

    # Collect the scan flops by clock and location
    set by_clock [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set root [clock_root [$inst findITerm CLK]]
        set box [$inst getBBox]
        set row [expr {int(([$box yMin] + [$box yMax]) / 2.0 / ($band * $dbu))}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set key [expr {$row % 2 ? -$x : $x}]
        dict lappend by_clock $root [list $row $key $inst]
    }

    # Walk each clock's flops, the largest group first
    set order {}
    set roots [lsort -command {apply {{a b} {
        upvar by_clock groups
        expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}
    }}} [dict keys $by_clock]]
    foreach root $roots {
        set flops [lsort -integer -index 1 [dict get $by_clock $root]]
        foreach entry [lsort -integer -index 0 $flops] {
            lappend order [list $root [lindex $entry 2]]
        }
    }
    set total [llength $order]
    note "stitching $total scan flops on [llength $roots] clocks ([join $roots {, }]) into $count chains"

    # Cut the walk into chains and connect each
    set in_ports {}
    set out_ports {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $in_pattern $name]} {
            lappend in_ports $name
        } elseif {[string match $out_pattern $name]} {
            lappend out_ports $name
        }
    }
    set in_ports [lsort -dictionary $in_ports]
    set out_ports [lsort -dictionary $out_ports]
    set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
    set lockup [$db findMaster $lockup_master]
    set lengths {}
    set lockups 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set members [lrange $order $first $last]

        # Move a synchronizer's first stage off the end of the chain
        set end [expr {[llength $members] - 1}]
        while {$end > 0 && [string match $first_stage_pattern [[lindex $members $end 1] getName]]} {
            set members [lreplace $members $end-1 $end [lindex $members $end] [lindex $members $end-1]]
            incr end -1
        }

        set source_net [[$block findBTerm [lindex $in_ports $chain]] getNet]
        set previous_root ""
        set previous_inst ""
        set index 0
        foreach member $members {
            lassign $member root inst
            if {$previous_root ne "" && $root ne $previous_root} {
                set latch [odb::dbInst_create $block $lockup scan_lockup_$chain]
                [$latch findITerm D] connect $source_net
                [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                set source_net [odb::dbNet_create $block scan_lockup_${chain}_q]
                [$latch findITerm Q] connect $source_net
                incr lockups
            }
            [$inst findITerm SI] connect $source_net
            set source_net [net_of [$inst findITerm QN] scan_chain_${chain}_$index]
            set previous_root $root
            set previous_inst $inst
            incr index
        }

        # The RTL ties each scan_out port low; once the port moves to the
        # chain, remove the tie cell and its net if they drive nothing else.
        set port [$block findBTerm [lindex $out_ports $chain]]
        set old_net [$port getNet]
        $port disconnect
        if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
            set iterms [$old_net getITerms]
            if {[llength $iterms] == 1} {
                set tie [[lindex $iterms 0] getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $old_net
                }
            }
        }
        # Drive the chain's output port from its own buffer
        set out_net [odb::dbNet_create $block scan_out_chain_$chain]
        $port connect $out_net
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
        [$buffer findITerm A] connect $source_net
        [$buffer findITerm Y] connect $out_net
        lappend lengths [llength $members]
    }

    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    note "chains of [join $lengths { }] flops, $lockups lockup latches"
    return [list $longest $shortest $lockups]
}
