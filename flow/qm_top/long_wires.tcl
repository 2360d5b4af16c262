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
        lassign [outside_slices [expr {($dx + $px) / 2.0 / $dbu}] [expr {($dy + $py) / 2.0 / $dbu}]] x y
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
    note "[dict size $far] long wires split, the worst: [join [lrange $split 0 19] {, }]"
}
