# qm_top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster qm_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Size the core from the slice array and the strips at the aspect ratio
set array_width [expr {$slice_columns * $slice_width + ($slice_columns - 1) * $channel}]
set array_height [expr {$slice_rows * $slice_height + ($slice_rows - 1) * $channel}]
set core_width [expr {$strip_west + $array_width + $strip_east}]
set core_height [expr {($core_width + 2 * $core_margin) / $aspect - 2 * $core_margin}]
set strip_south [expr {$core_height - $array_height - $strip_north}]

# Widen the west and east strips alike when the south strip would be too thin
if {$strip_south < $strip_south_min} {
    set core_height [expr {$array_height + $strip_north + $strip_south_min}]
    set widening [expr {(($core_height + 2 * $core_margin) * $aspect - 2 * $core_margin - $core_width) / 2}]
    set strip_west [expr {$strip_west + $widening}]
    set strip_east [expr {$strip_east + $widening}]
    set core_width [expr {$strip_west + $array_width + $strip_east}]
    set strip_south $strip_south_min
}
set core_width [snap $core_width [expr {2 * $site_width}]]
set core_height [snap $core_height $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
note [format "slice %.2f x %.2f um, core %.2f x %.2f um, strips west %.1f east %.1f north %.1f south %.1f um" \
    $slice_width $slice_height $core_width $core_height $strip_west $strip_east $strip_north $strip_south]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $place_site
make_kit_tracks

# Place slice s in column s mod 4 and row s / 4, all in R0. The position is
# kept on the M6 and M7 track grid, so the slices' pins stay on track.
set pitch 0.192
set slice_x {}
set slice_y {}
for {set column 0} {$column < $slice_columns} {incr column} {
    lappend slice_x [snap [expr {$core_margin + $strip_west + $column * ($slice_width + $channel)}] $pitch]
}
for {set row 0} {$row < $slice_rows} {incr row} {
    lappend slice_y [snap [expr {$core_margin + $strip_south + $row * ($slice_height + $channel)}] $pitch]
}
foreach inst [find_macros] {
    if {![regexp {u_slice_(\d+)$} [$inst getName] -> slice]} {
        continue
    }
    set x [lindex $slice_x [expr {$slice % $slice_columns}]]
    set y [lindex $slice_y [expr {$slice / $slice_columns}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    note "placed u_slice_$slice at $x $y"
}

# The fences below keep the logic out of the channels between slices, which
# carry only routing and the repeaters that repair adds. The channels get no
# soft blockage, because global placement counts one into the fixed area of
# every fence and then diverges (GPL-0304).
set array_x1 [lindex $slice_x 0]
set array_x2 [expr {[lindex $slice_x end] + $slice_width}]
set array_y1 [lindex $slice_y 0]
set array_y2 [expr {[lindex $slice_y end] + $slice_height}]

# Name the fence of a register. Synthesis names a register after the net
# it drives, so registers on the top's own nets carry those names, and
# their bit tells the slice or column.
proc fence_of {name} {
    if {[regexp {^u_drop_counters\.gen_bank\[(\d)\]\.} $name -> slice]} {
        return bank_$slice
    }
    # Synthesis flattens the unpacked array bank_count with its element 0
    # in the most significant word, so bits 224 to 255 belong to bank 0.
    if {[regexp {^u_drop_counters\.bank_count\[(\d+)\]} $name -> bit]} {
        return bank_[expr {7 - $bit / 32}]
    }
    if {[regexp {^(ptr_|gen_lane\[\d\]\.u_station\.lane_ptr)} $name]} {
        return east
    }
    if {[regexp {^(free_cell|gen_lane\[\d\]\.u_station\.)} $name]} {
        return west
    }
    if {[regexp {^(u_bist_sequencer\.|bist_)} $name]} {
        return bist
    }
    if {[regexp {^(u_registers\.|u_ahb_slave\.|u_timestamp\.|gen_column\[0\]\.u_stage\.timestamp|h[a-z]+|request|response|cfg_|drop_|core_ready_seen|mbist_seen)} $name]} {
        return registers
    }
    return ""
}

# Collect the registers of each fence and the logic cone in front of them.
# A gate in the cones of two fences stays free.
proc fence_members {} {
    set members [dict create]
    set free 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        set fence [fence_of [string map {\\ {}} [$inst getName]]]
        if {$fence eq ""} {
            incr free
        } else {
            dict lappend members $fence $inst
        }
    }
    note "$free registers stay outside the fences"
    set owner [dict create]
    dict for {fence flops} $members {
        set seen [dict create]
        set queue $flops
        while {[llength $queue]} {
            set inst [lindex $queue end]
            set queue [lrange $queue 0 end-1]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
                    continue
                }
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} {
                        continue
                    }
                    set gate [$driver getInst]
                    set master [$gate getMaster]
                    if {[$master isBlock] || [$master isSequential] || [dict exists $seen $gate]} {
                        continue
                    }
                    dict set seen $gate 1
                    lappend queue $gate
                    if {[dict exists $owner $gate] && [dict get $owner $gate] ne $fence} {
                        dict set owner $gate shared
                    } else {
                        dict set owner $gate $fence
                    }
                }
            }
        }
    }
    dict for {gate fence} $owner {
        if {$fence ne "shared"} {
            dict lappend members $fence $gate
        }
    }
    return $members
}
set fence_cells [fence_members]

