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

# Keep logic out of the channels between slices, which carry only routing
# and the repeaters that repair adds
set array_x1 [lindex $slice_x 0]
set array_x2 [expr {[lindex $slice_x end] + $slice_width}]
set array_y1 [lindex $slice_y 0]
set array_y2 [expr {[lindex $slice_y end] + $slice_height}]
foreach x [lrange $slice_x 1 end] {
    create_blockage -region [list [expr {$x - $channel}] $array_y1 $x $array_y2] -soft
}
foreach y [lrange $slice_y 1 end] {
    create_blockage -region [list $array_x1 [expr {$y - $channel}] $array_x2 $y] -soft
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
place_edge_pins [ports_matching $pins_north] north $core_margin [expr {$die_width - $core_margin}]

# Place each slice column's chain pins below it, the clock under the centre channel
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
place_edge_pins [concat $others [lrange $south 0 $half-1]] south $core_margin [expr {$centre - 1.0}]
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
foreach {layer strap} [list M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_boundary
}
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
