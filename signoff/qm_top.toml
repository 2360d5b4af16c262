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
    ["M9", 29.880, 34.000], ["M9", 29.880, 74.000], ["M9", 29.880, 114.000], ["M9", 29.880, 154.000],
    ["M9", 29.880, 194.000], ["M9", 29.880, 234.000], ["M9", 29.880, 274.000], ["M9", 29.880, 314.000],
    ["M9", 73.080, 34.000], ["M9", 73.080, 74.000], ["M9", 73.080, 114.000], ["M9", 73.080, 154.000],
    ["M9", 73.080, 194.000], ["M9", 73.080, 234.000], ["M9", 73.080, 274.000], ["M9", 73.080, 314.000],
    ["M9", 116.280, 34.000], ["M9", 116.280, 74.000], ["M9", 116.280, 114.000], ["M9", 116.280, 154.000],
    ["M9", 116.280, 194.000], ["M9", 116.280, 234.000], ["M9", 116.280, 274.000], ["M9", 116.280, 314.000],
    ["M9", 181.080, 34.000], ["M9", 181.080, 74.000], ["M9", 181.080, 114.000], ["M9", 181.080, 154.000],
    ["M9", 181.080, 194.000], ["M9", 181.080, 234.000], ["M9", 181.080, 274.000], ["M9", 181.080, 314.000],
    ["M9", 224.280, 34.000], ["M9", 224.280, 74.000], ["M9", 224.280, 114.000], ["M9", 224.280, 154.000],
    ["M9", 224.280, 194.000], ["M9", 224.280, 234.000], ["M9", 224.280, 274.000], ["M9", 224.280, 314.000],
    ["M9", 267.480, 34.000], ["M9", 267.480, 74.000], ["M9", 267.480, 114.000], ["M9", 267.480, 154.000],
    ["M9", 267.480, 194.000], ["M9", 267.480, 234.000], ["M9", 267.480, 274.000], ["M9", 267.480, 314.000],
    ["M9", 310.680, 34.000], ["M9", 310.680, 74.000], ["M9", 310.680, 114.000], ["M9", 310.680, 154.000],
    ["M9", 310.680, 194.000], ["M9", 310.680, 234.000], ["M9", 310.680, 274.000], ["M9", 310.680, 314.000],
    ["M9", 353.880, 34.000], ["M9", 353.880, 74.000], ["M9", 353.880, 114.000], ["M9", 353.880, 154.000],
    ["M9", 353.880, 194.000], ["M9", 353.880, 234.000], ["M9", 353.880, 274.000], ["M9", 353.880, 314.000],
    ["M9", 461.880, 34.000], ["M9", 461.880, 74.000], ["M9", 461.880, 114.000], ["M9", 461.880, 154.000],
    ["M9", 461.880, 194.000], ["M9", 461.880, 234.000], ["M9", 461.880, 274.000], ["M9", 461.880, 314.000],
    ["M9", 505.080, 34.000], ["M9", 505.080, 74.000], ["M9", 505.080, 114.000], ["M9", 505.080, 154.000],
    ["M9", 505.080, 194.000], ["M9", 505.080, 234.000], ["M9", 505.080, 274.000], ["M9", 505.080, 314.000],
    ["M9", 548.280, 34.000], ["M9", 548.280, 74.000], ["M9", 548.280, 114.000], ["M9", 548.280, 154.000],
    ["M9", 548.280, 194.000], ["M9", 548.280, 234.000], ["M9", 548.280, 274.000], ["M9", 548.280, 314.000],
    ["M9", 591.480, 34.000], ["M9", 591.480, 74.000], ["M9", 591.480, 114.000], ["M9", 591.480, 154.000],
    ["M9", 591.480, 194.000], ["M9", 591.480, 234.000], ["M9", 591.480, 274.000], ["M9", 591.480, 314.000],
    ["M9", 634.680, 34.000], ["M9", 634.680, 74.000], ["M9", 634.680, 114.000], ["M9", 634.680, 154.000],
    ["M9", 634.680, 194.000], ["M9", 634.680, 234.000], ["M9", 634.680, 274.000], ["M9", 634.680, 314.000],
    ["M9", 699.480, 34.000], ["M9", 699.480, 74.000], ["M9", 699.480, 114.000], ["M9", 699.480, 154.000],
    ["M9", 699.480, 194.000], ["M9", 699.480, 234.000], ["M9", 699.480, 274.000], ["M9", 699.480, 314.000],
    ["M9", 742.680, 34.000], ["M9", 742.680, 74.000], ["M9", 742.680, 114.000], ["M9", 742.680, 154.000],
    ["M9", 742.680, 194.000], ["M9", 742.680, 234.000], ["M9", 742.680, 274.000], ["M9", 742.680, 314.000],
    ["M9", 785.880, 34.000], ["M9", 785.880, 74.000], ["M9", 785.880, 114.000], ["M9", 785.880, 154.000],
    ["M9", 785.880, 194.000], ["M9", 785.880, 234.000], ["M9", 785.880, 274.000], ["M9", 785.880, 314.000],
]
sources.VSS = [
    ["M9", 48.280, 14.000], ["M9", 48.280, 54.000], ["M9", 48.280, 94.000], ["M9", 48.280, 134.000],
    ["M9", 48.280, 174.000], ["M9", 48.280, 214.000], ["M9", 48.280, 254.000], ["M9", 48.280, 294.000],
    ["M9", 91.480, 14.000], ["M9", 91.480, 54.000], ["M9", 91.480, 94.000], ["M9", 91.480, 134.000],
    ["M9", 91.480, 174.000], ["M9", 91.480, 214.000], ["M9", 91.480, 254.000], ["M9", 91.480, 294.000],
    ["M9", 134.680, 14.000], ["M9", 134.680, 54.000], ["M9", 134.680, 94.000], ["M9", 134.680, 134.000],
    ["M9", 134.680, 174.000], ["M9", 134.680, 214.000], ["M9", 134.680, 254.000], ["M9", 134.680, 294.000],
    ["M9", 199.480, 14.000], ["M9", 199.480, 54.000], ["M9", 199.480, 94.000], ["M9", 199.480, 134.000],
    ["M9", 199.480, 174.000], ["M9", 199.480, 214.000], ["M9", 199.480, 254.000], ["M9", 199.480, 294.000],
    ["M9", 242.680, 14.000], ["M9", 242.680, 54.000], ["M9", 242.680, 94.000], ["M9", 242.680, 134.000],
    ["M9", 242.680, 174.000], ["M9", 242.680, 214.000], ["M9", 242.680, 254.000], ["M9", 242.680, 294.000],
    ["M9", 285.880, 14.000], ["M9", 285.880, 54.000], ["M9", 285.880, 94.000], ["M9", 285.880, 134.000],
    ["M9", 285.880, 174.000], ["M9", 285.880, 214.000], ["M9", 285.880, 254.000], ["M9", 285.880, 294.000],
    ["M9", 329.080, 14.000], ["M9", 329.080, 54.000], ["M9", 329.080, 94.000], ["M9", 329.080, 134.000],
    ["M9", 329.080, 174.000], ["M9", 329.080, 214.000], ["M9", 329.080, 254.000], ["M9", 329.080, 294.000],
    ["M9", 372.280, 14.000], ["M9", 372.280, 54.000], ["M9", 372.280, 94.000], ["M9", 372.280, 134.000],
    ["M9", 372.280, 174.000], ["M9", 372.280, 214.000], ["M9", 372.280, 254.000], ["M9", 372.280, 294.000],
    ["M9", 415.480, 14.000], ["M9", 415.480, 54.000], ["M9", 415.480, 94.000], ["M9", 415.480, 134.000],
    ["M9", 415.480, 174.000], ["M9", 415.480, 214.000], ["M9", 415.480, 254.000], ["M9", 415.480, 294.000],
    ["M9", 480.280, 14.000], ["M9", 480.280, 54.000], ["M9", 480.280, 94.000], ["M9", 480.280, 134.000],
    ["M9", 480.280, 174.000], ["M9", 480.280, 214.000], ["M9", 480.280, 254.000], ["M9", 480.280, 294.000],
    ["M9", 523.480, 14.000], ["M9", 523.480, 54.000], ["M9", 523.480, 94.000], ["M9", 523.480, 134.000],
    ["M9", 523.480, 174.000], ["M9", 523.480, 214.000], ["M9", 523.480, 254.000], ["M9", 523.480, 294.000],
    ["M9", 566.680, 14.000], ["M9", 566.680, 54.000], ["M9", 566.680, 94.000], ["M9", 566.680, 134.000],
    ["M9", 566.680, 174.000], ["M9", 566.680, 214.000], ["M9", 566.680, 254.000], ["M9", 566.680, 294.000],
    ["M9", 609.880, 14.000], ["M9", 609.880, 54.000], ["M9", 609.880, 94.000], ["M9", 609.880, 134.000],
    ["M9", 609.880, 174.000], ["M9", 609.880, 214.000], ["M9", 609.880, 254.000], ["M9", 609.880, 294.000],
    ["M9", 653.080, 14.000], ["M9", 653.080, 54.000], ["M9", 653.080, 94.000], ["M9", 653.080, 134.000],
    ["M9", 653.080, 174.000], ["M9", 653.080, 214.000], ["M9", 653.080, 254.000], ["M9", 653.080, 294.000],
    ["M9", 696.280, 14.000], ["M9", 696.280, 54.000], ["M9", 696.280, 94.000], ["M9", 696.280, 134.000],
    ["M9", 696.280, 174.000], ["M9", 696.280, 214.000], ["M9", 696.280, 254.000], ["M9", 696.280, 294.000],
    ["M9", 761.080, 14.000], ["M9", 761.080, 54.000], ["M9", 761.080, 94.000], ["M9", 761.080, 134.000],
    ["M9", 761.080, 174.000], ["M9", 761.080, 214.000], ["M9", 761.080, 254.000], ["M9", 761.080, 294.000],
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