# Check that no bank drives a cell of another bank. A register assigned to
# the wrong bank pulls its whole logic cone across the north strip.
set bank_of [dict create]
dict for {fence cells} $fence_cells {
    if {[string match bank_* $fence]} {
        foreach inst $cells {
            dict set bank_of $inst $fence
        }
    }
}
set crossing 0
foreach net [$block getNets] {
    set driver_bank ""
    set load_banks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $bank_of $inst]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set driver_bank [dict get $bank_of $inst]
        } else {
            lappend load_banks [dict get $bank_of $inst]
        }
    }
    if {$driver_bank ne "" && [llength [lsearch -all -inline -not -exact $load_banks $driver_bank]]} {
        incr crossing
    }
}
if {$crossing} {
    error "$crossing nets run from one counter bank into another"
}

# Size each fence from its cell area at the fence density. The strip fences
# run the height of the west and east strips, the others the height of the
# north or south strip, each kept the inset away from the strip's edges.
set core_x1 $core_margin
set core_y1 $core_margin
set core_x2 [expr {$core_margin + $core_width}]
set core_y2 [expr {$core_margin + $core_height}]
set north_y1 [expr {$array_y2 + $macro_halo + $fence_inset}]
set north_y2 [expr {$core_y2 - $fence_inset}]
set south_y1 [expr {$core_y1 + $fence_inset}]
set south_y2 [expr {$array_y1 - $macro_halo - $fence_inset}]
set fence_area [dict create]
dict for {fence cells} $fence_cells {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    dict set fence_area $fence $area
}
proc fence_width {fence height} {
    set width [expr {[dict get $::fence_area $fence] / ($::fence_density * $height)}]
    return [snap [expr {max($width, $::fence_width_min)}] 0.216]
}

# Place the fences: stations in the middle of the west and east strips,
# both banks of a column at the east end of the north strip above it, near
# the slices' drop pins, and the registers and the sequencer in the middle.
# The column stages get no fence. Global placement diverges (GPL-0304) in
# its incremental pass on fences of a few dozen cells, and each stage
# register has a whole cycle on either side.
set north_height [expr {$north_y2 - $north_y1}]
set south_height [expr {$south_y2 - $south_y1}]
set fence_boxes [dict create \
    west [list [expr {$core_x1 + $strip_west / 3}] $south_y1 [expr {$core_x1 + 2 * $strip_west / 3}] $north_y2] \
    east [list [expr {$core_x2 - 2 * $strip_east / 3}] $south_y1 [expr {$core_x2 - $strip_east / 3}] $north_y2]]
for {set column 0} {$column < $slice_columns} {incr column} {
    set right [expr {[lindex $slice_x $column] + $slice_width}]
    foreach slice [list [expr {$column + $slice_columns}] $column] {
        set left [expr {$right - [fence_width bank_$slice $north_height]}]
        dict set fence_boxes bank_$slice [list $left $north_y1 $right $north_y2]
        set right [expr {$left - 1.0}]
    }
}
set left [expr {[lindex $slice_x 2] + 1.0}]
dict set fence_boxes registers [list $left $north_y1 [expr {$left + [fence_width registers $north_height]}] $north_y2]
set centre [expr {$core_x1 + $core_width / 2}]
set half [expr {[fence_width bist $south_height] / 2}]
dict set fence_boxes bist [list [expr {$centre - $half}] $south_y1 [expr {$centre + $half}] $south_y2]

# Create each fence as an exclusive region with its group
set placed {}
dict for {fence box} $fence_boxes {
    lassign $box x1 y1 x2 y2
    foreach {other ox1 oy1 ox2 oy2} $placed {
        if {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} {
            error "fence $fence overlaps fence $other"
        }
    }
    lappend placed $fence $x1 $y1 $x2 $y2
    set region [odb::dbRegion_create $block $fence]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $fence]
    foreach inst [dict get $fence_cells $fence] {
        $group addInst $inst
    }
    set area [dict get $fence_area $fence]
    note [format "fence %s: %d cells, %.1f um2 in %.1f x %.1f um at %.1f %.1f, %.0f%%" $fence \
        [llength [dict get $fence_cells $fence]] $area [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x1 $y1 \
        [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]]
}

