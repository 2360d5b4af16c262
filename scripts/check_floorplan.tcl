# Floorplan and scan check

set passed 0
set failed 0

proc item {name ok figure} {
    if {$ok} {
        incr ::passed
        puts "PASS  $name: $figure"
    } else {
        incr ::failed
        puts "FAIL  $name: $figure"
    }
}

proc give_up {words} {
    puts "FAIL  $words"
    puts "check_floorplan: could not run"
    exit 1
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc layer_number {name} {
    if {$name eq "Pad"} {
        return 10
    }
    if {![regexp {^M(\d+)$} $name -> number]} {
        give_up "cannot read the layer name $name"
    }
    return $number
}

proc top_layer {range} {
    if {![regexp {^M\d+-(M\d+)$} $range -> top]} {
        give_up "cannot read the layer range $range"
    }
    return [layer_number $top]
}

# Take both files from the environment, since openroad passes no arguments to a script
foreach name {DATABASE SETTINGS} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        give_up "$name must name an existing file (DATABASE=placed.odb SETTINGS=flow/LEVEL/setup.tcl)"
    }
}
puts "check_floorplan: $::env(DATABASE) against $::env(SETTINGS)"

# Read the flow's settings apart from this session
set settings [interp create]
if {[catch {$settings eval [list source $::env(SETTINGS)]} message]} {
    give_up "cannot read $::env(SETTINGS): $message"
}
proc setting {name} {
    if {![$::settings eval [list info exists $name]]} {
        give_up "$::env(SETTINGS) sets no $name"
    }
    return [$::settings eval [list set $name]]
}

# Read the database
if {[catch {read_db $::env(DATABASE)} message]} {
    give_up "cannot read $::env(DATABASE): $message"
}
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: design $design, die [format %.2f [microns [$die dx]]] x [format %.2f [microns [$die dy]]] um"

# List the specification's targets for each level
set targets {
    qm_slice {
        aspect 1.5 utilization 0.52 chains 8 balance 0.10 signal_top 6 supply_top 6
        sides {
            west {enq_* deq_* free_* core_clk core_rst_n}
            east {ptr_*}
            north {timestamp* cfg_* drop_* error_parity}
            south {scan_* test_mode mbist_mode bist_*}
        }
    }
    qm_top {
        aspect 2.5 channel_max 10.0 chains 4 balance 0.10 signal_top 7 supply_top 9
        sides {
            west {enq_* deq_* free_*}
            east {ptr_*}
            north {h* fabric_clk fabric_rst_n}
            south {core_clk core_rst_n scan_* slice_scan_* test_mode mbist_mode}
        }
    }
}
if {![dict exists $targets $design]} {
    give_up "no targets for a design named $design"
}
set target [dict get $targets $design]

# Sort the instances into macros and cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        lappend cells $inst
    }
}
puts "check_floorplan: [llength $cells] cells and [llength $macros] macros"
foreach inst [concat $macros $cells] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        give_up "[$inst getName] is not placed, so the database is no placed design"
    }
}

# Measure the outline
set aspect [expr {double([$die dx]) / [$die dy]}]
set wanted [dict get $target aspect]
item "outline aspect" [expr {abs($aspect / $wanted - 1) <= 0.02}] \
    [format "%.3f (target %.2f within 2%%)" $aspect $wanted]

# Measure the utilization of the core
if {[dict exists $target utilization]} {
    set wanted [dict get $target utilization]
    set stated [setting utilization]
    item "settings utilization" [expr {abs($stated - $wanted) < 0.001}] \
        [format "%.2f (target %.2f)" $stated $wanted]
    set area 0.0
    foreach inst [concat $macros $cells] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
    # A placed design lies below the routed target, since repair and the
    # clock tree still add cells, so the window reaches 10 points below it.
    item "placed utilization" [expr {$utilization <= $wanted + 0.02 && $utilization >= $wanted - 0.10}] \
        [format "%.1f%% (target %.0f%% as routed, window %.0f%% to %.0f%% when placed)" \
            [expr {100 * $utilization}] [expr {100 * $wanted}] [expr {100 * $wanted - 10}] [expr {100 * $wanted + 2}]]
}

