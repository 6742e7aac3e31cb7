include = "signoff/brail_ifu.limits.toml"
design = "design.json"

# The slice's views, from its own flow, and the top's layout stage
[vars]
slice = "build/ifu_slice"
stage = "final"

[files]
synth = "build/brail_ifu/synth.v"
def = "build/brail_ifu/$stage.def"
gds = "build/brail_ifu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/brail_ifu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brail_ifu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/brail_ifu_capture.sdc"]

[[allow]]
what = "unread_input"
names = ["csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "the writable registers hold at most bits 8 to 0 (CONTROL), so the upper write data is never stored"

# Port budgets beyond the specification's functional ones. Scan ports keep the shift budget's fifth of the period in
# the functional and capture modes, and in shift every port takes the scan ports' 2.0 ns against the 10 ns clock.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "issue_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "redirect_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "release_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "launch_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "ifu_slice"
lef = "$slice/ifu_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/ifu_slice_slow.lib", typical = "$slice/ifu_slice_typical.lib", fast = "$slice/ifu_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the top's flops for scan flops and stitches one chain for each clock domain"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and each meets only the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives both resets straight to the registers"

[[crossing]]
scheme = "synchroniser"
from = ["top_rst_n"]
to = ["u_csr.u_core_reset_sync.stage1"]
reason = "the core's reset state is synchronized into clk_reg for the STATUS register and the control set's resend"

# Register side to core side
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.control_req_q", "u_csr.snapshot_req_q", "u_csr.invalidate_command"]
reason = "four-phase requests of the control set, the snapshot and the invalidate"

[[crossing]]
scheme = "qualified"
from = ["u_csr.control_held"]
reason = "the control set is held while its request is synchronized, and the core captures it behind that synchronizer"

# Core side to register side
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_core.control_ack_q", "u_csr.u_core.snapshot_ack_q", "u_csr.u_core.invalidate_done_q"]
reason = "acknowledges of the four-phase handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_core.g_hold*.counts_held", "u_csr.u_core.g_hold*.busy_held", "u_csr.u_core.g_hold*.error_held"]
reason = "the snapshot is held while its acknowledge is synchronized, and the register side copies it behind that synchronizer"