# Cut rows under the slices and insert taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# List a lane bus's bits lane by lane, so that each lane's pins stand together
proc lane_ports {patterns lanes} {
    set names [ports_matching $patterns]
    set widths [dict create]
    foreach name $names {
        dict incr widths [regsub {\[.*} $name {}]
    }
    set ports {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        foreach name $names {
            set per_lane [expr {max([dict get $widths [regsub {\[.*} $name {}]] / $lanes, 1)}]
            if {![regexp {\[(\d+)\]$} $name -> bit]} {
                set bit 0
            }
            if {$bit / $per_lane == $lane} {
                lappend ports $name
            }
        }
    }
    return $ports
}

# Place the lane pins west and east, lanes 0 to 3 beside the south row
place_edge_pins [lane_ports $pins_west 8] west $core_margin [expr {$die_height - $core_margin}]
place_edge_pins [lane_ports $pins_east 8] east $core_margin [expr {$die_height - $core_margin}]

# Place the AHB-Lite pins together above the registers fence, which holds
# every flop that they reach
set north_ports [ports_matching $pins_north]
lassign [dict get $fence_boxes registers] registers_x1 - registers_x2 -
set centre [expr {($registers_x1 + $registers_x2) / 2}]
set half [expr {[llength $north_ports] * $pin_group_pitch / 2}]
place_edge_pins $north_ports north [expr {$centre - $half}] [expr {$centre + $half}]

# Place each slice column's chain pins below it, the clock under the centre
# channel, and the top's own scan and mode pins just west of the clock. The
# top's chains begin and end in the north strip and the mode pins reach every
# slice, so their pins stand at the foot of the channel to the north strip.
set centre [expr {[lindex $slice_x 2] - $channel / 2}]
set south {}
for {set column 0} {$column < $slice_columns} {incr column} {
    foreach slice [list $column [expr {$column + $slice_columns}]] {
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend south slice_scan_in\[[expr {8 * $slice + $bit}]\]
        }
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend south slice_scan_out\[[expr {8 * $slice + $bit}]\]
        }
    }
}
set others {}
foreach port [ports_matching $pins_south] {
    if {$port ni $south && $port ne $clock_port} {
        lappend others $port
    }
}
set half [expr {[llength $south] / 2}]
set others_x [expr {$centre - 1.0 - [llength $others] * $pin_group_pitch}]
place_edge_pins [lrange $south 0 $half-1] south $core_margin $others_x
place_edge_pins $others south $others_x [expr {$centre - 1.0}]
place_edge_pins [list $clock_port] south [expr {$centre - 0.024}] [expr {$centre + 0.024}]
place_edge_pins [lrange $south $half end] south [expr {$centre + 1.0}] [expr {$die_width - $core_margin}]

# Build the power grid: rails on M1 and M2 in the strips and channels, M7
# straps across the slices' M6 pins, and a mesh on M8 and M9
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer straps} [list M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
    foreach strap $straps {
        add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
            -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_boundary
    }
}

# Feed the rows beside each slice's west edge, and the east strip's rows
# beside the last column, from an M7 pair of their own. The delay buffers in
# front of the slice clock pins stand at the east end of those rows, which
# the regular pairs every 10.8 um reach only through M1 and M2 rail: in
# so_top_8 the west strip's rows ran 7.4 um from the pair at x = 2.8 um to
# clock_delay_247, the top's worst VSS drop (17.6 mV, 2.51%). Each pair
# stands half a micron outside the slice's halo, moved away from the slice
# in steps of two sites if it would come within a micron of a regular strap,
# as far as the channel or strip allows.
set side_pairs {}
set pair_width [expr {2 * [dict get [lindex $strap_m7 0] width] + [dict get [lindex $strap_m7 0] spacing]}]
set regular {}
foreach strap $strap_m7 {
    set strap_width [dict get $strap width]
    set x [expr {$core_margin + [dict get $strap offset] - $strap_width / 2}]
    while {$x < $die_width} {
        lappend regular [list $x [expr {$x + 2 * $strap_width + [dict get $strap spacing]}]]
        set x [expr {$x + [dict get $strap pitch]}]
    }
}
proc clear_of_regular {x1 x2 regular} {
    foreach interval $regular {
        if {$x1 < [lindex $interval 1] + 1.0 && $x2 > [lindex $interval 0] - 1.0} {
            return 0
        }
    }
    return 1
}
set pair_starts {}
set west_limit $core_margin
foreach x $slice_x {
    lappend pair_starts [list [expr {$x - $macro_halo - 0.5 - $pair_width}] -1 $west_limit]
    set west_limit [expr {$x + $slice_width + $macro_halo + 0.5}]
}
lappend pair_starts [list $west_limit 1 [expr {$die_width - $core_margin - $pair_width}]]
foreach entry $pair_starts {
    lassign $entry x direction limit
    while {![clear_of_regular $x [expr {$x + $pair_width}] $regular]} {
        set x [expr {$x + $direction * 2 * $site_width}]
        if {($x - $limit) * $direction > 0} {
            error "no room for the M7 pair beside the slice edge near x = $x um"
        }
    }
    set strap [lindex $strap_m7 0]
    add_pdn_stripe -grid core -layer M7 -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [expr {2 * $pair_width}] -offset [expr {$x + [dict get $strap width] / 2 - $core_margin}] \
        -number_of_straps 1 -extend_to_boundary
    lappend side_pairs [format %.3f $x]
}
note "M7 pairs beside the slice edges at x = $side_pairs um"
add_pdn_connect -grid core -layers {M1 M2}

# Space the V6 and V8 cuts wider than pdngen's default arrays, which break
# the deck's via spacing on those layers
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name slices -macro -cells qm_slice -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
pdngen