# Find cells in the halo around each macro
if {[llength $macros] && [$settings eval {info exists macro_halo}]} {
    set halo [expr {round([setting macro_halo] * $dbu)}]
    foreach macro $macros {
        set box [$macro getBBox]
        set inside 0
        foreach inst $cells {
            set other [$inst getBBox]
            if {[$other xMax] > [$box xMin] - $halo && [$other xMin] < [$box xMax] + $halo &&
                [$other yMax] > [$box yMin] - $halo && [$other yMin] < [$box yMax] + $halo} {
                incr inside
            }
        }
        item "keep-out [$macro getName]" [expr {$inside == 0}] \
            [format "%d cells within %.2f um of the macro" $inside [microns $halo]]
    }
}

# Check each macro's orientation and row
if {$design eq "qm_slice"} {
    set allowed [setting macro_orientations]
    set rows {}
    foreach macro $macros {
        set orient [$macro getOrient]
        item "orientation [$macro getName]" [expr {$orient in $allowed}] "$orient (allowed $allowed)"
        lappend rows [[$macro getBBox] yMin]
    }
    set rows [lsort -unique -integer $rows]
    set lift [microns [expr {[lindex $rows end] - [$core yMin]}]]
    set limit [expr {0.05 * [microns [$core dy]]}]
    item "macro row" [expr {[llength $rows] == 1 && $lift <= $limit}] \
        [format "%d row(s), %.2f um above the core's south edge (at most %.2f)" [llength $rows] $lift $limit]
} else {
    foreach macro $macros {
        set orient [$macro getOrient]
        item "orientation [$macro getName]" [expr {$orient in {R0 MX}}] "$orient (no east-west mirror: R0 or MX)"
    }
}

# Measure the channels between slices
if {[dict exists $target channel_max]} {
    set widest 0.0
    set narrowest inf
    foreach one $macros {
        set a [$one getBBox]
        set gap_x inf
        set gap_y inf
        foreach other $macros {
            if {$other eq $one} {
                continue
            }
            set b [$other getBBox]
            if {[$b xMin] >= [$a xMax] && [$b yMin] < [$a yMax] && [$b yMax] > [$a yMin]} {
                set gap_x [expr {min($gap_x, [microns [expr {[$b xMin] - [$a xMax]}]])}]
            }
            if {[$b yMin] >= [$a yMax] && [$b xMin] < [$a xMax] && [$b xMax] > [$a xMin]} {
                set gap_y [expr {min($gap_y, [microns [expr {[$b yMin] - [$a yMax]}]])}]
            }
        }
        foreach gap [list $gap_x $gap_y] {
            if {$gap ne "inf"} {
                set widest [expr {max($widest, $gap)}]
                set narrowest [expr {min($narrowest, $gap)}]
            }
        }
    }
    set limit [dict get $target channel_max]
    item "channels" [expr {$narrowest ne "inf" && $widest <= $limit}] \
        [format "%s to %.2f um between neighbouring slices (at most %.1f)" \
            [expr {$narrowest eq "inf" ? "none" : [format %.2f $narrowest]}] $widest $limit]
}

