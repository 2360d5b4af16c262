include = ["signoff/qm_slice.limits.toml", "signoff/qm_slice.faults.toml"]
design = "designs/qm_slice.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/qm_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_slice/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/qm_slice/bist.sdc"]

# Flow outputs
[files]
synth = "build/qm_slice/synth.v"
odb = "build/qm_slice/final.odb"
gds = "build/qm_slice/final.gds"

# Macros
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/memory/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/memory/fakeregfile_128x64.sv"]

# Slice port budgets, from the plan
[[timing.port]]
name = ["enq_valid", "enq_queue*", "enq_cell*", "enq_sop", "enq_eop", "enq_class*", "deq_valid", "deq_queue*", "free_credit"]
input_ns = [0.0, 0.64]

[[timing.port]]
name = ["enq_credit", "deq_credit", "free_*", "ptr_*"]
output_ns = [-0.03, 0.56]

[[timing.port]]
name = ["drop_*", "error_parity", "bist_fail*", "bist_done"]
output_ns = [-0.03, 0.40]

[[timing.port]]
name = ["core_rst_n", "timestamp*", "cfg_*", "bist_*", "mbist_mode", "test_mode", "scan_enable"]
input_ns = [0.0, 0.52]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.03, 3.0]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.52]

[[timing.port]]
name = ["scan_out*"]
output_ns = [-0.03, 0.40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Intended structure
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer to bypass and its clock gates take scan_enable, so nothing inside reads the pin"

# Scan
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains to scan_in and scan_out after global placement"

# Power
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# Own floorplan check, seen to fail on a pin moved to the wrong edge
[[fault]]
name = "pin_on_wrong_edge"
build = "DATABASE=build/qm_slice/3_place.odb openroad -no_init -exit scripts/misplace_pin.tcl"
command = "DATABASE=build/qm_slice/3_place.odb SETTINGS=flow/qm_slice/setup.tcl openroad -no_init -exit scripts/check_floorplan.tcl"
says = "ptr_valid (west, not east)"
needs = ["build/qm_slice/3_place.odb"]

# Coverage exclusions
[[coverage.exclude]]
module = "qm_slice_config"
text = ["data_q[15] ? 15'h7FFF"]
reason = "the bench drives the slice inside qm_top, whose register file saturates every class limit before the write reaches a slice, so cfg_data[15] is always 0 there"
