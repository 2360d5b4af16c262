# qm_top long wire splits

# List the pins over their slew limit with their slew, each pin once
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
            if {![dict exists $pins $name]} {
                dict set pins $name $slew
            }
        }
    }
    return $pins
}

# Split a long wire whose far end is over the slew limit. In so_top_8 the
# worst slews came at the ends of single-load nets of 140 to 211 um between
# driver and load (wire9803/A at 447 ps behind a BUFx16f, wire9949/A at
# 368 ps behind a BUFx24): the horizontal runs cannot cross a slice, so the
# routes detour through the channels (net9799: 321 um of M6 and M7 for
# 194 um between its pins), which the tree builder's and repair_design's
# estimates do not see, and a stronger driver does not help a wire that
# slow. A buffer goes half way between driver and load; where that point
# lies over a slice, it moves to the nearest channel edge, which the route
# runs along.
set split_distance 60.0
set split_buffer BUFx12f_ASAP7_75t_L
proc outside_slices {x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [find_macros] {
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] / double($dbu) - $::macro_halo - 1.0}]
        set y1 [expr {[$box yMin] / double($dbu) - $::macro_halo - 1.0}]
        set x2 [expr {[$box xMax] / double($dbu) + $::macro_halo + 1.0}]
        set y2 [expr {[$box yMax] / double($dbu) + $::macro_halo + 1.0}]
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
                [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}
# Find the point half way along a net's global route from its driver to a
# load, in database units. The guides of the route are walked box by box
# from the driver's to the load's, each box joined to those that touch it
# on its own layer or the next. Nothing is returned where the guides do
# not join the two pins.
proc box_distance {box x y} {
    lassign $box level x1 y1 x2 y2
    return [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
}
proc route_midpoint {net driver load} {
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] == 0} {
        return {}
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [$load getAvgXY] found lx ly
    set start [lindex [lsort -integer -index 1 [lmap box $boxes {list $box [box_distance $box $dx $dy]}]] 0 0]
    set end [lindex [lsort -integer -index 1 [lmap box $boxes {list $box [box_distance $box $lx $ly]}]] 0 0]

    # Search the boxes breadth first from the driver's
    set parent [dict create $start {}]
    set front [list $start]
    while {[llength $front] && ![dict exists $parent $end]} {
        set next {}
        foreach box $front {
            lassign $box level x1 y1 x2 y2
            foreach other $boxes {
                lassign $other other_level ox1 oy1 ox2 oy2
                if {[dict exists $parent $other] || abs($level - $other_level) > 1 ||
                    $ox1 > $x2 || $ox2 < $x1 || $oy1 > $y2 || $oy2 < $y1} {
                    continue
                }
                dict set parent $other $box
                lappend next $other
            }
        }
        set front $next
    }
    if {![dict exists $parent $end]} {
        return {}
    }

    # List the points where the route passes from box to box
    set points [list [list $lx $ly]]
    set box $end
    while {[set previous [dict get $parent $box]] ne {}} {
        lassign $box level x1 y1 x2 y2
        lassign $previous level px1 py1 px2 py2
        lappend points [list [expr {(max($x1, $px1) + min($x2, $px2)) / 2}] [expr {(max($y1, $py1) + min($y2, $py2)) / 2}]]
        set box $previous
    }
    lappend points [list $dx $dy]

    # Walk half the length along them
    set length 0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }
    set left [expr {$length / 2.0}]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set step [expr {abs($ax - $bx) + abs($ay - $by)}]
        if {$step >= $left && $step > 0} {
            set part [expr {$left / $step}]
            return [list [expr {$ax + $part * ($bx - $ax)}] [expr {$ay + $part * ($by - $ay)}] $length]
        }
        set left [expr {$left - $step}]
    }
    return [list $dx $dy $length]
}

proc split_long_wires {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # Gather the far loads over the limit by net
    set far [dict create]
    foreach {name slew} [slew_violators] {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        # Leave clock nets to the tree stages. A split net loses its
        # extraction, and a split tree wire (top_route_9) hid a late leaf
        # from the hold repair, so the reset inputs missed hold by 126 ps.
        if {[$net getSigType] eq "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        lassign [$iterm getAvgXY] found px py
        set distance [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]
        if {$distance >= $::split_distance} {
            dict lappend far [$net getName] [list $pin $name $slew $distance $px $py]
        }
    }
    set split {}
    set ::route_midpoints 0
    dict for {net_name loads} $far {
        lassign [[[$block findNet $net_name] getFirstOutput] getAvgXY] found dx dy
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            lassign $load pin name slew distance px py
            lappend pins $pin
            set sum_x [expr {$sum_x + $px}]
            set sum_y [expr {$sum_y + $py}]
            lappend split [format "%s (%.1f ps, %.1f um)" $name $slew $distance]
        }
        set px [expr {$sum_x / [llength $loads]}]
        set py [expr {$sum_y / [llength $loads]}]
        set mx [expr {($dx + $px) / 2.0}]
        set my [expr {($dy + $py) / 2.0}]

        # Take the half way point of the route to the worst load where the
        # route is known, since a midpoint between the pins that lies over
        # a slice moves to a channel edge that the route may not pass
        set net [$block findNet $net_name]
        set midpoint [route_midpoint $net [$net getFirstOutput] [sta::sta_to_db_pin [lindex $pins 0]]]
        if {[llength $midpoint]} {
            lassign $midpoint mx my route_length
            incr ::route_midpoints
        }
        lassign [outside_slices [expr {$mx / $dbu}] [expr {$my / $dbu}]] x y
        # insert_buffer appends a number to both names. A net that it
        # refuses is named in the note and left to the upsizing.
        if {[catch {insert_buffer -buffer_cell $::split_buffer -net [get_nets $net_name] -load_pins $pins \
            -location [list $x $y] -buffer_name split_wire -net_name split_wire_net} message]} {
            lappend split "not split: $message"
        } else {
            lappend split [format "by a buffer at %.1f %.1f" $x $y]
        }
    }
    # Name the worst ten or so, since a global route can leave hundreds
    note "[dict size $far] long wires split, $::route_midpoints half way along their route, the worst: [join [lrange $split 0 19] {, }]"
}
