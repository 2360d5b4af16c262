# qm_slice floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro area of the scan netlist
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master isSequential]} {
            incr flops
        }
    }
}

# Allow for the growth from the scan netlist to the routed one
set routed_cell_area [expr {$cell_area * $cell_growth}]
set core_area [expr {($routed_cell_area + $macro_area) / $utilization}]

# Shape the core at the aspect ratio, on whole rows and sites
set core_height [snap [expr {sqrt($core_area / $aspect)}] $row_height]
set core_width [snap [expr {$core_height * $aspect}] [expr {2 * $site_width}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
note [format "cells %.0f um2, %d flops, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $flops $macro_area $core_width $core_height]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $place_site
make_kit_tracks

# Find the macros by role: tables by name, link banks in index order
set roles [dict create]
set banks {}
foreach inst [find_macros] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        lappend banks $name
        continue
    }
    foreach role {head tail} {
        if {[string match *${role}* $name]} {
            dict set roles $role $name
        }
    }
}
set index 0
foreach name [lsort -dictionary $banks] {
    dict set roles bank$index $name
    incr index
}

# Place the macro row from the west edge of the core
set x $core_margin
set macro_top 0.0
set west_macro_top 0.0
foreach {role orientation gap} $macro_row {
    set name [dict get $roles $role]
    set master [[$block findInst $name] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    place_macro -macro_name $name -location [list $x $macro_y] -orientation $orientation
    note "placed $role ($name) at $x $macro_y $orientation"
    set macro_top [expr {max($macro_top, $macro_y + $height)}]
    if {$west_macro_top == 0.0} {
        set west_macro_top $macro_top
    }
    set space [dict get [dict create channel $pin_channel back $back_gap end 0] $gap]
    set x [snap [expr {$x + $width + $space}] [expr {2 * $site_width}]]
}
set macro_east [expr {$x + $macro_halo}]

# Keep cells out of the pin channels so that only buffers land there
foreach {role orientation gap} $macro_row {
    if {$gap ne "channel"} {
        continue
    }
    set inst [$block findInst [dict get $roles $role]]
    set box [$inst getBBox]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu) + $macro_halo}]
    create_blockage -region [list $x1 $core_margin [expr {$x1 + $pin_channel}] $top] -soft
}

# Cut rows around the macros and insert taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Place the clock at the middle of the west edge, the rest around it
set middle [expr {$die_height / 2}]
set clock_index [lsearch $pins_west $clock_port]
set pin_floor [expr {$west_macro_top + $macro_halo}]
place_edge_pins [ports_matching [lrange $pins_west 0 [expr {$clock_index - 1}]]] west $pin_floor [expr {$middle - 0.2}]
place_edge_pins [list $clock_port] west [expr {$middle - 0.024}] [expr {$middle + 0.024}]
place_edge_pins [ports_matching [lrange $pins_west [expr {$clock_index + 1}] end]] west [expr {$middle + 0.2}] [expr {$die_height - $core_margin}]
place_edge_pins [ports_matching $pins_east] east $core_margin [expr {$die_height - $core_margin}]
place_edge_pins [ports_matching $pins_north] north $core_margin [expr {$die_width - $core_margin}]
place_edge_pins [ports_matching $pins_south] south $macro_east [expr {$die_width - $core_margin}]

# Build the power grid: rails on M1 and M2, straps on M5 and M6 across the macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join each macro's M4 supply bars to the M5 straps above it
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen
