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
    ["M9", 28.000, 34.000], ["M9", 28.000, 74.000], ["M9", 28.000, 114.000], ["M9", 28.000, 154.000],
    ["M9", 28.000, 194.000], ["M9", 28.000, 234.000], ["M9", 28.000, 274.000], ["M9", 28.000, 314.000],
    ["M9", 68.000, 34.000], ["M9", 68.000, 74.000], ["M9", 68.000, 114.000], ["M9", 68.000, 154.000],
    ["M9", 68.000, 194.000], ["M9", 68.000, 234.000], ["M9", 68.000, 274.000], ["M9", 68.000, 314.000],
    ["M9", 108.000, 34.000], ["M9", 108.000, 74.000], ["M9", 108.000, 114.000], ["M9", 108.000, 154.000],
    ["M9", 108.000, 194.000], ["M9", 108.000, 234.000], ["M9", 108.000, 274.000], ["M9", 108.000, 314.000],
    ["M9", 148.000, 34.000], ["M9", 148.000, 74.000], ["M9", 148.000, 114.000], ["M9", 148.000, 154.000],
    ["M9", 148.000, 194.000], ["M9", 148.000, 234.000], ["M9", 148.000, 274.000], ["M9", 148.000, 314.000],
    ["M9", 188.000, 34.000], ["M9", 188.000, 74.000], ["M9", 188.000, 114.000], ["M9", 188.000, 154.000],
    ["M9", 188.000, 194.000], ["M9", 188.000, 234.000], ["M9", 188.000, 274.000], ["M9", 188.000, 314.000],
    ["M9", 228.000, 34.000], ["M9", 228.000, 74.000], ["M9", 228.000, 114.000], ["M9", 228.000, 154.000],
    ["M9", 228.000, 194.000], ["M9", 228.000, 234.000], ["M9", 228.000, 274.000], ["M9", 228.000, 314.000],
    ["M9", 268.000, 34.000], ["M9", 268.000, 74.000], ["M9", 268.000, 114.000], ["M9", 268.000, 154.000],
    ["M9", 268.000, 194.000], ["M9", 268.000, 234.000], ["M9", 268.000, 274.000], ["M9", 268.000, 314.000],
    ["M9", 308.000, 34.000], ["M9", 308.000, 74.000], ["M9", 308.000, 114.000], ["M9", 308.000, 154.000],
    ["M9", 308.000, 194.000], ["M9", 308.000, 234.000], ["M9", 308.000, 274.000], ["M9", 308.000, 314.000],
    ["M9", 348.000, 34.000], ["M9", 348.000, 74.000], ["M9", 348.000, 114.000], ["M9", 348.000, 154.000],
    ["M9", 348.000, 194.000], ["M9", 348.000, 234.000], ["M9", 348.000, 274.000], ["M9", 348.000, 314.000],
    ["M9", 388.000, 34.000], ["M9", 388.000, 74.000], ["M9", 388.000, 114.000], ["M9", 388.000, 154.000],
    ["M9", 388.000, 194.000], ["M9", 388.000, 234.000], ["M9", 388.000, 274.000], ["M9", 388.000, 314.000],
    ["M9", 428.000, 34.000], ["M9", 428.000, 74.000], ["M9", 428.000, 114.000], ["M9", 428.000, 154.000],
    ["M9", 428.000, 194.000], ["M9", 428.000, 234.000], ["M9", 428.000, 274.000], ["M9", 428.000, 314.000],
    ["M9", 468.000, 34.000], ["M9", 468.000, 74.000], ["M9", 468.000, 114.000], ["M9", 468.000, 154.000],
    ["M9", 468.000, 194.000], ["M9", 468.000, 234.000], ["M9", 468.000, 274.000], ["M9", 468.000, 314.000],
    ["M9", 508.000, 34.000], ["M9", 508.000, 74.000], ["M9", 508.000, 114.000], ["M9", 508.000, 154.000],
    ["M9", 508.000, 194.000], ["M9", 508.000, 234.000], ["M9", 508.000, 274.000], ["M9", 508.000, 314.000],
    ["M9", 548.000, 34.000], ["M9", 548.000, 74.000], ["M9", 548.000, 114.000], ["M9", 548.000, 154.000],
    ["M9", 548.000, 194.000], ["M9", 548.000, 234.000], ["M9", 548.000, 274.000], ["M9", 548.000, 314.000],
    ["M9", 588.000, 34.000], ["M9", 588.000, 74.000], ["M9", 588.000, 114.000], ["M9", 588.000, 154.000],
    ["M9", 588.000, 194.000], ["M9", 588.000, 234.000], ["M9", 588.000, 274.000], ["M9", 588.000, 314.000],
    ["M9", 628.000, 34.000], ["M9", 628.000, 74.000], ["M9", 628.000, 114.000], ["M9", 628.000, 154.000],
    ["M9", 628.000, 194.000], ["M9", 628.000, 234.000], ["M9", 628.000, 274.000], ["M9", 628.000, 314.000],
    ["M9", 668.000, 34.000], ["M9", 668.000, 74.000], ["M9", 668.000, 114.000], ["M9", 668.000, 154.000],
    ["M9", 668.000, 194.000], ["M9", 668.000, 234.000], ["M9", 668.000, 274.000], ["M9", 668.000, 314.000],
    ["M9", 708.000, 34.000], ["M9", 708.000, 74.000], ["M9", 708.000, 114.000], ["M9", 708.000, 154.000],
    ["M9", 708.000, 194.000], ["M9", 708.000, 234.000], ["M9", 708.000, 274.000], ["M9", 708.000, 314.000],
    ["M9", 748.000, 34.000], ["M9", 748.000, 74.000], ["M9", 748.000, 114.000], ["M9", 748.000, 154.000],
    ["M9", 748.000, 194.000], ["M9", 748.000, 234.000], ["M9", 748.000, 274.000], ["M9", 748.000, 314.000],
    ["M9", 788.000, 34.000], ["M9", 788.000, 74.000], ["M9", 788.000, 114.000], ["M9", 788.000, 154.000],
    ["M9", 788.000, 194.000], ["M9", 788.000, 234.000], ["M9", 788.000, 274.000], ["M9", 788.000, 314.000],
    ["M9", 828.000, 34.000], ["M9", 828.000, 74.000], ["M9", 828.000, 114.000], ["M9", 828.000, 154.000],
    ["M9", 828.000, 194.000], ["M9", 828.000, 234.000], ["M9", 828.000, 274.000], ["M9", 828.000, 314.000],
]
sources.VSS = [
    ["M9", 48.000, 14.000], ["M9", 48.000, 54.000], ["M9", 48.000, 94.000], ["M9", 48.000, 134.000],
    ["M9", 48.000, 174.000], ["M9", 48.000, 214.000], ["M9", 48.000, 254.000], ["M9", 48.000, 294.000],
    ["M9", 88.000, 14.000], ["M9", 88.000, 54.000], ["M9", 88.000, 94.000], ["M9", 88.000, 134.000],
    ["M9", 88.000, 174.000], ["M9", 88.000, 214.000], ["M9", 88.000, 254.000], ["M9", 88.000, 294.000],
    ["M9", 128.000, 14.000], ["M9", 128.000, 54.000], ["M9", 128.000, 94.000], ["M9", 128.000, 134.000],
    ["M9", 128.000, 174.000], ["M9", 128.000, 214.000], ["M9", 128.000, 254.000], ["M9", 128.000, 294.000],
    ["M9", 168.000, 14.000], ["M9", 168.000, 54.000], ["M9", 168.000, 94.000], ["M9", 168.000, 134.000],
    ["M9", 168.000, 174.000], ["M9", 168.000, 214.000], ["M9", 168.000, 254.000], ["M9", 168.000, 294.000],
    ["M9", 208.000, 14.000], ["M9", 208.000, 54.000], ["M9", 208.000, 94.000], ["M9", 208.000, 134.000],
    ["M9", 208.000, 174.000], ["M9", 208.000, 214.000], ["M9", 208.000, 254.000], ["M9", 208.000, 294.000],
    ["M9", 248.000, 14.000], ["M9", 248.000, 54.000], ["M9", 248.000, 94.000], ["M9", 248.000, 134.000],
    ["M9", 248.000, 174.000], ["M9", 248.000, 214.000], ["M9", 248.000, 254.000], ["M9", 248.000, 294.000],
    ["M9", 288.000, 14.000], ["M9", 288.000, 54.000], ["M9", 288.000, 94.000], ["M9", 288.000, 134.000],
    ["M9", 288.000, 174.000], ["M9", 288.000, 214.000], ["M9", 288.000, 254.000], ["M9", 288.000, 294.000],
    ["M9", 328.000, 14.000], ["M9", 328.000, 54.000], ["M9", 328.000, 94.000], ["M9", 328.000, 134.000],
    ["M9", 328.000, 174.000], ["M9", 328.000, 214.000], ["M9", 328.000, 254.000], ["M9", 328.000, 294.000],
    ["M9", 368.000, 14.000], ["M9", 368.000, 54.000], ["M9", 368.000, 94.000], ["M9", 368.000, 134.000],
    ["M9", 368.000, 174.000], ["M9", 368.000, 214.000], ["M9", 368.000, 254.000], ["M9", 368.000, 294.000],
    ["M9", 408.000, 14.000], ["M9", 408.000, 54.000], ["M9", 408.000, 94.000], ["M9", 408.000, 134.000],
    ["M9", 408.000, 174.000], ["M9", 408.000, 214.000], ["M9", 408.000, 254.000], ["M9", 408.000, 294.000],
    ["M9", 448.000, 14.000], ["M9", 448.000, 54.000], ["M9", 448.000, 94.000], ["M9", 448.000, 134.000],
    ["M9", 448.000, 174.000], ["M9", 448.000, 214.000], ["M9", 448.000, 254.000], ["M9", 448.000, 294.000],
    ["M9", 488.000, 14.000], ["M9", 488.000, 54.000], ["M9", 488.000, 94.000], ["M9", 488.000, 134.000],
    ["M9", 488.000, 174.000], ["M9", 488.000, 214.000], ["M9", 488.000, 254.000], ["M9", 488.000, 294.000],
    ["M9", 528.000, 14.000], ["M9", 528.000, 54.000], ["M9", 528.000, 94.000], ["M9", 528.000, 134.000],
    ["M9", 528.000, 174.000], ["M9", 528.000, 214.000], ["M9", 528.000, 254.000], ["M9", 528.000, 294.000],
    ["M9", 568.000, 14.000], ["M9", 568.000, 54.000], ["M9", 568.000, 94.000], ["M9", 568.000, 134.000],
    ["M9", 568.000, 174.000], ["M9", 568.000, 214.000], ["M9", 568.000, 254.000], ["M9", 568.000, 294.000],
    ["M9", 608.000, 14.000], ["M9", 608.000, 54.000], ["M9", 608.000, 94.000], ["M9", 608.000, 134.000],
    ["M9", 608.000, 174.000], ["M9", 608.000, 214.000], ["M9", 608.000, 254.000], ["M9", 608.000, 294.000],
    ["M9", 648.000, 14.000], ["M9", 648.000, 54.000], ["M9", 648.000, 94.000], ["M9", 648.000, 134.000],
    ["M9", 648.000, 174.000], ["M9", 648.000, 214.000], ["M9", 648.000, 254.000], ["M9", 648.000, 294.000],
    ["M9", 688.000, 14.000], ["M9", 688.000, 54.000], ["M9", 688.000, 94.000], ["M9", 688.000, 134.000],
    ["M9", 688.000, 174.000], ["M9", 688.000, 214.000], ["M9", 688.000, 254.000], ["M9", 688.000, 294.000],
    ["M9", 728.000, 14.000], ["M9", 728.000, 54.000], ["M9", 728.000, 94.000], ["M9", 728.000, 134.000],
    ["M9", 728.000, 174.000], ["M9", 728.000, 214.000], ["M9", 728.000, 254.000], ["M9", 728.000, 294.000],
    ["M9", 768.000, 14.000], ["M9", 768.000, 54.000], ["M9", 768.000, 94.000], ["M9", 768.000, 134.000],
    ["M9", 768.000, 174.000], ["M9", 768.000, 214.000], ["M9", 768.000, 254.000], ["M9", 768.000, 294.000],
    ["M9", 808.000, 14.000], ["M9", 808.000, 54.000], ["M9", 808.000, 94.000], ["M9", 808.000, 134.000],
    ["M9", 808.000, 174.000], ["M9", 808.000, 214.000], ["M9", 808.000, 254.000], ["M9", 808.000, 294.000],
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
