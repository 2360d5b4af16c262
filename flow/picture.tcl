# Layout picture

source flow/lib/common.tcl
set odb $::env(ODB)
set picture $::env(PICTURE)
set heat_map [expr {[info exists ::env(HEAT_MAP)] ? $::env(HEAT_MAP) : ""}]
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 640}]
read_db $odb

# Draw cells and macros without wires, so the picture stays small and shows
# the floorplan, and add a heat map when one is asked for
set commands {
    gui::set_display_controls {Nets/*} visible false
    gui::set_display_controls {Misc/Instances/Names} visible false
    gui::set_display_controls {Misc/Instances/Pins} visible false
}
if {$heat_map ne ""} {
    append commands "gui::set_display_controls {Heat Maps/$heat_map} visible true\n"
}
append commands "save_image -width $width $picture\n"
gui::show $commands false
note "wrote $picture"
