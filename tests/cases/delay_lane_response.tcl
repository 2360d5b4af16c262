# Deliberate test bug: lane 7 response delayed

# Put four extra flops between the last register of lane 7 and ptr_valid[7]
# in DATABASE, then write its netlist to NETLIST, in place. Lane 7 then takes
# four cycles more than the other lanes.
set path $::env(DATABASE)
read_db $path
set block [ord::get_db_block]
set db [ord::get_db]
set flop_master [$db findMaster DFFHQNx1_ASAP7_75t_R]
set clock [[$block findBTerm core_clk] getNet]
set port [$block findBTerm {ptr_valid[7]}]
set net [$port getNet]
$net rename lane_delay_in
$port disconnect
for {set stage 0} {$stage < 4} {incr stage} {
    set flop [odb::dbInst_create $block $flop_master lane_delay_$stage]
    [$flop findITerm D] connect $net
    [$flop findITerm CLK] connect $clock
    set net [odb::dbNet_create $block lane_delay_${stage}_q]
    [$flop findITerm QN] connect $net
}
$port connect $net
puts "delay_lane_response: ptr_valid\[7\] of $path now passes four more flops"

# Write the netlist without physical-only cells
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
write_db $path
