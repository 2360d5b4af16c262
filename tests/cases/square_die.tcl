# Deliberate test bug: square die

# Cut the die of DATABASE to a square on its height, in place.
set path $::env(DATABASE)
read_db $path
set block [ord::get_db_block]
set die [$block getDieArea]
set side [$die dy]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $side}] [$die yMax]]
puts "square_die: die of $path cut to [expr {$side / double([$block getDbUnitsPerMicron])}] um square"
write_db $path
