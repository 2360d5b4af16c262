# Scan chain list of one level

set check_name scan
source scripts/check_common.tcl
set block [read_level_db [setting DATABASE ""]]
set level [$block getName]
set out_dir [setting OUT_DIR build/own/scan]
file mkdir $out_dir

# Read the slice's chains, which the top's chains pass through
set slice_chains [dict create]
if {$level eq "qm_top"} {
    set slice_list [setting SLICE_CHAINS $out_dir/qm_slice.chains]
    need_file $slice_list "slice chain list"
    set channel [open $slice_list]
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] eq "chain"} {
            lassign $line - index in out length lockups inversions
            dict set slice_chains $in [list $out $length $inversions]
        }
    }
    close $channel
}

proc plain {name} {
    return [string map {\\[ [ \\] ] \\. .} $name]
}

# Find the next chain element beyond a net, through buffers and inverters.
# Returns a list of {kind object inversions} for every scan pin reached.
proc next_elements {net depth} {
    set found {}
    if {$depth > 64 || $net eq "NULL"} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [regexp {^(slice_)?scan_out} [$bterm getName]]} {
            lappend found [list port $bterm 0]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst 1]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list lockup $inst 0]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            lappend found [list block $iterm 0]
        } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
            set inverting [string match INV* $master]
            foreach entry [next_elements [[$inst findITerm Y] getNet] [expr {$depth + 1}]] {
                lassign $entry kind object inversions
                lappend found [list $kind $object [expr {$inversions + $inverting}]]
            }
        }
    }
    return $found
}

# Fail on a net that bears a port's name off the port
# write_verilog names such a net after the port, so a driver left on it
# would drive the port a second time in the written netlist.
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net eq "NULL" || $net eq [$bterm getNet]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            fail "net [plain [$net getName]] is off its port but still driven by [plain [[$iterm getInst] getName]], so the written netlist drives the port twice"
        }
    }
}

# Collect the chain ports in order
set in_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp {^(slice_)?scan_in\[\d+\]$|^scan_in$} [$bterm getName]]} {
        lappend in_ports [$bterm getName]
    }
}
set in_ports [lsort -dictionary $in_ports]
if {![llength $in_ports]} {
    fail "$level has no scan_in port"
}

# Walk every chain from its input port to its output port
set on_chain [dict create]
set list_file $out_dir/$level.chains
set channel [open $list_file w]
set index 0
set lengths {}
foreach port $in_ports {
    set net [[$block findBTerm $port] getNet]
    set length 0
    set lockups 0
    set inversions 0
    set members {}
    set end ""
    while {$end eq ""} {
        set found [next_elements $net 0]
        if {[llength $found] != 1} {
            set where [expr {$length ? "after [lindex $members end]" : "at $port"}]
            fail "chain from $port [expr {[llength $found] ? {forks} : {ends}}] $where ([llength $found] scan pins on net [$net getName])"
        }
        lassign [lindex $found 0] kind object buffer_inversions
        incr inversions $buffer_inversions
        switch $kind {
            port {
                set end [$object getName]
            }
            flop {
                set name [$object getName]
                if {[dict exists $on_chain $name]} {
                    fail "chain from $port reaches $name a second time"
                }
                dict set on_chain $name $port
                lappend members "flop [plain $name]"
                incr length
                set net [[$object findITerm QN] getNet]
            }
            lockup {
                lappend members "lockup [plain [$object getName]]"
                incr lockups
                set net [[$object findITerm Q] getNet]
            }
            block {
                set inst [$object getInst]
                set pin [[$object getMTerm] getName]
                if {![dict exists $slice_chains $pin]} {
                    fail "chain from $port enters [$inst getName] at $pin, which the slice chain list does not hold"
                }
                lassign [dict get $slice_chains $pin] out inner_length inner_inversions
                lappend members "slice [$inst getName] $pin $out $inner_length"
                incr length $inner_length
                incr inversions $inner_inversions
                set net [[$inst findITerm $out] getNet]
            }
        }
    }
    puts $channel "chain $index $port $end $length $lockups $inversions"
    foreach member $members {
        puts $channel "  $member"
    }
    progress "chain $index: $port to $end, $length flops, $lockups lockup latches, $inversions inversions"
    lappend lengths $length
    incr index
}
close $channel

# Every scan flop of the level must lie on a chain
set loose {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
        lappend loose [$inst getName]
    }
}
if {[llength $loose]} {
    fail "[llength $loose] scan flops of $level lie on no chain, first [lindex $loose 0]"
}

# Write the netlist for the shift simulation, without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[is_physical $master]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out_dir/$level.v
progress "wrote $list_file and $out_dir/$level.v"
exit 0
