# Flat timing of one mode and corner

set check_name flat_timing
source scripts/check_common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set slow [expr {$corner eq "SS"}]
set result [open $::env(RESULT) w]

# Link both levels and read every level's parasitics
read_corner_libs $corner
foreach netlist [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST)] {
    need_file $netlist "netlist"
    read_verilog $netlist
}
link_design qm_top
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == qm_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
    fail "the top holds [llength $slices] slice instances, not 8"
}
# The top's parasitics come stitched (stitch_spef.py): each net that
# crosses a slice pin carries the slice-side wire too, since OpenSTA times a
# boundary net on its top net's network alone. They are read after the
# slices', so that they replace the slice-side networks of those nets.
if {$::env(TOP_SPEF) ne "none"} {
    foreach slice $slices {
        read_spef_checked $::env(SLICE_SPEF) $slice
    }
    read_spef_checked $::env(TOP_SPEF) {}
}
read_mode_sdc $::env(SDC)
progress "$mode $corner: linked qm_top with [llength $slices] slices"

# Record the worst setup and hold slack of the whole design
set kinds [expr {$slow ? {max setup min hold} : {min hold}}]
foreach {delay kind} $kinds {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} {
        fail "$mode $corner has no timed $kind path"
    }
    puts $result "WORST $kind [format %.1f [lindex $worst 0]] [lindex $worst 1]"
}

# Read the slice budgets: direction, pattern, min and max in ps
set budgets {}
set channel [open $::env(BUDGETS)]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 5 && [lindex $line 1] eq $mode} {
        lappend budgets [lindex $line 0] [lindex $line 2] [lindex $line 3] [lindex $line 4]
    } elseif {[lindex $line 0] eq "uncertainty" && [lindex $line 1] eq $mode} {
        lassign [lrange $line 2 3] hold_uncertainty setup_uncertainty
    }
}
close $channel
if {![info exists setup_uncertainty]} {
    fail "the budget file gives no uncertainty for $mode"
}
set period [get_property [get_clocks core_clk] period]

proc budget_of {pin direction} {
    set port [regsub {\[\d+\]$} $pin ""]
    foreach {kind pattern low high} $::budgets {
        if {$kind eq $direction && ([string match $pattern $pin] || [string match $pattern $port])} {
            return [list $low $high]
        }
    }
    return {}
}

proc timed {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Mean clock arrival at each slice's registers
set means [dict create]
set latencies [::clock_arrival::latencies]
if {[get_property [get_clocks core_clk] is_propagated] && [dict exists $latencies core_clk]} {
    dict for {pin corners} [dict get $latencies core_clk] {
        set name [get_full_name $pin]
        foreach slice $slices {
            if {[string match $slice/* $name]} {
                dict lappend means $slice [sta::time_sta_ui [lindex [dict values $corners] 0]]
            }
        }
    }
}

# Hold each slice to its own budgets where it stands
foreach slice $slices {
    if {[dict exists $means $slice]} {
        set values [dict get $means $slice]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    } else {
        set mean 0.0
    }
    puts $result "MEAN $slice [format %.1f $mean]"
    set worst [dict create]
    set judged 0
    foreach pin [get_pins $slice/*] {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        set budget [budget_of $name $direction]
        if {$budget eq ""} {
            continue
        }
        lassign $budget low high
        # The port's own net inside the slice carries the port's name
        set net [get_nets -quiet $slice/$name]
        if {$net eq ""} {
            fail "$slice has no net $name inside it"
        }
        set inside {}
        set wanted [expr {$direction eq "input" ? "input" : "output"}]
        foreach leaf [get_pins -quiet -of_objects $net] {
            if {[get_property $leaf direction] eq $wanted && ![get_property $leaf is_hierarchical]} {
                lappend inside $leaf
            }
        }
        set margins {}
        foreach leaf $inside {
            foreach edge {rise fall} {
                set late [get_property $leaf arrival_max_$edge]
                set early [get_property $leaf arrival_min_$edge]
                if {$direction eq "input"} {
                    if {$slow && [timed $late]} {
                        lappend margins setup [expr {$high - ($late - $mean)}]
                    }
                    if {[timed $early]} {
                        lappend margins hold [expr {($early - $mean) - $low}]
                    }
                } else {
                    set late_slack [get_property $leaf slack_max_$edge]
                    set early_slack [get_property $leaf slack_min_$edge]
                    if {$slow && [timed $late] && [timed $late_slack]} {
                        set required [expr {$late + $late_slack - $mean}]
                        lappend margins setup [expr {$required - ($period - $setup_uncertainty - $high)}]
                    }
                    if {[timed $early] && [timed $early_slack]} {
                        set required [expr {$early - $early_slack - $mean}]
                        lappend margins hold [expr {($hold_uncertainty - $low) - $required}]
                    }
                }
            }
        }
        foreach {kind margin} $margins {
            incr judged
            if {![dict exists $worst $kind] || $margin < [lindex [dict get $worst $kind] 0]} {
                dict set worst $kind [list $margin $name]
            }
        }
    }
    dict for {kind entry} $worst {
        puts $result "BUDGET $slice $kind [format %.1f [lindex $entry 0]] [lindex $entry 1]"
    }
    puts $result "JUDGED $slice $judged"
}

# Macro margin of every slice copy, on functional paths only
if {$mode eq "func" && $slow} {
    foreach {name into out from to} [macro_slacks u_slice_] {
        puts $result "MACRO $name [format %.1f $into] [format %.1f $out]"
    }
}
close $result
progress "$mode $corner: done"
