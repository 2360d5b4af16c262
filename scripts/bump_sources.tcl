# Bump sources for the top's IR check

# Take the top's database from the environment, since openroad passes no arguments to a script
if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    puts "bump_sources: DATABASE must name the top's database"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
puts "bump_sources: [$block getName], die [format %.2f $width] x [format %.2f $height] um"

# Lay out the bumps of each rail 40 um apart, VSS offset from VDD by 20 um
# in both directions, with every pad inside the die
set pitch 40.0
set pad 16.0
set first {VDD {28.0 34.0} VSS {48.0 14.0}}
set bumps [dict create]
dict for {net corner} $first {
    lassign $corner x0 y0
    for {set x $x0} {$x <= $width - $pad / 2} {set x [expr {$x + $pitch}]} {
        for {set y $y0} {$y <= $height - $pad / 2} {set y [expr {$y + $pitch}]} {
            dict lappend bumps $net [list $x $y]
        }
    }
}

# Collect the M9 straps of each supply net
set straps [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $bumps $name]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Put a feed point on every strap of the bump's net under its pad
set empty 0
set lines {}
dict for {net centres} $bumps {
    if {![dict exists $straps $net]} {
        puts "bump_sources: $net has no M9 strap"
        exit 1
    }
    set points {}
    foreach centre $centres {
        lassign $centre x y
        set half [expr {$pad / 2 * $dbu}]
        set cx [expr {$x * $dbu}]
        set cy [expr {$y * $dbu}]
        set found 0
        foreach strap [dict get $straps $net] {
            lassign $strap x1 y1 x2 y2
            if {$x2 <= $cx - $half || $x1 >= $cx + $half || $y2 <= $cy - $half || $y1 >= $cy + $half} {
                continue
            }
            set px [expr {($x1 + $x2) / 2.0 / $dbu}]
            set py [expr {max($y1, min($y2, $cy)) / double($dbu)}]
            lappend points [format {["M9", %.3f, %.3f]} $px $py]
            incr found
        }
        if {!$found} {
            puts "bump_sources: the $net bump at [format {%.1f %.1f} $x $y] um has no $net strap under its pad"
            incr empty
        }
    }
    puts "bump_sources: $net has [llength $centres] bumps and [llength $points] feed points"
    set rows {}
    for {set at 0} {$at < [llength $points]} {incr at 4} {
        lappend rows "    [join [lrange $points $at [expr {$at + 3}]] {, }],"
    }
    lappend lines "sources.$net = \[\n[join $rows \n]\n\]"
}
# Write the entries for the [power] table to the file that SOURCES names,
# else print them. The openroad console cut long printed output short, so
# the file is the way to take the entries.
if {[info exists ::env(SOURCES)]} {
    set channel [open $::env(SOURCES) w]
    foreach line $lines {
        puts $channel $line
    }
    close $channel
    puts "bump_sources: wrote [llength $lines] tables to $::env(SOURCES)"
} else {
    foreach line $lines {
        puts $line
    }
}
if {$empty} {
    puts "bump_sources: $empty bumps have no strap of their rail under them, so they feed nothing"
    exit 1
}
