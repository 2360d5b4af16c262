# Deliberate test bug: SLVT everywhere

# Swap every LVT and RVT cell of DATABASE for its SLVT twin, in place.
set path $::env(DATABASE)
read_db $path
set db [ord::get_db]
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} slvt_name]} {
        set master [$db findMaster $slvt_name]
        if {$master ne "NULL"} {
            $inst swapMaster $master
            incr swapped
        }
    }
}
puts "swap_to_slvt: $swapped cells swapped in $path"
write_db $path