# Supply bumps: VDD on a 50 um grid from (25, 25), VSS offset by 25 um in both axes, each fed at four points on the
# M9 strap under its 16 um pad. The points are written by flow/brail_ifu/bumps.tcl from the floorplan.
[power]
sources.VDD = [
  ["M9", 25.0, 19.0],
  ["M9", 25.0, 23.0],
  ["M9", 25.0, 27.0],
  ["M9", 25.0, 31.0],
  ["M9", 25.0, 69.0],
  ["M9", 25.0, 73.0],
  ["M9", 25.0, 77.0],
  ["M9", 25.0, 81.0],
  ["M9", 25.0, 119.0],
  ["M9", 25.0, 123.0],
  ["M9", 25.0, 127.0],
  ["M9", 25.0, 131.0],
  ["M9", 25.0, 169.0],
  ["M9", 25.0, 173.0],
  ["M9", 25.0, 177.0],
  ["M9", 25.0, 181.0],
  ["M9", 25.0, 219.0],
  ["M9", 25.0, 223.0],
  ["M9", 25.0, 227.0],
  ["M9", 25.0, 231.0],
  ["M9", 75.0, 19.0],
  ["M9", 75.0, 23.0],
  ["M9", 75.0, 27.0],
  ["M9", 75.0, 31.0],
  ["M9", 75.0, 69.0],
  ["M9", 75.0, 73.0],
  ["M9", 75.0, 77.0],
  ["M9", 75.0, 81.0],
  ["M9", 75.0, 119.0],
  ["M9", 75.0, 123.0],
  ["M9", 75.0, 127.0],
  ["M9", 75.0, 131.0],
  ["M9", 75.0, 169.0],
  ["M9", 75.0, 173.0],
  ["M9", 75.0, 177.0],
  ["M9", 75.0, 181.0],
  ["M9", 75.0, 219.0],
  ["M9", 75.0, 223.0],
  ["M9", 75.0, 227.0],
  ["M9", 75.0, 231.0],
  ["M9", 125.0, 19.0],
  ["M9", 125.0, 23.0],
  ["M9", 125.0, 27.0],
  ["M9", 125.0, 31.0],
  ["M9", 125.0, 69.0],
  ["M9", 125.0, 73.0],
  ["M9", 125.0, 77.0],
  ["M9", 125.0, 81.0],
  ["M9", 125.0, 119.0],
  ["M9", 125.0, 123.0],
  ["M9", 125.0, 127.0],
  ["M9", 125.0, 131.0],
  ["M9", 125.0, 169.0],
  ["M9", 125.0, 173.0],
  ["M9", 125.0, 177.0],
  ["M9", 125.0, 181.0],
  ["M9", 125.0, 219.0],
  ["M9", 125.0, 223.0],
  ["M9", 125.0, 227.0],
  ["M9", 125.0, 231.0],
  ["M9", 175.0, 19.0],
  ["M9", 175.0, 23.0],
  ["M9", 175.0, 27.0],
  ["M9", 175.0, 31.0],
  ["M9", 175.0, 69.0],
  ["M9", 175.0, 73.0],
  ["M9", 175.0, 77.0],
  ["M9", 175.0, 81.0],
  ["M9", 175.0, 119.0],
  ["M9", 175.0, 123.0],
  ["M9", 175.0, 127.0],
  ["M9", 175.0, 131.0],
  ["M9", 175.0, 169.0],
  ["M9", 175.0, 173.0],
  ["M9", 175.0, 177.0],
  ["M9", 175.0, 181.0],
  ["M9", 175.0, 219.0],
  ["M9", 175.0, 223.0],
  ["M9", 175.0, 227.0],
  ["M9", 175.0, 231.0],
  ["M9", 225.0, 19.0],
  ["M9", 225.0, 23.0],
  ["M9", 225.0, 27.0],
  ["M9", 225.0, 31.0],
  ["M9", 225.0, 69.0],
  ["M9", 225.0, 73.0],
  ["M9", 225.0, 77.0],
  ["M9", 225.0, 81.0],
  ["M9", 225.0, 119.0],
  ["M9", 225.0, 123.0],
  ["M9", 225.0, 127.0],
  ["M9", 225.0, 131.0],
  ["M9", 225.0, 169.0],
  ["M9", 225.0, 173.0],
  ["M9", 225.0, 177.0],
  ["M9", 225.0, 181.0],
  ["M9", 225.0, 219.0],
  ["M9", 225.0, 223.0],
  ["M9", 225.0, 227.0],
  ["M9", 225.0, 231.0],
  ["M9", 275.0, 19.0],
  ["M9", 275.0, 23.0],
  ["M9", 275.0, 27.0],
  ["M9", 275.0, 31.0],
  ["M9", 275.0, 69.0],
  ["M9", 275.0, 73.0],
  ["M9", 275.0, 77.0],
  ["M9", 275.0, 81.0],
  ["M9", 275.0, 119.0],
  ["M9", 275.0, 123.0],
  ["M9", 275.0, 127.0],
  ["M9", 275.0, 131.0],
  ["M9", 275.0, 169.0],
  ["M9", 275.0, 173.0],
  ["M9", 275.0, 177.0],
  ["M9", 275.0, 181.0],
  ["M9", 275.0, 219.0],
  ["M9", 275.0, 223.0],
  ["M9", 275.0, 227.0],
  ["M9", 275.0, 231.0],
  ["M9", 325.0, 19.0],
  ["M9", 325.0, 23.0],
  ["M9", 325.0, 27.0],
  ["M9", 325.0, 31.0],
  ["M9", 325.0, 69.0],
  ["M9", 325.0, 73.0],
  ["M9", 325.0, 77.0],
  ["M9", 325.0, 81.0],
  ["M9", 325.0, 119.0],
  ["M9", 325.0, 123.0],
  ["M9", 325.0, 127.0],
  ["M9", 325.0, 131.0],
  ["M9", 325.0, 169.0],
  ["M9", 325.0, 173.0],
  ["M9", 325.0, 177.0],
  ["M9", 325.0, 181.0],
  ["M9", 325.0, 219.0],
  ["M9", 325.0, 223.0],
  ["M9", 325.0, 227.0],
  ["M9", 325.0, 231.0],
  ["M9", 375.0, 19.0],
  ["M9", 375.0, 23.0],
  ["M9", 375.0, 27.0],
  ["M9", 375.0, 31.0],
  ["M9", 375.0, 69.0],
  ["M9", 375.0, 73.0],
  ["M9", 375.0, 77.0],
  ["M9", 375.0, 81.0],
  ["M9", 375.0, 119.0],
  ["M9", 375.0, 123.0],
  ["M9", 375.0, 127.0],
  ["M9", 375.0, 131.0],
  ["M9", 425.0, 19.0],
  ["M9", 425.0, 23.0],
  ["M9", 425.0, 27.0],
  ["M9", 425.0, 31.0],
  ["M9", 425.0, 69.0],
  ["M9", 425.0, 73.0],
  ["M9", 425.0, 77.0],
  ["M9", 425.0, 81.0],
  ["M9", 425.0, 119.0],
  ["M9", 425.0, 123.0],
  ["M9", 425.0, 127.0],
  ["M9", 425.0, 131.0],
  ["M9", 475.0, 19.0],
  ["M9", 475.0, 23.0],
  ["M9", 475.0, 27.0],
  ["M9", 475.0, 31.0],
  ["M9", 475.0, 69.0],
  ["M9", 475.0, 73.0],
  ["M9", 475.0, 77.0],
  ["M9", 475.0, 81.0],
  ["M9", 475.0, 119.0],
  ["M9", 475.0, 123.0],
  ["M9", 475.0, 127.0],
  ["M9", 475.0, 131.0],
  ["M9", 525.0, 19.0],
  ["M9", 525.0, 23.0],
  ["M9", 525.0, 27.0],
  ["M9", 525.0, 31.0],
  ["M9", 525.0, 69.0],
  ["M9", 525.0, 73.0],
  ["M9", 525.0, 77.0],
  ["M9", 525.0, 81.0],
  ["M9", 525.0, 119.0],
  ["M9", 525.0, 123.0],
  ["M9", 525.0, 127.0],
  ["M9", 525.0, 131.0],
]
sources.VSS = [
  ["M9", 50.0, 44.0],
  ["M9", 50.0, 48.0],
  ["M9", 50.0, 52.0],
  ["M9", 50.0, 56.0],
  ["M9", 50.0, 94.0],
  ["M9", 50.0, 98.0],
  ["M9", 50.0, 102.0],
  ["M9", 50.0, 106.0],
  ["M9", 50.0, 144.0],
  ["M9", 50.0, 148.0],
  ["M9", 50.0, 152.0],
  ["M9", 50.0, 156.0],
  ["M9", 50.0, 194.0],
  ["M9", 50.0, 198.0],
  ["M9", 50.0, 202.0],
  ["M9", 50.0, 206.0],
  ["M9", 100.0, 44.0],
  ["M9", 100.0, 48.0],
  ["M9", 100.0, 52.0],
  ["M9", 100.0, 56.0],
  ["M9", 100.0, 94.0],
  ["M9", 100.0, 98.0],
  ["M9", 100.0, 102.0],
  ["M9", 100.0, 106.0],
  ["M9", 100.0, 144.0],
  ["M9", 100.0, 148.0],
  ["M9", 100.0, 152.0],
  ["M9", 100.0, 156.0],
  ["M9", 100.0, 194.0],
  ["M9", 100.0, 198.0],
  ["M9", 100.0, 202.0],
  ["M9", 100.0, 206.0],
  ["M9", 150.0, 44.0],
  ["M9", 150.0, 48.0],
  ["M9", 150.0, 52.0],
  ["M9", 150.0, 56.0],
  ["M9", 150.0, 94.0],
  ["M9", 150.0, 98.0],
  ["M9", 150.0, 102.0],
  ["M9", 150.0, 106.0],
  ["M9", 150.0, 144.0],
  ["M9", 150.0, 148.0],
  ["M9", 150.0, 152.0],
  ["M9", 150.0, 156.0],
  ["M9", 150.0, 194.0],
  ["M9", 150.0, 198.0],
  ["M9", 150.0, 202.0],
  ["M9", 150.0, 206.0],
  ["M9", 200.0, 44.0],
  ["M9", 200.0, 48.0],
  ["M9", 200.0, 52.0],
  ["M9", 200.0, 56.0],
  ["M9", 200.0, 94.0],
  ["M9", 200.0, 98.0],
  ["M9", 200.0, 102.0],
  ["M9", 200.0, 106.0],
  ["M9", 200.0, 144.0],
  ["M9", 200.0, 148.0],
  ["M9", 200.0, 152.0],
  ["M9", 200.0, 156.0],
  ["M9", 200.0, 194.0],
  ["M9", 200.0, 198.0],
  ["M9", 200.0, 202.0],
  ["M9", 200.0, 206.0],
  ["M9", 250.0, 44.0],
  ["M9", 250.0, 48.0],
  ["M9", 250.0, 52.0],
  ["M9", 250.0, 56.0],
  ["M9", 250.0, 94.0],
  ["M9", 250.0, 98.0],
  ["M9", 250.0, 102.0],
  ["M9", 250.0, 106.0],
  ["M9", 250.0, 144.0],
  ["M9", 250.0, 148.0],
  ["M9", 250.0, 152.0],
  ["M9", 250.0, 156.0],
  ["M9", 250.0, 194.0],
  ["M9", 250.0, 198.0],
  ["M9", 250.0, 202.0],
  ["M9", 250.0, 206.0],
  ["M9", 300.0, 44.0],
  ["M9", 300.0, 48.0],
  ["M9", 300.0, 52.0],
  ["M9", 300.0, 56.0],
  ["M9", 300.0, 94.0],
  ["M9", 300.0, 98.0],
  ["M9", 300.0, 102.0],
  ["M9", 300.0, 106.0],
  ["M9", 300.0, 144.0],
  ["M9", 300.0, 148.0],
  ["M9", 300.0, 152.0],
  ["M9", 300.0, 156.0],
  ["M9", 300.0, 194.0],
  ["M9", 300.0, 198.0],
  ["M9", 300.0, 202.0],
  ["M9", 300.0, 206.0],
  ["M9", 350.0, 44.0],
  ["M9", 350.0, 48.0],
  ["M9", 350.0, 52.0],
  ["M9", 350.0, 56.0],
  ["M9", 350.0, 94.0],
  ["M9", 350.0, 98.0],
  ["M9", 350.0, 102.0],
  ["M9", 350.0, 106.0],
  ["M9", 400.0, 44.0],
  ["M9", 400.0, 48.0],
  ["M9", 400.0, 52.0],
  ["M9", 400.0, 56.0],
  ["M9", 400.0, 94.0],
  ["M9", 400.0, 98.0],
  ["M9", 400.0, 102.0],
  ["M9", 400.0, 106.0],
  ["M9", 450.0, 44.0],
  ["M9", 450.0, 48.0],
  ["M9", 450.0, 52.0],
  ["M9", 450.0, 56.0],
  ["M9", 450.0, 94.0],
  ["M9", 450.0, 98.0],
  ["M9", 450.0, 102.0],
  ["M9", 450.0, 106.0],
  ["M9", 500.0, 44.0],
  ["M9", 500.0, 48.0],
  ["M9", 500.0, 52.0],
  ["M9", 500.0, 56.0],
  ["M9", 500.0, 94.0],
  ["M9", 500.0, 98.0],
  ["M9", 500.0, 102.0],
  ["M9", 500.0, 106.0],
  ["M9", 550.0, 44.0],
  ["M9", 550.0, 48.0],
  ["M9", 550.0, 52.0],
  ["M9", 550.0, 56.0],
  ["M9", 550.0, 94.0],
  ["M9", 550.0, 98.0],
  ["M9", 550.0, 102.0],
  ["M9", 550.0, 106.0],
]
