# Deliberate test bug: one scan enable stuck low

# Tie SE of one flop in the middle of the first chain of DATABASE to a new
# tie-low cell, in place. The chain still traces, but the flop captures its
# functional input while the chain shifts.
set path $::env(DATABASE)
read_db $path
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[0]}] getNet]
set flop ""
for {set step 0} {$step < 20} {incr step} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {SI A D}} {
            set inst [$iterm getInst]
            set output [expr {[$inst findITerm QN] ne "NULL" ? "QN" : ([$inst findITerm Q] ne "NULL" ? "Q" : "Y")}]
            set net [[$inst findITerm $output] getNet]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                set flop $inst
            }
            break
        }
    }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_fault_tie]
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "scan_enable_stuck: SE of [$flop getName] tied low in $path"
write_db $path
