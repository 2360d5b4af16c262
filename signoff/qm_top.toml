include = "signoff/qm_top.limits.toml"
design = "design.json"
patience = 4

# The slice's views; an early run can take those of the placed slice
[vars]
slice_views = "build/qm_slice/views"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/qm_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/qm_top/bist.sdc"]

# Flow outputs
[files]
synth = "build/qm_top/synth.v"
odb = "build/qm_top/final.odb"
gds = "build/qm_top/final.gds"

# Macros inside the slices
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/memory/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/memory/fakeregfile_128x64.sv"]

# Hardened slice
[[macro]]
name = "qm_slice"
lef = "$slice_views/qm_slice.lef"
gds = "$slice_views/qm_slice.gds"
lib = { slow = "$slice_views/qm_slice_ss.lib", typical = "$slice_views/qm_slice_tt.lib", fast = "$slice_views/qm_slice_ff.lib" }

# Port budgets beyond the locked ones
[[timing.port]]
name = ["scan_in*", "slice_scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*", "slice_scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["fabric_rst_n"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift", "bist"]
reason = "in shift, test_mode passes core_rst_n straight to the reset pipeline and the tester drives it with the shift clock. BIST releases it through the synchronizer that the func entry verifies"

[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
reason = "HRESETn is released by the fabric synchronously to fabric_clk, which runs during reset, and is timed as a fabric_clk input"

# Register crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.handshake_request_reg"]
gated_by = ["*core_reset_n_reg"]
reason = "the fabric side raises the request of the four-phase handshake, and the core's stretched reset clears both stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.handshake_acknowledge_reg"]
reason = "the core side acknowledges the request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.held_write_reg", "u_registers.held_address*_reg", "u_registers.held_data*_reg"]
reason = "the fabric side loads the transfer on the edge that raises the request and holds it until the handshake is idle again"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_hold*_reg"]
reason = "the core side loads the read data on the edge that raises the acknowledge and holds it until the next request"

# Core status
[[crossing]]
scheme = "synchroniser"
from = ["*core_ready_reg", "u_registers.mbist_core_reg"]
reason = "STATUS reads core_ready and mbist_mode as the core sees them through two-flop synchronizers"

# Intended structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and the slave serves NONSEQ and SEQ alike"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the chain that passes from the core_clk flops to the fabric_clk flops does so through one lockup latch"

# Scan
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_out*", "slice_scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the top's chains and the slices' chain ports after global placement"

# Power
[power]
mode = "func"
workload = "test=workload"
