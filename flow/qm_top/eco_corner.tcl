# qm_top Vt swaps one corner at a time
#
# The last step of the top's routed repair stage, after the targeted pass
# (flow/qm_top/eco_touch.tcl) and a new extraction. flow/eco.tcl times SS
# and FF in one session, where the port budgets count from one reference
# register for both corners (the register that stands nearest the mean
# clock arrival over both), while sign-off chooses that register at each
# corner alone. After the clock edits of the targeted pass the shared
# reference moved by about 100 ps at SS on top_route_12's database: the
# two-corner session read -74.2 ps of setup and -42.7 ps of hold on the
# ports, where sign-off of the same database (so_touch_split) read
# -17.7 ps of setup at SS on a slice path and -6.5 ps of hold at FF. Its
# swaps then changed clock tree cells and moved whole subtrees (one lane
# register 77 ps later at SS). This step loads one corner a session, as
# sign-off does, and never swaps a cell of a clock tree:
#   CORNER_PASS=SS  setup, then hold, at SS; writes each cell's SS setup
#                   slack for the next session
#   CORNER_PASS=FF  hold at FF, swapping only cells whose SS setup slack
#                   leaves room for the slower variant
#   CORNER_PASS=check  both corners reported, one after the other, nothing
#                   changed

source flow/lib/common.tcl
set corner_pass $::env(CORNER_PASS)
set corner [expr {$corner_pass eq "check" ? $::env(CHECK_CORNER) : $corner_pass}]
read_db $build_dir/6_eco.odb
read_kit_libs [list $corner]
set clock_tree_built 1
read_constraints
set_parasitics
read_spef $build_dir/6_eco.spef
set_propagated_clock [all_clocks]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
note [format "%s at %s: setup WNS %.1f ps, hold WNS %.1f ps, %d pins over their slew limit" $corner_pass $corner \
    [worst_slack -max] [worst_slack -min] [regexp -all {VIOLATED} $slew_text]]
if {$corner_pass eq "check"} {
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay min -group_path_count 3 -format end
    exit 0
}

set vt_order {SL L R}
set setup_margin 5.0
set hold_margin 5.0
set hold_floor 2.0
set setup_floor 10.0
# A hold swap at FF keeps this much of the cell's SS setup slack
set ss_setup_room 30.0
set slvt_share_max 0.32

# The cells of the clock trees: every buffer and inverter from a register's
# or a slice's clock pin up to the clock ports
set block [ord::get_db_block]
set clock_cells [dict create]
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet u_slice_*/core_clk]] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[dict exists $clock_cells [$inst getName]]} {
            break
        }
        dict set clock_cells [$inst getName] 1
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
}
note "[dict size $clock_cells] clock tree cells are not swapped"

# SS setup slack of each cell, from the SS session
set ss_setup [dict create]
if {$corner_pass eq "FF"} {
    set channel [open $build_dir/eco_corner_ss_setup.txt]
    foreach line [split [string trim [read $channel]] \n] {
        dict set ss_setup [lindex $line 0] [lindex $line 1]
    }
    close $channel
}

proc pin_slack {name delay} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    set slack [get_property $pin [expr {$delay eq "min" ? "slack_min" : "slack_max"}]]
    return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}
proc failing_paths {delay margin} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [[$path_end vertex] pin]]
        set drivers {}
        foreach pin [[$path_end path] pins] {
            set name [get_full_name $pin]
            if {[get_property $pin direction] eq "output" && [get_ports -quiet $name] eq ""} {
                lappend drivers $name
            }
        }
        lappend paths $endpoint $drivers
    }
    return $paths
}
proc repair_by_swap {delay margin floor} {
    set step [expr {$delay eq "min" ? 1 : -1}]
    set other [expr {$delay eq "min" ? "max" : "min"}]
    set swaps 0
    set refused 0
    for {set pass 1} {$pass <= 4} {incr pass} {
        set done [dict create]
        set paths [failing_paths $delay $margin]
        note "$::corner $delay pass $pass: [expr {[llength $paths] / 2}] endpoints below $margin ps"
        set before $swaps
        foreach {endpoint drivers} $paths {
            foreach pin $drivers {
                if {[pin_slack $endpoint $delay] >= $margin} {
                    break
                }
                set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
                set name [$inst getName]
                set master [[$inst getMaster] getName]
                if {[dict exists $done $name] || [dict exists $::clock_cells $name] || [string match ICG* $master] || [string match DHL* $master]} {
                    continue
                }
                dict set done $name 1
                if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
                    continue
                }
                if {$::corner eq "FF" && (![dict exists $::ss_setup $name] || [dict get $::ss_setup $name] < $::ss_setup_room)} {
                    incr refused
                    continue
                }
                set index [expr {[lsearch $::vt_order $vt] + $step}]
                if {$index < 0 || $index >= [llength $::vt_order]} {
                    continue
                }
                set new_vt [lindex $::vt_order $index]
                if {$new_vt eq "SL" && $::slvt_cells >= $::slvt_limit} {
                    continue
                }
                set slack_before [pin_slack $endpoint $delay]
                replace_cell $name $stem$new_vt
                if {[pin_slack $pin $other] < $floor || [pin_slack $endpoint $delay] <= $slack_before} {
                    replace_cell $name $master
                    continue
                }
                incr ::slvt_cells [expr {($new_vt eq "SL") - ($vt eq "SL")}]
                incr swaps
            }
        }
        if {$swaps == $before} {
            break
        }
    }
    if {$refused} {
        note "$::corner $delay: $refused swaps refused for want of SS setup slack"
    }
    return $swaps
}

set slvt_cells [dict get [vt_counts] SL]
set slvt_limit [expr {int($slvt_share_max * [tcl::mathop::+ {*}[dict values [vt_counts]]])}]
if {$corner_pass eq "SS"} {
    set setup_swaps [repair_by_swap max $setup_margin $hold_floor]
    set hold_swaps [repair_by_swap min $hold_margin $setup_floor]
    # Each cell's least SS setup slack at its outputs, for the FF session
    set channel [open $build_dir/eco_corner_ss_setup.txt w]
    foreach inst [$block getInsts] {
        set least 1e9
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
                if {$pin ne ""} {
                    set slack [get_property $pin slack_max]
                    if {[string is double -strict $slack]} {
                        set least [expr {min($least, $slack)}]
                    }
                }
            }
        }
        puts $channel [list [$inst getName] $least]
    }
    close $channel
} else {
    set setup_swaps 0
    set hold_swaps [repair_by_swap min $hold_margin -1e9]
}
note "$corner_pass: $setup_swaps setup and $hold_swaps hold swaps"
save_stage $build_dir/6_eco.odb
