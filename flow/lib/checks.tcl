# Flow checks

# Count endpoints that no constraint reaches
proc unconstrained_endpoints {} {
    sta::redirect_string_begin
    check_setup -unconstrained_endpoints -verbose
    set text [sta::redirect_string_end]
    set count 0
    regexp {([0-9]+) unconstrained endpoints} $text -> count
    if {$count > 0} {
        puts $text
    }
    return $count
}

# Check each macro is placed, fixed, on the grid, inside the core and apart
proc illegal_macros {orientations} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults 0
    set boxes {}
    foreach inst [find_macros] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macro $name is not fixed ([$inst getPlacementStatus])"
            incr faults
        }
        if {[$inst getOrient] ni $orientations} {
            puts "macro $name has orientation [$inst getOrient], allowed $orientations"
            incr faults
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "macro $name is off the manufacturing grid"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr faults
        }
        foreach {other x1 y1 x2 y2} $boxes {
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                puts "macro $name overlaps $other"
                incr faults
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    return $faults
}

# Count supply pins without a supply net, then check each grid once the
# cells stand on rows
proc unconnected_supplies {{placed 1}} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr faults
                if {$faults <= 10} {
                    puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
    }
    foreach net [expr {$placed ? {VDD VSS} : {}}] {
        if {[catch {check_power_grid -net $net} message]} {
            puts "grid of $net: $message"
            incr faults
        }
    }
    return $faults
}

# Read the total overflow from the global router's usage table
proc global_route_overflow {text} {
    set overflow -1
    foreach line [split $text \n] {
        if {[regexp {^\s*Total\s+.*\s([0-9]+)\s*$} $line -> count]} {
            set overflow $count
        }
    }
    return $overflow
}
