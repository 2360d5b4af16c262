# Clock tree stage

source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/$::env(LEVEL)/eco.tcl
load_stage $build_dir/3_place.odb
set_dont_use $dont_use_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# Put the port buffers at their pins again, since the placement stage's
# improve_placement pulls them back towards their loads
note "[port_buffers_to_pins] port buffers put at their pins"

# Build the tree
source flow/$::env(LEVEL)/clock.tcl
estimate_parasitics -placement
detailed_placement
report_clock_skew
note "clock tree built"

# Repair in a session of its own. The scan chain order above edits the
# netlist through the database, and the resizer of this session keeps
# drivers that those edits destroyed, so its repair crashes on them.
save_stage $build_dir/4_cts_tree.odb
exec openroad -threads $::env(THREADS) -no_init -exit flow/cts_repair.tcl >@ stdout 2>@ stderr