# Find the edge of every signal pin
set sides [dict get $target sides]
set misplaced {}
set unlisted {}
set counts [dict create west 0 east 0 north 0 south 0]
set clock_offset ""
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pin [$bterm getBBox]
    set edges {}
    if {[$pin xMin] <= [$die xMin]} { lappend edges west }
    if {[$pin xMax] >= [$die xMax]} { lappend edges east }
    if {[$pin yMin] <= [$die yMin]} { lappend edges south }
    if {[$pin yMax] >= [$die yMax]} { lappend edges north }
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    if {$wanted eq ""} {
        lappend unlisted $name
    } elseif {$edges ne [list $wanted]} {
        lappend misplaced "$name ([expr {[llength $edges] ? [join $edges /] : {inside}}], not $wanted)"
    } else {
        dict incr counts $wanted
    }
    if {$design eq "qm_slice" && $name eq "core_clk"} {
        set middle [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
        set clock_offset [expr {abs($middle - ([$die yMin] + [$die yMax]) / 2.0) / [$die dy]}]
    }
}
dict for {side count} $counts {
    puts "      $count pins on the $side edge"
}
item "pin sides" [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] off their edge: [join [lrange $misplaced 0 4] {, }]" : "every listed pin on its edge"}]
item "pin list" [expr {![llength $unlisted]}] \
    [expr {[llength $unlisted] ? "no side for [join [lrange $unlisted 0 4] {, }]" : "every signal pin has a side"}]
if {$design eq "qm_slice"} {
    item "clock pin" [expr {$clock_offset ne "" && $clock_offset <= 0.10}] \
        [expr {$clock_offset eq "" ? "core_clk has no pin" : [format "core_clk %.1f%% of the edge from the middle of the west edge (at most 10%%)" [expr {100 * $clock_offset}]]}]
}

# Follow a net through buffers to the scan inputs, latches and ports it reaches
proc chain_loads {net out_pattern} {
    set found {}
    set waiting [list $net]
    set seen [dict create]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match $out_pattern [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(DLL|DHL)} $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[[$inst getMaster] isBlock]} {
                lappend found [list macro $iterm]
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend waiting [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input NULL
        foreach pin {CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set input [$inst findITerm $pin]
                break
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return none
}

# Trace each scan chain from its input port to its output port
set in_pattern [lindex [setting scan_in_ports] 0]
set out_pattern [lindex [setting scan_out_ports] 0]
set scan_flops 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
set end_clocks {}
set broken {}
set on_chains 0
set lockups 0
set inputs {}
foreach bterm [$block getBTerms] {
    if {[string match $in_pattern [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
        lappend inputs [$bterm getName]
    }
}
foreach name [lsort -dictionary $inputs] {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set length 0
    set ended ""
    set last NULL
    for {set step 0} {$step <= $scan_flops + 16} {incr step} {
        set loads [lsearch -all -inline -regexp [chain_loads $net $out_pattern] {^(flop|latch|port) }]
        if {[llength $loads] != 1} {
            set ended "[llength $loads] scan loads after $length flops"
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            set ended [$object getName]
            break
        }
        if {$kind eq "flop"} {
            incr length
            set last $object
        } else {
            incr lockups
        }
        set net [output_net $object]
    }
    if {[string match $out_pattern $ended]} {
        set clock [expr {$last eq "NULL" ? "none" : [clock_port [$last findITerm CLK]]}]
        puts "      chain $name to $ended: $length flops, ending on a $clock flop"
        lappend lengths $length
        lappend end_clocks $clock
        incr on_chains $length
    } else {
        lappend broken "$name ($ended)"
    }
}
set wanted [dict get $target chains]
item "settings scan chains" [expr {[setting scan_chains] == $wanted}] "[setting scan_chains] (target $wanted)"
item "scan chains" [expr {[llength $lengths] == $wanted && ![llength $broken]}] \
    "[llength $lengths] complete (target $wanted)[expr {[llength $broken] ? ", broken: [join $broken {, }]" : ""}]"
item "scan flops on chains" [expr {$scan_flops > 0 && $on_chains == $scan_flops}] \
    "$on_chains of $scan_flops scan flops, $lockups lockup latches"
# The scan outputs are timed against the main clock in every mode
set main_clock [setting clock_port]
set stray [lsearch -all -inline -not -exact $end_clocks $main_clock]
item "chain ends" [expr {[llength $end_clocks] && ![llength $stray]}] \
    "[expr {[llength $end_clocks] - [llength $stray]}] of [llength $end_clocks] chains end on a $main_clock flop"
if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set limit [dict get $target balance]
    item "settings scan balance" [expr {[setting scan_balance] <= $limit}] "[setting scan_balance] (at most $limit)"
    item "scan balance" [expr {$longest > 0 && $shortest >= (1 - $limit) * $longest}] \
        [format "%d to %d flops, the shortest %.1f%% below the longest (at most %.0f%%)" \
            $shortest $longest [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 0}] [expr {100 * $limit}]]
} else {
    item "scan balance" 0 "no complete chain to measure"
}

# Check that the top's slice chain ports reach each slice
if {$design eq "qm_top"} {
    set loose {}
    set joined 0
    foreach macro $macros {
        if {![regexp {u_slice_(\d+)$} [$macro getName] -> slice]} {
            continue
        }
        foreach iterm [$macro getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^scan_(in|out)\[(\d+)\]$} $pin -> way bit]} {
                continue
            }
            set port "slice_scan_$way\[[expr {8 * $slice + $bit}]\]"
            set ok 0
            if {$way eq "in"} {
                set bterm [$block findBTerm $port]
                if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                    set ok [expr {[list macro $iterm] in [chain_loads [$bterm getNet] none]}]
                }
            } elseif {[$iterm getNet] ne "NULL"} {
                foreach load [chain_loads [$iterm getNet] $port] {
                    if {[lindex $load 0] eq "port"} {
                        set ok 1
                    }
                }
            }
            if {$ok} {
                incr joined
            } else {
                lappend loose "[$macro getName]/$pin"
            }
        }
    }
    item "slice chain ports" [expr {$joined == 128 && ![llength $loose]}] \
        "$joined of 128 slice chain pins on their ports[expr {[llength $loose] ? ", loose: [join [lrange $loose 0 4] {, }]" : ""}]"
}

