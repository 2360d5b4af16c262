include = ["signoff/qm_top.limits.toml", "signoff/qm_top.faults.toml"]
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

# Scan output of the chain that ends in the fabric_clk flops
[[crossing]]
scheme = "other"
from = ["hrdata[3]_reg"]
to = ["scan_out"]
modes = ["func", "bist"]
reason = "chain 3 ends on the fabric_clk flop hrdata[3]_reg, and scan_out[3] is read only by the tester in shift mode, where one shift clock drives both domains; in func and bist nothing reads the port"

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
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the top's chains after global placement"

# Power
# The sources are the bumps of the integration notes, a point on each M9 strap
# of the rail under each 16 um pad. scripts/bump_sources.tcl writes them from
# the top's database; run it again whenever the outline or the M9 straps move.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [
    ["M9", 34.000, 34.000], ["M9", 30.000, 34.000], ["M9", 26.000, 34.000], ["M9", 22.000, 34.000],
    ["M9", 34.000, 74.000], ["M9", 30.000, 74.000], ["M9", 26.000, 74.000], ["M9", 22.000, 74.000],
    ["M9", 34.000, 114.000], ["M9", 30.000, 114.000], ["M9", 26.000, 114.000], ["M9", 22.000, 114.000],
    ["M9", 34.000, 154.000], ["M9", 30.000, 154.000], ["M9", 26.000, 154.000], ["M9", 22.000, 154.000],
    ["M9", 34.000, 194.000], ["M9", 30.000, 194.000], ["M9", 26.000, 194.000], ["M9", 22.000, 194.000],
    ["M9", 34.000, 234.000], ["M9", 30.000, 234.000], ["M9", 26.000, 234.000], ["M9", 22.000, 234.000],
    ["M9", 34.000, 274.000], ["M9", 30.000, 274.000], ["M9", 26.000, 274.000], ["M9", 22.000, 274.000],
    ["M9", 34.000, 314.000], ["M9", 30.000, 314.000], ["M9", 26.000, 314.000], ["M9", 22.000, 314.000],
    ["M9", 74.000, 34.000], ["M9", 70.000, 34.000], ["M9", 66.000, 34.000], ["M9", 62.000, 34.000],
    ["M9", 74.000, 74.000], ["M9", 70.000, 74.000], ["M9", 66.000, 74.000], ["M9", 62.000, 74.000],
    ["M9", 74.000, 114.000], ["M9", 70.000, 114.000], ["M9", 66.000, 114.000], ["M9", 62.000, 114.000],
    ["M9", 74.000, 154.000], ["M9", 70.000, 154.000], ["M9", 66.000, 154.000], ["M9", 62.000, 154.000],
    ["M9", 74.000, 194.000], ["M9", 70.000, 194.000], ["M9", 66.000, 194.000], ["M9", 62.000, 194.000],
    ["M9", 74.000, 234.000], ["M9", 70.000, 234.000], ["M9", 66.000, 234.000], ["M9", 62.000, 234.000],
    ["M9", 74.000, 274.000], ["M9", 70.000, 274.000], ["M9", 66.000, 274.000], ["M9", 62.000, 274.000],
    ["M9", 74.000, 314.000], ["M9", 70.000, 314.000], ["M9", 66.000, 314.000], ["M9", 62.000, 314.000],
    ["M9", 114.000, 34.000], ["M9", 110.000, 34.000], ["M9", 106.000, 34.000], ["M9", 102.000, 34.000],
    ["M9", 114.000, 74.000], ["M9", 110.000, 74.000], ["M9", 106.000, 74.000], ["M9", 102.000, 74.000],
    ["M9", 114.000, 114.000], ["M9", 110.000, 114.000], ["M9", 106.000, 114.000], ["M9", 102.000, 114.000],
    ["M9", 114.000, 154.000], ["M9", 110.000, 154.000], ["M9", 106.000, 154.000], ["M9", 102.000, 154.000],
    ["M9", 114.000, 194.000], ["M9", 110.000, 194.000], ["M9", 106.000, 194.000], ["M9", 102.000, 194.000],
    ["M9", 114.000, 234.000], ["M9", 110.000, 234.000], ["M9", 106.000, 234.000], ["M9", 102.000, 234.000],
    ["M9", 114.000, 274.000], ["M9", 110.000, 274.000], ["M9", 106.000, 274.000], ["M9", 102.000, 274.000],
    ["M9", 114.000, 314.000], ["M9", 110.000, 314.000], ["M9", 106.000, 314.000], ["M9", 102.000, 314.000],
    ["M9", 154.000, 34.000], ["M9", 150.000, 34.000], ["M9", 146.000, 34.000], ["M9", 142.000, 34.000],
    ["M9", 154.000, 74.000], ["M9", 150.000, 74.000], ["M9", 146.000, 74.000], ["M9", 142.000, 74.000],
    ["M9", 154.000, 114.000], ["M9", 150.000, 114.000], ["M9", 146.000, 114.000], ["M9", 142.000, 114.000],
    ["M9", 154.000, 154.000], ["M9", 150.000, 154.000], ["M9", 146.000, 154.000], ["M9", 142.000, 154.000],
    ["M9", 154.000, 194.000], ["M9", 150.000, 194.000], ["M9", 146.000, 194.000], ["M9", 142.000, 194.000],
    ["M9", 154.000, 234.000], ["M9", 150.000, 234.000], ["M9", 146.000, 234.000], ["M9", 142.000, 234.000],
    ["M9", 154.000, 274.000], ["M9", 150.000, 274.000], ["M9", 146.000, 274.000], ["M9", 142.000, 274.000],
    ["M9", 154.000, 314.000], ["M9", 150.000, 314.000], ["M9", 146.000, 314.000], ["M9", 142.000, 314.000],
    ["M9", 194.000, 34.000], ["M9", 190.000, 34.000], ["M9", 186.000, 34.000], ["M9", 182.000, 34.000],
    ["M9", 194.000, 74.000], ["M9", 190.000, 74.000], ["M9", 186.000, 74.000], ["M9", 182.000, 74.000],
    ["M9", 194.000, 114.000], ["M9", 190.000, 114.000], ["M9", 186.000, 114.000], ["M9", 182.000, 114.000],
    ["M9", 194.000, 154.000], ["M9", 190.000, 154.000], ["M9", 186.000, 154.000], ["M9", 182.000, 154.000],
    ["M9", 194.000, 194.000], ["M9", 190.000, 194.000], ["M9", 186.000, 194.000], ["M9", 182.000, 194.000],
    ["M9", 194.000, 234.000], ["M9", 190.000, 234.000], ["M9", 186.000, 234.000], ["M9", 182.000, 234.000],
    ["M9", 194.000, 274.000], ["M9", 190.000, 274.000], ["M9", 186.000, 274.000], ["M9", 182.000, 274.000],
    ["M9", 194.000, 314.000], ["M9", 190.000, 314.000], ["M9", 186.000, 314.000], ["M9", 182.000, 314.000],
    ["M9", 234.000, 34.000], ["M9", 230.000, 34.000], ["M9", 226.000, 34.000], ["M9", 222.000, 34.000],
    ["M9", 234.000, 74.000], ["M9", 230.000, 74.000], ["M9", 226.000, 74.000], ["M9", 222.000, 74.000],
    ["M9", 234.000, 114.000], ["M9", 230.000, 114.000], ["M9", 226.000, 114.000], ["M9", 222.000, 114.000],
    ["M9", 234.000, 154.000], ["M9", 230.000, 154.000], ["M9", 226.000, 154.000], ["M9", 222.000, 154.000],
    ["M9", 234.000, 194.000], ["M9", 230.000, 194.000], ["M9", 226.000, 194.000], ["M9", 222.000, 194.000],
    ["M9", 234.000, 234.000], ["M9", 230.000, 234.000], ["M9", 226.000, 234.000], ["M9", 222.000, 234.000],
    ["M9", 234.000, 274.000], ["M9", 230.000, 274.000], ["M9", 226.000, 274.000], ["M9", 222.000, 274.000],
    ["M9", 234.000, 314.000], ["M9", 230.000, 314.000], ["M9", 226.000, 314.000], ["M9", 222.000, 314.000],
    ["M9", 274.000, 34.000], ["M9", 270.000, 34.000], ["M9", 266.000, 34.000], ["M9", 262.000, 34.000],
    ["M9", 274.000, 74.000], ["M9", 270.000, 74.000], ["M9", 266.000, 74.000], ["M9", 262.000, 74.000],
    ["M9", 274.000, 114.000], ["M9", 270.000, 114.000], ["M9", 266.000, 114.000], ["M9", 262.000, 114.000],
    ["M9", 274.000, 154.000], ["M9", 270.000, 154.000], ["M9", 266.000, 154.000], ["M9", 262.000, 154.000],
    ["M9", 274.000, 194.000], ["M9", 270.000, 194.000], ["M9", 266.000, 194.000], ["M9", 262.000, 194.000],
    ["M9", 274.000, 234.000], ["M9", 270.000, 234.000], ["M9", 266.000, 234.000], ["M9", 262.000, 234.000],
    ["M9", 274.000, 274.000], ["M9", 270.000, 274.000], ["M9", 266.000, 274.000], ["M9", 262.000, 274.000],
    ["M9", 274.000, 314.000], ["M9", 270.000, 314.000], ["M9", 266.000, 314.000], ["M9", 262.000, 314.000],
    ["M9", 314.000, 34.000], ["M9", 310.000, 34.000], ["M9", 306.000, 34.000], ["M9", 302.000, 34.000],
    ["M9", 314.000, 74.000], ["M9", 310.000, 74.000], ["M9", 306.000, 74.000], ["M9", 302.000, 74.000],
    ["M9", 314.000, 114.000], ["M9", 310.000, 114.000], ["M9", 306.000, 114.000], ["M9", 302.000, 114.000],
    ["M9", 314.000, 154.000], ["M9", 310.000, 154.000], ["M9", 306.000, 154.000], ["M9", 302.000, 154.000],
    ["M9", 314.000, 194.000], ["M9", 310.000, 194.000], ["M9", 306.000, 194.000], ["M9", 302.000, 194.000],
    ["M9", 314.000, 234.000], ["M9", 310.000, 234.000], ["M9", 306.000, 234.000], ["M9", 302.000, 234.000],
    ["M9", 314.000, 274.000], ["M9", 310.000, 274.000], ["M9", 306.000, 274.000], ["M9", 302.000, 274.000],
    ["M9", 314.000, 314.000], ["M9", 310.000, 314.000], ["M9", 306.000, 314.000], ["M9", 302.000, 314.000],
    ["M9", 354.000, 34.000], ["M9", 350.000, 34.000], ["M9", 346.000, 34.000], ["M9", 342.000, 34.000],
    ["M9", 354.000, 74.000], ["M9", 350.000, 74.000], ["M9", 346.000, 74.000], ["M9", 342.000, 74.000],
    ["M9", 354.000, 114.000], ["M9", 350.000, 114.000], ["M9", 346.000, 114.000], ["M9", 342.000, 114.000],
    ["M9", 354.000, 154.000], ["M9", 350.000, 154.000], ["M9", 346.000, 154.000], ["M9", 342.000, 154.000],
    ["M9", 354.000, 194.000], ["M9", 350.000, 194.000], ["M9", 346.000, 194.000], ["M9", 342.000, 194.000],
    ["M9", 354.000, 234.000], ["M9", 350.000, 234.000], ["M9", 346.000, 234.000], ["M9", 342.000, 234.000],
    ["M9", 354.000, 274.000], ["M9", 350.000, 274.000], ["M9", 346.000, 274.000], ["M9", 342.000, 274.000],
    ["M9", 354.000, 314.000], ["M9", 350.000, 314.000], ["M9", 346.000, 314.000], ["M9", 342.000, 314.000],
    ["M9", 394.000, 34.000], ["M9", 390.000, 34.000], ["M9", 386.000, 34.000], ["M9", 382.000, 34.000],
    ["M9", 394.000, 74.000], ["M9", 390.000, 74.000], ["M9", 386.000, 74.000], ["M9", 382.000, 74.000],
    ["M9", 394.000, 114.000], ["M9", 390.000, 114.000], ["M9", 386.000, 114.000], ["M9", 382.000, 114.000],
    ["M9", 394.000, 154.000], ["M9", 390.000, 154.000], ["M9", 386.000, 154.000], ["M9", 382.000, 154.000],
    ["M9", 394.000, 194.000], ["M9", 390.000, 194.000], ["M9", 386.000, 194.000], ["M9", 382.000, 194.000],
    ["M9", 394.000, 234.000], ["M9", 390.000, 234.000], ["M9", 386.000, 234.000], ["M9", 382.000, 234.000],
    ["M9", 394.000, 274.000], ["M9", 390.000, 274.000], ["M9", 386.000, 274.000], ["M9", 382.000, 274.000],
    ["M9", 394.000, 314.000], ["M9", 390.000, 314.000], ["M9", 386.000, 314.000], ["M9", 382.000, 314.000],
    ["M9", 434.000, 34.000], ["M9", 430.000, 34.000], ["M9", 426.000, 34.000], ["M9", 422.000, 34.000],
    ["M9", 434.000, 74.000], ["M9", 430.000, 74.000], ["M9", 426.000, 74.000], ["M9", 422.000, 74.000],
    ["M9", 434.000, 114.000], ["M9", 430.000, 114.000], ["M9", 426.000, 114.000], ["M9", 422.000, 114.000],
    ["M9", 434.000, 154.000], ["M9", 430.000, 154.000], ["M9", 426.000, 154.000], ["M9", 422.000, 154.000],
    ["M9", 434.000, 194.000], ["M9", 430.000, 194.000], ["M9", 426.000, 194.000], ["M9", 422.000, 194.000],
    ["M9", 434.000, 234.000], ["M9", 430.000, 234.000], ["M9", 426.000, 234.000], ["M9", 422.000, 234.000],
    ["M9", 434.000, 274.000], ["M9", 430.000, 274.000], ["M9", 426.000, 274.000], ["M9", 422.000, 274.000],
    ["M9", 434.000, 314.000], ["M9", 430.000, 314.000], ["M9", 426.000, 314.000], ["M9", 422.000, 314.000],
    ["M9", 474.000, 34.000], ["M9", 470.000, 34.000], ["M9", 466.000, 34.000], ["M9", 462.000, 34.000],
    ["M9", 474.000, 74.000], ["M9", 470.000, 74.000], ["M9", 466.000, 74.000], ["M9", 462.000, 74.000],
    ["M9", 474.000, 114.000], ["M9", 470.000, 114.000], ["M9", 466.000, 114.000], ["M9", 462.000, 114.000],
    ["M9", 474.000, 154.000], ["M9", 470.000, 154.000], ["M9", 466.000, 154.000], ["M9", 462.000, 154.000],
    ["M9", 474.000, 194.000], ["M9", 470.000, 194.000], ["M9", 466.000, 194.000], ["M9", 462.000, 194.000],
    ["M9", 474.000, 234.000], ["M9", 470.000, 234.000], ["M9", 466.000, 234.000], ["M9", 462.000, 234.000],
    ["M9", 474.000, 274.000], ["M9", 470.000, 274.000], ["M9", 466.000, 274.000], ["M9", 462.000, 274.000],
    ["M9", 474.000, 314.000], ["M9", 470.000, 314.000], ["M9", 466.000, 314.000], ["M9", 462.000, 314.000],
    ["M9", 514.000, 34.000], ["M9", 510.000, 34.000], ["M9", 506.000, 34.000], ["M9", 502.000, 34.000],
    ["M9", 514.000, 74.000], ["M9", 510.000, 74.000], ["M9", 506.000, 74.000], ["M9", 502.000, 74.000],
    ["M9", 514.000, 114.000], ["M9", 510.000, 114.000], ["M9", 506.000, 114.000], ["M9", 502.000, 114.000],
    ["M9", 514.000, 154.000], ["M9", 510.000, 154.000], ["M9", 506.000, 154.000], ["M9", 502.000, 154.000],
    ["M9", 514.000, 194.000], ["M9", 510.000, 194.000], ["M9", 506.000, 194.000], ["M9", 502.000, 194.000],
    ["M9", 514.000, 234.000], ["M9", 510.000, 234.000], ["M9", 506.000, 234.000], ["M9", 502.000, 234.000],
    ["M9", 514.000, 274.000], ["M9", 510.000, 274.000], ["M9", 506.000, 274.000], ["M9", 502.000, 274.000],
    ["M9", 514.000, 314.000], ["M9", 510.000, 314.000], ["M9", 506.000, 314.000], ["M9", 502.000, 314.000],
    ["M9", 554.000, 34.000], ["M9", 550.000, 34.000], ["M9", 546.000, 34.000], ["M9", 542.000, 34.000],
    ["M9", 554.000, 74.000], ["M9", 550.000, 74.000], ["M9", 546.000, 74.000], ["M9", 542.000, 74.000],
    ["M9", 554.000, 114.000], ["M9", 550.000, 114.000], ["M9", 546.000, 114.000], ["M9", 542.000, 114.000],
    ["M9", 554.000, 154.000], ["M9", 550.000, 154.000], ["M9", 546.000, 154.000], ["M9", 542.000, 154.000],
    ["M9", 554.000, 194.000], ["M9", 550.000, 194.000], ["M9", 546.000, 194.000], ["M9", 542.000, 194.000],
    ["M9", 554.000, 234.000], ["M9", 550.000, 234.000], ["M9", 546.000, 234.000], ["M9", 542.000, 234.000],
    ["M9", 554.000, 274.000], ["M9", 550.000, 274.000], ["M9", 546.000, 274.000], ["M9", 542.000, 274.000],
    ["M9", 554.000, 314.000], ["M9", 550.000, 314.000], ["M9", 546.000, 314.000], ["M9", 542.000, 314.000],
    ["M9", 594.000, 34.000], ["M9", 590.000, 34.000], ["M9", 586.000, 34.000], ["M9", 582.000, 34.000],
    ["M9", 594.000, 74.000], ["M9", 590.000, 74.000], ["M9", 586.000, 74.000], ["M9", 582.000, 74.000],
    ["M9", 594.000, 114.000], ["M9", 590.000, 114.000], ["M9", 586.000, 114.000], ["M9", 582.000, 114.000],
    ["M9", 594.000, 154.000], ["M9", 590.000, 154.000], ["M9", 586.000, 154.000], ["M9", 582.000, 154.000],
    ["M9", 594.000, 194.000], ["M9", 590.000, 194.000], ["M9", 586.000, 194.000], ["M9", 582.000, 194.000],
    ["M9", 594.000, 234.000], ["M9", 590.000, 234.000], ["M9", 586.000, 234.000], ["M9", 582.000, 234.000],
    ["M9", 594.000, 274.000], ["M9", 590.000, 274.000], ["M9", 586.000, 274.000], ["M9", 582.000, 274.000],
    ["M9", 594.000, 314.000], ["M9", 590.000, 314.000], ["M9", 586.000, 314.000], ["M9", 582.000, 314.000],
    ["M9", 634.000, 34.000], ["M9", 630.000, 34.000], ["M9", 626.000, 34.000], ["M9", 622.000, 34.000],
    ["M9", 634.000, 74.000], ["M9", 630.000, 74.000], ["M9", 626.000, 74.000], ["M9", 622.000, 74.000],
    ["M9", 634.000, 114.000], ["M9", 630.000, 114.000], ["M9", 626.000, 114.000], ["M9", 622.000, 114.000],
    ["M9", 634.000, 154.000], ["M9", 630.000, 154.000], ["M9", 626.000, 154.000], ["M9", 622.000, 154.000],
    ["M9", 634.000, 194.000], ["M9", 630.000, 194.000], ["M9", 626.000, 194.000], ["M9", 622.000, 194.000],
    ["M9", 634.000, 234.000], ["M9", 630.000, 234.000], ["M9", 626.000, 234.000], ["M9", 622.000, 234.000],
    ["M9", 634.000, 274.000], ["M9", 630.000, 274.000], ["M9", 626.000, 274.000], ["M9", 622.000, 274.000],
    ["M9", 634.000, 314.000], ["M9", 630.000, 314.000], ["M9", 626.000, 314.000], ["M9", 622.000, 314.000],
    ["M9", 674.000, 34.000], ["M9", 670.000, 34.000], ["M9", 666.000, 34.000], ["M9", 662.000, 34.000],
    ["M9", 674.000, 74.000], ["M9", 670.000, 74.000], ["M9", 666.000, 74.000], ["M9", 662.000, 74.000],
    ["M9", 674.000, 114.000], ["M9", 670.000, 114.000], ["M9", 666.000, 114.000], ["M9", 662.000, 114.000],
    ["M9", 674.000, 154.000], ["M9", 670.000, 154.000], ["M9", 666.000, 154.000], ["M9", 662.000, 154.000],
    ["M9", 674.000, 194.000], ["M9", 670.000, 194.000], ["M9", 666.000, 194.000], ["M9", 662.000, 194.000],
    ["M9", 674.000, 234.000], ["M9", 670.000, 234.000], ["M9", 666.000, 234.000], ["M9", 662.000, 234.000],
    ["M9", 674.000, 274.000], ["M9", 670.000, 274.000], ["M9", 666.000, 274.000], ["M9", 662.000, 274.000],
    ["M9", 674.000, 314.000], ["M9", 670.000, 314.000], ["M9", 666.000, 314.000], ["M9", 662.000, 314.000],
    ["M9", 714.000, 34.000], ["M9", 710.000, 34.000], ["M9", 706.000, 34.000], ["M9", 702.000, 34.000],
    ["M9", 714.000, 74.000], ["M9", 710.000, 74.000], ["M9", 706.000, 74.000], ["M9", 702.000, 74.000],
    ["M9", 714.000, 114.000], ["M9", 710.000, 114.000], ["M9", 706.000, 114.000], ["M9", 702.000, 114.000],
    ["M9", 714.000, 154.000], ["M9", 710.000, 154.000], ["M9", 706.000, 154.000], ["M9", 702.000, 154.000],
    ["M9", 714.000, 194.000], ["M9", 710.000, 194.000], ["M9", 706.000, 194.000], ["M9", 702.000, 194.000],
    ["M9", 714.000, 234.000], ["M9", 710.000, 234.000], ["M9", 706.000, 234.000], ["M9", 702.000, 234.000],
    ["M9", 714.000, 274.000], ["M9", 710.000, 274.000], ["M9", 706.000, 274.000], ["M9", 702.000, 274.000],
    ["M9", 714.000, 314.000], ["M9", 710.000, 314.000], ["M9", 706.000, 314.000], ["M9", 702.000, 314.000],
    ["M9", 754.000, 34.000], ["M9", 750.000, 34.000], ["M9", 746.000, 34.000], ["M9", 742.000, 34.000],
    ["M9", 754.000, 74.000], ["M9", 750.000, 74.000], ["M9", 746.000, 74.000], ["M9", 742.000, 74.000],
    ["M9", 754.000, 114.000], ["M9", 750.000, 114.000], ["M9", 746.000, 114.000], ["M9", 742.000, 114.000],
    ["M9", 754.000, 154.000], ["M9", 750.000, 154.000], ["M9", 746.000, 154.000], ["M9", 742.000, 154.000],
    ["M9", 754.000, 194.000], ["M9", 750.000, 194.000], ["M9", 746.000, 194.000], ["M9", 742.000, 194.000],
    ["M9", 754.000, 234.000], ["M9", 750.000, 234.000], ["M9", 746.000, 234.000], ["M9", 742.000, 234.000],
    ["M9", 754.000, 274.000], ["M9", 750.000, 274.000], ["M9", 746.000, 274.000], ["M9", 742.000, 274.000],
    ["M9", 754.000, 314.000], ["M9", 750.000, 314.000], ["M9", 746.000, 314.000], ["M9", 742.000, 314.000],
    ["M9", 794.000, 34.000], ["M9", 790.000, 34.000], ["M9", 786.000, 34.000], ["M9", 782.000, 34.000],
    ["M9", 794.000, 74.000], ["M9", 790.000, 74.000], ["M9", 786.000, 74.000], ["M9", 782.000, 74.000],
    ["M9", 794.000, 114.000], ["M9", 790.000, 114.000], ["M9", 786.000, 114.000], ["M9", 782.000, 114.000],
    ["M9", 794.000, 154.000], ["M9", 790.000, 154.000], ["M9", 786.000, 154.000], ["M9", 782.000, 154.000],
    ["M9", 794.000, 194.000], ["M9", 790.000, 194.000], ["M9", 786.000, 194.000], ["M9", 782.000, 194.000],
    ["M9", 794.000, 234.000], ["M9", 790.000, 234.000], ["M9", 786.000, 234.000], ["M9", 782.000, 234.000],
    ["M9", 794.000, 274.000], ["M9", 790.000, 274.000], ["M9", 786.000, 274.000], ["M9", 782.000, 274.000],
    ["M9", 794.000, 314.000], ["M9", 790.000, 314.000], ["M9", 786.000, 314.000], ["M9", 782.000, 314.000],
    ["M9", 834.000, 34.000], ["M9", 830.000, 34.000], ["M9", 826.000, 34.000], ["M9", 822.000, 34.000],
    ["M9", 834.000, 74.000], ["M9", 830.000, 74.000], ["M9", 826.000, 74.000], ["M9", 822.000, 74.000],
    ["M9", 834.000, 114.000], ["M9", 830.000, 114.000], ["M9", 826.000, 114.000], ["M9", 822.000, 114.000],
    ["M9", 834.000, 154.000], ["M9", 830.000, 154.000], ["M9", 826.000, 154.000], ["M9", 822.000, 154.000],
    ["M9", 834.000, 194.000], ["M9", 830.000, 194.000], ["M9", 826.000, 194.000], ["M9", 822.000, 194.000],
    ["M9", 834.000, 234.000], ["M9", 830.000, 234.000], ["M9", 826.000, 234.000], ["M9", 822.000, 234.000],
    ["M9", 834.000, 274.000], ["M9", 830.000, 274.000], ["M9", 826.000, 274.000], ["M9", 822.000, 274.000],
    ["M9", 834.000, 314.000], ["M9", 830.000, 314.000], ["M9", 826.000, 314.000], ["M9", 822.000, 314.000],
]
sources.VSS = [
    ["M9", 54.000, 14.000], ["M9", 50.000, 14.000], ["M9", 46.000, 14.000], ["M9", 42.000, 14.000],
    ["M9", 54.000, 54.000], ["M9", 50.000, 54.000], ["M9", 46.000, 54.000], ["M9", 42.000, 54.000],
    ["M9", 54.000, 94.000], ["M9", 50.000, 94.000], ["M9", 46.000, 94.000], ["M9", 42.000, 94.000],
    ["M9", 54.000, 134.000], ["M9", 50.000, 134.000], ["M9", 46.000, 134.000], ["M9", 42.000, 134.000],
    ["M9", 54.000, 174.000], ["M9", 50.000, 174.000], ["M9", 46.000, 174.000], ["M9", 42.000, 174.000],
    ["M9", 54.000, 214.000], ["M9", 50.000, 214.000], ["M9", 46.000, 214.000], ["M9", 42.000, 214.000],
    ["M9", 54.000, 254.000], ["M9", 50.000, 254.000], ["M9", 46.000, 254.000], ["M9", 42.000, 254.000],
    ["M9", 54.000, 294.000], ["M9", 50.000, 294.000], ["M9", 46.000, 294.000], ["M9", 42.000, 294.000],
    ["M9", 54.000, 334.000], ["M9", 50.000, 334.000], ["M9", 46.000, 334.000], ["M9", 42.000, 334.000],
    ["M9", 94.000, 14.000], ["M9", 90.000, 14.000], ["M9", 86.000, 14.000], ["M9", 82.000, 14.000],
    ["M9", 94.000, 54.000], ["M9", 90.000, 54.000], ["M9", 86.000, 54.000], ["M9", 82.000, 54.000],
    ["M9", 94.000, 94.000], ["M9", 90.000, 94.000], ["M9", 86.000, 94.000], ["M9", 82.000, 94.000],
    ["M9", 94.000, 134.000], ["M9", 90.000, 134.000], ["M9", 86.000, 134.000], ["M9", 82.000, 134.000],
    ["M9", 94.000, 174.000], ["M9", 90.000, 174.000], ["M9", 86.000, 174.000], ["M9", 82.000, 174.000],
    ["M9", 94.000, 214.000], ["M9", 90.000, 214.000], ["M9", 86.000, 214.000], ["M9", 82.000, 214.000],
    ["M9", 94.000, 254.000], ["M9", 90.000, 254.000], ["M9", 86.000, 254.000], ["M9", 82.000, 254.000],
    ["M9", 94.000, 294.000], ["M9", 90.000, 294.000], ["M9", 86.000, 294.000], ["M9", 82.000, 294.000],
    ["M9", 94.000, 334.000], ["M9", 90.000, 334.000], ["M9", 86.000, 334.000], ["M9", 82.000, 334.000],
    ["M9", 134.000, 14.000], ["M9", 130.000, 14.000], ["M9", 126.000, 14.000], ["M9", 122.000, 14.000],
    ["M9", 134.000, 54.000], ["M9", 130.000, 54.000], ["M9", 126.000, 54.000], ["M9", 122.000, 54.000],
    ["M9", 134.000, 94.000], ["M9", 130.000, 94.000], ["M9", 126.000, 94.000], ["M9", 122.000, 94.000],
    ["M9", 134.000, 134.000], ["M9", 130.000, 134.000], ["M9", 126.000, 134.000], ["M9", 122.000, 134.000],
    ["M9", 134.000, 174.000], ["M9", 130.000, 174.000], ["M9", 126.000, 174.000], ["M9", 122.000, 174.000],
    ["M9", 134.000, 214.000], ["M9", 130.000, 214.000], ["M9", 126.000, 214.000], ["M9", 122.000, 214.000],
    ["M9", 134.000, 254.000], ["M9", 130.000, 254.000], ["M9", 126.000, 254.000], ["M9", 122.000, 254.000],
    ["M9", 134.000, 294.000], ["M9", 130.000, 294.000], ["M9", 126.000, 294.000], ["M9", 122.000, 294.000],
    ["M9", 134.000, 334.000], ["M9", 130.000, 334.000], ["M9", 126.000, 334.000], ["M9", 122.000, 334.000],
    ["M9", 174.000, 14.000], ["M9", 170.000, 14.000], ["M9", 166.000, 14.000], ["M9", 162.000, 14.000],
    ["M9", 174.000, 54.000], ["M9", 170.000, 54.000], ["M9", 166.000, 54.000], ["M9", 162.000, 54.000],
    ["M9", 174.000, 94.000], ["M9", 170.000, 94.000], ["M9", 166.000, 94.000], ["M9", 162.000, 94.000],
    ["M9", 174.000, 134.000], ["M9", 170.000, 134.000], ["M9", 166.000, 134.000], ["M9", 162.000, 134.000],
    ["M9", 174.000, 174.000], ["M9", 170.000, 174.000], ["M9", 166.000, 174.000], ["M9", 162.000, 174.000],
    ["M9", 174.000, 214.000], ["M9", 170.000, 214.000], ["M9", 166.000, 214.000], ["M9", 162.000, 214.000],
    ["M9", 174.000, 254.000], ["M9", 170.000, 254.000], ["M9", 166.000, 254.000], ["M9", 162.000, 254.000],
    ["M9", 174.000, 294.000], ["M9", 170.000, 294.000], ["M9", 166.000, 294.000], ["M9", 162.000, 294.000],
    ["M9", 174.000, 334.000], ["M9", 170.000, 334.000], ["M9", 166.000, 334.000], ["M9", 162.000, 334.000],
    ["M9", 214.000, 14.000], ["M9", 210.000, 14.000], ["M9", 206.000, 14.000], ["M9", 202.000, 14.000],
    ["M9", 214.000, 54.000], ["M9", 210.000, 54.000], ["M9", 206.000, 54.000], ["M9", 202.000, 54.000],
    ["M9", 214.000, 94.000], ["M9", 210.000, 94.000], ["M9", 206.000, 94.000], ["M9", 202.000, 94.000],
    ["M9", 214.000, 134.000], ["M9", 210.000, 134.000], ["M9", 206.000, 134.000], ["M9", 202.000, 134.000],
    ["M9", 214.000, 174.000], ["M9", 210.000, 174.000], ["M9", 206.000, 174.000], ["M9", 202.000, 174.000],
    ["M9", 214.000, 214.000], ["M9", 210.000, 214.000], ["M9", 206.000, 214.000], ["M9", 202.000, 214.000],
    ["M9", 214.000, 254.000], ["M9", 210.000, 254.000], ["M9", 206.000, 254.000], ["M9", 202.000, 254.000],
    ["M9", 214.000, 294.000], ["M9", 210.000, 294.000], ["M9", 206.000, 294.000], ["M9", 202.000, 294.000],
    ["M9", 214.000, 334.000], ["M9", 210.000, 334.000], ["M9", 206.000, 334.000], ["M9", 202.000, 334.000],
    ["M9", 254.000, 14.000], ["M9", 250.000, 14.000], ["M9", 246.000, 14.000], ["M9", 242.000, 14.000],
    ["M9", 254.000, 54.000], ["M9", 250.000, 54.000], ["M9", 246.000, 54.000], ["M9", 242.000, 54.000],
    ["M9", 254.000, 94.000], ["M9", 250.000, 94.000], ["M9", 246.000, 94.000], ["M9", 242.000, 94.000],
    ["M9", 254.000, 134.000], ["M9", 250.000, 134.000], ["M9", 246.000, 134.000], ["M9", 242.000, 134.000],
    ["M9", 254.000, 174.000], ["M9", 250.000, 174.000], ["M9", 246.000, 174.000], ["M9", 242.000, 174.000],
    ["M9", 254.000, 214.000], ["M9", 250.000, 214.000], ["M9", 246.000, 214.000], ["M9", 242.000, 214.000],
    ["M9", 254.000, 254.000], ["M9", 250.000, 254.000], ["M9", 246.000, 254.000], ["M9", 242.000, 254.000],
    ["M9", 254.000, 294.000], ["M9", 250.000, 294.000], ["M9", 246.000, 294.000], ["M9", 242.000, 294.000],
    ["M9", 254.000, 334.000], ["M9", 250.000, 334.000], ["M9", 246.000, 334.000], ["M9", 242.000, 334.000],
    ["M9", 294.000, 14.000], ["M9", 290.000, 14.000], ["M9", 286.000, 14.000], ["M9", 282.000, 14.000],
    ["M9", 294.000, 54.000], ["M9", 290.000, 54.000], ["M9", 286.000, 54.000], ["M9", 282.000, 54.000],
    ["M9", 294.000, 94.000], ["M9", 290.000, 94.000], ["M9", 286.000, 94.000], ["M9", 282.000, 94.000],
    ["M9", 294.000, 134.000], ["M9", 290.000, 134.000], ["M9", 286.000, 134.000], ["M9", 282.000, 134.000],
    ["M9", 294.000, 174.000], ["M9", 290.000, 174.000], ["M9", 286.000, 174.000], ["M9", 282.000, 174.000],
    ["M9", 294.000, 214.000], ["M9", 290.000, 214.000], ["M9", 286.000, 214.000], ["M9", 282.000, 214.000],
    ["M9", 294.000, 254.000], ["M9", 290.000, 254.000], ["M9", 286.000, 254.000], ["M9", 282.000, 254.000],
    ["M9", 294.000, 294.000], ["M9", 290.000, 294.000], ["M9", 286.000, 294.000], ["M9", 282.000, 294.000],
    ["M9", 294.000, 334.000], ["M9", 290.000, 334.000], ["M9", 286.000, 334.000], ["M9", 282.000, 334.000],
    ["M9", 334.000, 14.000], ["M9", 330.000, 14.000], ["M9", 326.000, 14.000], ["M9", 322.000, 14.000],
    ["M9", 334.000, 54.000], ["M9", 330.000, 54.000], ["M9", 326.000, 54.000], ["M9", 322.000, 54.000],
    ["M9", 334.000, 94.000], ["M9", 330.000, 94.000], ["M9", 326.000, 94.000], ["M9", 322.000, 94.000],
    ["M9", 334.000, 134.000], ["M9", 330.000, 134.000], ["M9", 326.000, 134.000], ["M9", 322.000, 134.000],
    ["M9", 334.000, 174.000], ["M9", 330.000, 174.000], ["M9", 326.000, 174.000], ["M9", 322.000, 174.000],
    ["M9", 334.000, 214.000], ["M9", 330.000, 214.000], ["M9", 326.000, 214.000], ["M9", 322.000, 214.000],
    ["M9", 334.000, 254.000], ["M9", 330.000, 254.000], ["M9", 326.000, 254.000], ["M9", 322.000, 254.000],
    ["M9", 334.000, 294.000], ["M9", 330.000, 294.000], ["M9", 326.000, 294.000], ["M9", 322.000, 294.000],
    ["M9", 334.000, 334.000], ["M9", 330.000, 334.000], ["M9", 326.000, 334.000], ["M9", 322.000, 334.000],
    ["M9", 374.000, 14.000], ["M9", 370.000, 14.000], ["M9", 366.000, 14.000], ["M9", 362.000, 14.000],
    ["M9", 374.000, 54.000], ["M9", 370.000, 54.000], ["M9", 366.000, 54.000], ["M9", 362.000, 54.000],
    ["M9", 374.000, 94.000], ["M9", 370.000, 94.000], ["M9", 366.000, 94.000], ["M9", 362.000, 94.000],
    ["M9", 374.000, 134.000], ["M9", 370.000, 134.000], ["M9", 366.000, 134.000], ["M9", 362.000, 134.000],
    ["M9", 374.000, 174.000], ["M9", 370.000, 174.000], ["M9", 366.000, 174.000], ["M9", 362.000, 174.000],
    ["M9", 374.000, 214.000], ["M9", 370.000, 214.000], ["M9", 366.000, 214.000], ["M9", 362.000, 214.000],
    ["M9", 374.000, 254.000], ["M9", 370.000, 254.000], ["M9", 366.000, 254.000], ["M9", 362.000, 254.000],
    ["M9", 374.000, 294.000], ["M9", 370.000, 294.000], ["M9", 366.000, 294.000], ["M9", 362.000, 294.000],
    ["M9", 374.000, 334.000], ["M9", 370.000, 334.000], ["M9", 366.000, 334.000], ["M9", 362.000, 334.000],
    ["M9", 414.000, 14.000], ["M9", 410.000, 14.000], ["M9", 406.000, 14.000], ["M9", 402.000, 14.000],
    ["M9", 414.000, 54.000], ["M9", 410.000, 54.000], ["M9", 406.000, 54.000], ["M9", 402.000, 54.000],
    ["M9", 414.000, 94.000], ["M9", 410.000, 94.000], ["M9", 406.000, 94.000], ["M9", 402.000, 94.000],
    ["M9", 414.000, 134.000], ["M9", 410.000, 134.000], ["M9", 406.000, 134.000], ["M9", 402.000, 134.000],
    ["M9", 414.000, 174.000], ["M9", 410.000, 174.000], ["M9", 406.000, 174.000], ["M9", 402.000, 174.000],
    ["M9", 414.000, 214.000], ["M9", 410.000, 214.000], ["M9", 406.000, 214.000], ["M9", 402.000, 214.000],
    ["M9", 414.000, 254.000], ["M9", 410.000, 254.000], ["M9", 406.000, 254.000], ["M9", 402.000, 254.000],
    ["M9", 414.000, 294.000], ["M9", 410.000, 294.000], ["M9", 406.000, 294.000], ["M9", 402.000, 294.000],
    ["M9", 414.000, 334.000], ["M9", 410.000, 334.000], ["M9", 406.000, 334.000], ["M9", 402.000, 334.000],
    ["M9", 454.000, 14.000], ["M9", 450.000, 14.000], ["M9", 446.000, 14.000], ["M9", 442.000, 14.000],
    ["M9", 454.000, 54.000], ["M9", 450.000, 54.000], ["M9", 446.000, 54.000], ["M9", 442.000, 54.000],
    ["M9", 454.000, 94.000], ["M9", 450.000, 94.000], ["M9", 446.000, 94.000], ["M9", 442.000, 94.000],
    ["M9", 454.000, 134.000], ["M9", 450.000, 134.000], ["M9", 446.000, 134.000], ["M9", 442.000, 134.000],
    ["M9", 454.000, 174.000], ["M9", 450.000, 174.000], ["M9", 446.000, 174.000], ["M9", 442.000, 174.000],
    ["M9", 454.000, 214.000], ["M9", 450.000, 214.000], ["M9", 446.000, 214.000], ["M9", 442.000, 214.000],
    ["M9", 454.000, 254.000], ["M9", 450.000, 254.000], ["M9", 446.000, 254.000], ["M9", 442.000, 254.000],
    ["M9", 454.000, 294.000], ["M9", 450.000, 294.000], ["M9", 446.000, 294.000], ["M9", 442.000, 294.000],
    ["M9", 454.000, 334.000], ["M9", 450.000, 334.000], ["M9", 446.000, 334.000], ["M9", 442.000, 334.000],
    ["M9", 494.000, 14.000], ["M9", 490.000, 14.000], ["M9", 486.000, 14.000], ["M9", 482.000, 14.000],
    ["M9", 494.000, 54.000], ["M9", 490.000, 54.000], ["M9", 486.000, 54.000], ["M9", 482.000, 54.000],
    ["M9", 494.000, 94.000], ["M9", 490.000, 94.000], ["M9", 486.000, 94.000], ["M9", 482.000, 94.000],
    ["M9", 494.000, 134.000], ["M9", 490.000, 134.000], ["M9", 486.000, 134.000], ["M9", 482.000, 134.000],
    ["M9", 494.000, 174.000], ["M9", 490.000, 174.000], ["M9", 486.000, 174.000], ["M9", 482.000, 174.000],
    ["M9", 494.000, 214.000], ["M9", 490.000, 214.000], ["M9", 486.000, 214.000], ["M9", 482.000, 214.000],
    ["M9", 494.000, 254.000], ["M9", 490.000, 254.000], ["M9", 486.000, 254.000], ["M9", 482.000, 254.000],
    ["M9", 494.000, 294.000], ["M9", 490.000, 294.000], ["M9", 486.000, 294.000], ["M9", 482.000, 294.000],
    ["M9", 494.000, 334.000], ["M9", 490.000, 334.000], ["M9", 486.000, 334.000], ["M9", 482.000, 334.000],
    ["M9", 534.000, 14.000], ["M9", 530.000, 14.000], ["M9", 526.000, 14.000], ["M9", 522.000, 14.000],
    ["M9", 534.000, 54.000], ["M9", 530.000, 54.000], ["M9", 526.000, 54.000], ["M9", 522.000, 54.000],
    ["M9", 534.000, 94.000], ["M9", 530.000, 94.000], ["M9", 526.000, 94.000], ["M9", 522.000, 94.000],
    ["M9", 534.000, 134.000], ["M9", 530.000, 134.000], ["M9", 526.000, 134.000], ["M9", 522.000, 134.000],
    ["M9", 534.000, 174.000], ["M9", 530.000, 174.000], ["M9", 526.000, 174.000], ["M9", 522.000, 174.000],
    ["M9", 534.000, 214.000], ["M9", 530.000, 214.000], ["M9", 526.000, 214.000], ["M9", 522.000, 214.000],
    ["M9", 534.000, 254.000], ["M9", 530.000, 254.000], ["M9", 526.000, 254.000], ["M9", 522.000, 254.000],
    ["M9", 534.000, 294.000], ["M9", 530.000, 294.000], ["M9", 526.000, 294.000], ["M9", 522.000, 294.000],
    ["M9", 534.000, 334.000], ["M9", 530.000, 334.000], ["M9", 526.000, 334.000], ["M9", 522.000, 334.000],
    ["M9", 574.000, 14.000], ["M9", 570.000, 14.000], ["M9", 566.000, 14.000], ["M9", 562.000, 14.000],
    ["M9", 574.000, 54.000], ["M9", 570.000, 54.000], ["M9", 566.000, 54.000], ["M9", 562.000, 54.000],
    ["M9", 574.000, 94.000], ["M9", 570.000, 94.000], ["M9", 566.000, 94.000], ["M9", 562.000, 94.000],
    ["M9", 574.000, 134.000], ["M9", 570.000, 134.000], ["M9", 566.000, 134.000], ["M9", 562.000, 134.000],
    ["M9", 574.000, 174.000], ["M9", 570.000, 174.000], ["M9", 566.000, 174.000], ["M9", 562.000, 174.000],
    ["M9", 574.000, 214.000], ["M9", 570.000, 214.000], ["M9", 566.000, 214.000], ["M9", 562.000, 214.000],
    ["M9", 574.000, 254.000], ["M9", 570.000, 254.000], ["M9", 566.000, 254.000], ["M9", 562.000, 254.000],
    ["M9", 574.000, 294.000], ["M9", 570.000, 294.000], ["M9", 566.000, 294.000], ["M9", 562.000, 294.000],
    ["M9", 574.000, 334.000], ["M9", 570.000, 334.000], ["M9", 566.000, 334.000], ["M9", 562.000, 334.000],
    ["M9", 614.000, 14.000], ["M9", 610.000, 14.000], ["M9", 606.000, 14.000], ["M9", 602.000, 14.000],
    ["M9", 614.000, 54.000], ["M9", 610.000, 54.000], ["M9", 606.000, 54.000], ["M9", 602.000, 54.000],
    ["M9", 614.000, 94.000], ["M9", 610.000, 94.000], ["M9", 606.000, 94.000], ["M9", 602.000, 94.000],
    ["M9", 614.000, 134.000], ["M9", 610.000, 134.000], ["M9", 606.000, 134.000], ["M9", 602.000, 134.000],
    ["M9", 614.000, 174.000], ["M9", 610.000, 174.000], ["M9", 606.000, 174.000], ["M9", 602.000, 174.000],
    ["M9", 614.000, 214.000], ["M9", 610.000, 214.000], ["M9", 606.000, 214.000], ["M9", 602.000, 214.000],
    ["M9", 614.000, 254.000], ["M9", 610.000, 254.000], ["M9", 606.000, 254.000], ["M9", 602.000, 254.000],
    ["M9", 614.000, 294.000], ["M9", 610.000, 294.000], ["M9", 606.000, 294.000], ["M9", 602.000, 294.000],
    ["M9", 614.000, 334.000], ["M9", 610.000, 334.000], ["M9", 606.000, 334.000], ["M9", 602.000, 334.000],
    ["M9", 654.000, 14.000], ["M9", 650.000, 14.000], ["M9", 646.000, 14.000], ["M9", 642.000, 14.000],
    ["M9", 654.000, 54.000], ["M9", 650.000, 54.000], ["M9", 646.000, 54.000], ["M9", 642.000, 54.000],
    ["M9", 654.000, 94.000], ["M9", 650.000, 94.000], ["M9", 646.000, 94.000], ["M9", 642.000, 94.000],
    ["M9", 654.000, 134.000], ["M9", 650.000, 134.000], ["M9", 646.000, 134.000], ["M9", 642.000, 134.000],
    ["M9", 654.000, 174.000], ["M9", 650.000, 174.000], ["M9", 646.000, 174.000], ["M9", 642.000, 174.000],
    ["M9", 654.000, 214.000], ["M9", 650.000, 214.000], ["M9", 646.000, 214.000], ["M9", 642.000, 214.000],
    ["M9", 654.000, 254.000], ["M9", 650.000, 254.000], ["M9", 646.000, 254.000], ["M9", 642.000, 254.000],
    ["M9", 654.000, 294.000], ["M9", 650.000, 294.000], ["M9", 646.000, 294.000], ["M9", 642.000, 294.000],
    ["M9", 654.000, 334.000], ["M9", 650.000, 334.000], ["M9", 646.000, 334.000], ["M9", 642.000, 334.000],
    ["M9", 694.000, 14.000], ["M9", 690.000, 14.000], ["M9", 686.000, 14.000], ["M9", 682.000, 14.000],
    ["M9", 694.000, 54.000], ["M9", 690.000, 54.000], ["M9", 686.000, 54.000], ["M9", 682.000, 54.000],
    ["M9", 694.000, 94.000], ["M9", 690.000, 94.000], ["M9", 686.000, 94.000], ["M9", 682.000, 94.000],
    ["M9", 694.000, 134.000], ["M9", 690.000, 134.000], ["M9", 686.000, 134.000], ["M9", 682.000, 134.000],
    ["M9", 694.000, 174.000], ["M9", 690.000, 174.000], ["M9", 686.000, 174.000], ["M9", 682.000, 174.000],
    ["M9", 694.000, 214.000], ["M9", 690.000, 214.000], ["M9", 686.000, 214.000], ["M9", 682.000, 214.000],
    ["M9", 694.000, 254.000], ["M9", 690.000, 254.000], ["M9", 686.000, 254.000], ["M9", 682.000, 254.000],
    ["M9", 694.000, 294.000], ["M9", 690.000, 294.000], ["M9", 686.000, 294.000], ["M9", 682.000, 294.000],
    ["M9", 694.000, 334.000], ["M9", 690.000, 334.000], ["M9", 686.000, 334.000], ["M9", 682.000, 334.000],
    ["M9", 734.000, 14.000], ["M9", 730.000, 14.000], ["M9", 726.000, 14.000], ["M9", 722.000, 14.000],
    ["M9", 734.000, 54.000], ["M9", 730.000, 54.000], ["M9", 726.000, 54.000], ["M9", 722.000, 54.000],
    ["M9", 734.000, 94.000], ["M9", 730.000, 94.000], ["M9", 726.000, 94.000], ["M9", 722.000, 94.000],
    ["M9", 734.000, 134.000], ["M9", 730.000, 134.000], ["M9", 726.000, 134.000], ["M9", 722.000, 134.000],
    ["M9", 734.000, 174.000], ["M9", 730.000, 174.000], ["M9", 726.000, 174.000], ["M9", 722.000, 174.000],
    ["M9", 734.000, 214.000], ["M9", 730.000, 214.000], ["M9", 726.000, 214.000], ["M9", 722.000, 214.000],
    ["M9", 734.000, 254.000], ["M9", 730.000, 254.000], ["M9", 726.000, 254.000], ["M9", 722.000, 254.000],
    ["M9", 734.000, 294.000], ["M9", 730.000, 294.000], ["M9", 726.000, 294.000], ["M9", 722.000, 294.000],
    ["M9", 734.000, 334.000], ["M9", 730.000, 334.000], ["M9", 726.000, 334.000], ["M9", 722.000, 334.000],
    ["M9", 774.000, 14.000], ["M9", 770.000, 14.000], ["M9", 766.000, 14.000], ["M9", 762.000, 14.000],
    ["M9", 774.000, 54.000], ["M9", 770.000, 54.000], ["M9", 766.000, 54.000], ["M9", 762.000, 54.000],
    ["M9", 774.000, 94.000], ["M9", 770.000, 94.000], ["M9", 766.000, 94.000], ["M9", 762.000, 94.000],
    ["M9", 774.000, 134.000], ["M9", 770.000, 134.000], ["M9", 766.000, 134.000], ["M9", 762.000, 134.000],
    ["M9", 774.000, 174.000], ["M9", 770.000, 174.000], ["M9", 766.000, 174.000], ["M9", 762.000, 174.000],
    ["M9", 774.000, 214.000], ["M9", 770.000, 214.000], ["M9", 766.000, 214.000], ["M9", 762.000, 214.000],
    ["M9", 774.000, 254.000], ["M9", 770.000, 254.000], ["M9", 766.000, 254.000], ["M9", 762.000, 254.000],
    ["M9", 774.000, 294.000], ["M9", 770.000, 294.000], ["M9", 766.000, 294.000], ["M9", 762.000, 294.000],
    ["M9", 774.000, 334.000], ["M9", 770.000, 334.000], ["M9", 766.000, 334.000], ["M9", 762.000, 334.000],
    ["M9", 814.000, 14.000], ["M9", 810.000, 14.000], ["M9", 806.000, 14.000], ["M9", 802.000, 14.000],
    ["M9", 814.000, 54.000], ["M9", 810.000, 54.000], ["M9", 806.000, 54.000], ["M9", 802.000, 54.000],
    ["M9", 814.000, 94.000], ["M9", 810.000, 94.000], ["M9", 806.000, 94.000], ["M9", 802.000, 94.000],
    ["M9", 814.000, 134.000], ["M9", 810.000, 134.000], ["M9", 806.000, 134.000], ["M9", 802.000, 134.000],
    ["M9", 814.000, 174.000], ["M9", 810.000, 174.000], ["M9", 806.000, 174.000], ["M9", 802.000, 174.000],
    ["M9", 814.000, 214.000], ["M9", 810.000, 214.000], ["M9", 806.000, 214.000], ["M9", 802.000, 214.000],
    ["M9", 814.000, 254.000], ["M9", 810.000, 254.000], ["M9", 806.000, 254.000], ["M9", 802.000, 254.000],
    ["M9", 814.000, 294.000], ["M9", 810.000, 294.000], ["M9", 806.000, 294.000], ["M9", 802.000, 294.000],
    ["M9", 814.000, 334.000], ["M9", 810.000, 334.000], ["M9", 806.000, 334.000], ["M9", 802.000, 334.000],
    ["M9", 854.000, 14.000], ["M9", 850.000, 14.000], ["M9", 846.000, 14.000], ["M9", 842.000, 14.000],
    ["M9", 854.000, 54.000], ["M9", 850.000, 54.000], ["M9", 846.000, 54.000], ["M9", 842.000, 54.000],
    ["M9", 854.000, 94.000], ["M9", 850.000, 94.000], ["M9", 846.000, 94.000], ["M9", 842.000, 94.000],
    ["M9", 854.000, 134.000], ["M9", 850.000, 134.000], ["M9", 846.000, 134.000], ["M9", 842.000, 134.000],
    ["M9", 854.000, 174.000], ["M9", 850.000, 174.000], ["M9", 846.000, 174.000], ["M9", 842.000, 174.000],
    ["M9", 854.000, 214.000], ["M9", 850.000, 214.000], ["M9", 846.000, 214.000], ["M9", 842.000, 214.000],
    ["M9", 854.000, 254.000], ["M9", 850.000, 254.000], ["M9", 846.000, 254.000], ["M9", 842.000, 254.000],
    ["M9", 854.000, 294.000], ["M9", 850.000, 294.000], ["M9", 846.000, 294.000], ["M9", 842.000, 294.000],
    ["M9", 854.000, 334.000], ["M9", 850.000, 334.000], ["M9", 846.000, 334.000], ["M9", 842.000, 334.000],
]

# Coverage exclusions
[[coverage.exclude]]
module = "qm_slice_config"
text = ["data_q[15] ? 15'h7FFF"]
reason = "qm_registers saturates every class limit before the write reaches the slices, so cfg_data[15] is always 0 at a slice"

# Memory BIST of every macro, as the bench reads it
[[goal]]
figure = "bench_bist_cycles"
max = 20000
