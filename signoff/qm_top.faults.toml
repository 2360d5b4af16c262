# Faults of the project's own checks on the top

# Sign-off plants each fault in a copy of the project, which keeps only
# report.json of each sign-off run. Flat timing and latency therefore read
# the flow's own netlists and extracted parasitics here.

# Four-state simulation, with the east station's response valid left unreset
[[fault]]
name = "station_ptr_reset_lost"
patch = "tests/cases/station_ptr_reset_lost.patch"
command = "make -f flow/checks.mk check-xprop"
says = "FAIL xprop "

# Flat timing, with the top's wires to one slice forty times as long
[[fault]]
name = "far_slice_wires"
build = "python3 tests/cases/stretch_slice_wires.py build/qm_top/final.spef u_slice_7 40"
command = "MODES=func SLICE_NETLIST=build/qm_slice/final.v SLICE_SPEF=build/qm_slice/final.spef TOP_NETLIST=build/qm_top/final.v TOP_SPEF=build/qm_top/final.spef CHECK_THREADS=2 make -f flow/checks.mk check-flat-timing"
says = "FAIL flat_timing "
needs = ["build/qm_slice/final.v", "build/qm_slice/final.spef", "build/qm_top/final.v", "build/qm_top/final.spef"]

# Latency, with four more flops on lane 7's response
[[fault]]
name = "late_lane_response"
build = "DATABASE=build/qm_top/final.odb NETLIST=build/qm_top/final.v openroad -threads 2 -no_init -exit tests/cases/delay_lane_response.tcl"
command = "WORKLOAD_LOG=none SLICE_NETLIST=build/qm_slice/final.v TOP_NETLIST=build/qm_top/final.v make -f flow/checks.mk check-latency"
says = "FAIL latency lane"
needs = ["build/qm_top/final.odb", "build/qm_top/final.v", "build/qm_slice/final.v"]