# Check the layers of signals, pins and supplies
set signal_top [dict get $target signal_top]
set supply_top [dict get $target supply_top]
foreach name {signal_layers clock_layers} {
    if {[$settings eval [list info exists $name]]} {
        set range [setting $name]
        item "settings $name" [expr {[top_layer $range] <= $signal_top}] "$range (signals up to M$signal_top)"
    }
}
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > 0} {
    item "routing layer of the database" [expr {$max_layer <= $signal_top}] "M$max_layer (at most M$signal_top)"
}
set high_pins {}
set high_supply_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set number [layer_number [[$box getTechLayer] getName]]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$number > $supply_top} {
                    lappend high_supply_pins "[$bterm getName] on M$number"
                }
            } elseif {$number > $signal_top} {
                lappend high_pins "[$bterm getName] on M$number"
            }
        }
    }
}
item "signal pin layers" [expr {![llength $high_pins]}] \
    [expr {[llength $high_pins] ? [join [lrange $high_pins 0 4] {, }] : "every signal pin on M$signal_top or below"}]
item "supply pin layers" [expr {![llength $high_supply_pins]}] \
    [expr {[llength $high_supply_pins] ? [join [lrange $high_supply_pins 0 4] {, }] : "every supply pin on M$supply_top or below"}]
set decoder [odb::dbWireDecoder]
set high_wires 0
set high_supply 0
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [layer_number [[$box getTechLayer] getName]] > $supply_top} {
                    incr high_supply
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    $decoder begin $wire
    set opcode [$decoder next]
    while {$opcode != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] &&
            [layer_number [[$decoder getLayer] getName]] > $signal_top} {
            incr high_wires
            break
        }
        set opcode [$decoder next]
    }
}
item "signal wire layers" [expr {$high_wires == 0}] \
    [expr {$routed ? "$high_wires of $routed routed nets above M$signal_top" : "no signal net is routed yet"}]
item "supply wire layers" [expr {$high_supply == 0}] "$high_supply supply shapes above M$supply_top"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
