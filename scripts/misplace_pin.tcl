# Deliberate test fault: a pin on the wrong edge

# Read the placed slice that DATABASE names
set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Move ptr_valid from the east edge to the top of the west edge
set height [expr {[$die dy] / double($dbu)}]
place_pin -pin_name ptr_valid -layer M4 -location [list 0 [expr {$height - 1.5}]] -pin_size {0.12 0.024} -force_to_die_boundary
puts "misplace_pin: moved ptr_valid to the west edge of $database"

write_db $database
