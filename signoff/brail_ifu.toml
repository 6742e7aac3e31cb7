include = "signoff/brail_ifu.limits.toml"
design = "design.json"

# The top is timed, extracted and simulated flat with eight slices (about 206,000 instances), and the registers run
# now counts past 65,535 misses of one slice, so every tool gets three times its time-out.
patience = 3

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

# Port budgets beyond the specification's functional ones. Outside shift the scan ports carry each chain's last flop,
# which the tester samples only in shift, so they keep a twentieth of the period; in shift every port takes the scan
# ports' 2.0 ns against the 10 ns clock.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_pct = [0, 5]
output_pct = [0, 5]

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

# Supply bumps: VDD on a 50 um grid from (25, 25), VSS offset by 25 um in both axes, each fed at eight points on the
# M9 strap under its 16 um pad. The points are written by flow/brail_ifu/bumps.tcl from the floorplan.
[power]
sources.VDD = [
  ["M9", 25.0, 18.0],
  ["M9", 25.0, 20.0],
  ["M9", 25.0, 22.0],
  ["M9", 25.0, 24.0],
  ["M9", 25.0, 26.0],
  ["M9", 25.0, 28.0],
  ["M9", 25.0, 30.0],
  ["M9", 25.0, 32.0],
  ["M9", 25.0, 68.0],
  ["M9", 25.0, 70.0],
  ["M9", 25.0, 72.0],
  ["M9", 25.0, 74.0],
  ["M9", 25.0, 76.0],
  ["M9", 25.0, 78.0],
  ["M9", 25.0, 80.0],
  ["M9", 25.0, 82.0],
  ["M9", 25.0, 118.0],
  ["M9", 25.0, 120.0],
  ["M9", 25.0, 122.0],
  ["M9", 25.0, 124.0],
  ["M9", 25.0, 126.0],
  ["M9", 25.0, 128.0],
  ["M9", 25.0, 130.0],
  ["M9", 25.0, 132.0],
  ["M9", 25.0, 168.0],
  ["M9", 25.0, 170.0],
  ["M9", 25.0, 172.0],
  ["M9", 25.0, 174.0],
  ["M9", 25.0, 176.0],
  ["M9", 25.0, 178.0],
  ["M9", 25.0, 180.0],
  ["M9", 25.0, 182.0],
  ["M9", 75.0, 18.0],
  ["M9", 75.0, 20.0],
  ["M9", 75.0, 22.0],
  ["M9", 75.0, 24.0],
  ["M9", 75.0, 26.0],
  ["M9", 75.0, 28.0],
  ["M9", 75.0, 30.0],
  ["M9", 75.0, 32.0],
  ["M9", 75.0, 68.0],
  ["M9", 75.0, 70.0],
  ["M9", 75.0, 72.0],
  ["M9", 75.0, 74.0],
  ["M9", 75.0, 76.0],
  ["M9", 75.0, 78.0],
  ["M9", 75.0, 80.0],
  ["M9", 75.0, 82.0],
  ["M9", 75.0, 118.0],
  ["M9", 75.0, 120.0],
  ["M9", 75.0, 122.0],
  ["M9", 75.0, 124.0],
  ["M9", 75.0, 126.0],
  ["M9", 75.0, 128.0],
  ["M9", 75.0, 130.0],
  ["M9", 75.0, 132.0],
  ["M9", 75.0, 168.0],
  ["M9", 75.0, 170.0],
  ["M9", 75.0, 172.0],
  ["M9", 75.0, 174.0],
  ["M9", 75.0, 176.0],
  ["M9", 75.0, 178.0],
  ["M9", 75.0, 180.0],
  ["M9", 75.0, 182.0],
  ["M9", 125.0, 18.0],
  ["M9", 125.0, 20.0],
  ["M9", 125.0, 22.0],
  ["M9", 125.0, 24.0],
  ["M9", 125.0, 26.0],
  ["M9", 125.0, 28.0],
  ["M9", 125.0, 30.0],
  ["M9", 125.0, 32.0],
  ["M9", 125.0, 68.0],
  ["M9", 125.0, 70.0],
  ["M9", 125.0, 72.0],
  ["M9", 125.0, 74.0],
  ["M9", 125.0, 76.0],
  ["M9", 125.0, 78.0],
  ["M9", 125.0, 80.0],
  ["M9", 125.0, 82.0],
  ["M9", 125.0, 118.0],
  ["M9", 125.0, 120.0],
  ["M9", 125.0, 122.0],
  ["M9", 125.0, 124.0],
  ["M9", 125.0, 126.0],
  ["M9", 125.0, 128.0],
  ["M9", 125.0, 130.0],
  ["M9", 125.0, 132.0],
  ["M9", 125.0, 168.0],
  ["M9", 125.0, 170.0],
  ["M9", 125.0, 172.0],
  ["M9", 125.0, 174.0],
  ["M9", 125.0, 176.0],
  ["M9", 125.0, 178.0],
  ["M9", 125.0, 180.0],
  ["M9", 125.0, 182.0],
  ["M9", 175.0, 18.0],
  ["M9", 175.0, 20.0],
  ["M9", 175.0, 22.0],
  ["M9", 175.0, 24.0],
  ["M9", 175.0, 26.0],
  ["M9", 175.0, 28.0],
  ["M9", 175.0, 30.0],
  ["M9", 175.0, 32.0],
  ["M9", 175.0, 68.0],
  ["M9", 175.0, 70.0],
  ["M9", 175.0, 72.0],
  ["M9", 175.0, 74.0],
  ["M9", 175.0, 76.0],
  ["M9", 175.0, 78.0],
  ["M9", 175.0, 80.0],
  ["M9", 175.0, 82.0],
  ["M9", 175.0, 118.0],
  ["M9", 175.0, 120.0],
  ["M9", 175.0, 122.0],
  ["M9", 175.0, 124.0],
  ["M9", 175.0, 126.0],
  ["M9", 175.0, 128.0],
  ["M9", 175.0, 130.0],
  ["M9", 175.0, 132.0],
  ["M9", 175.0, 168.0],
  ["M9", 175.0, 170.0],
  ["M9", 175.0, 172.0],
  ["M9", 175.0, 174.0],
  ["M9", 175.0, 176.0],
  ["M9", 175.0, 178.0],
  ["M9", 175.0, 180.0],
  ["M9", 175.0, 182.0],
  ["M9", 225.0, 18.0],
  ["M9", 225.0, 20.0],
  ["M9", 225.0, 22.0],
  ["M9", 225.0, 24.0],
  ["M9", 225.0, 26.0],
  ["M9", 225.0, 28.0],
  ["M9", 225.0, 30.0],
  ["M9", 225.0, 32.0],
  ["M9", 225.0, 68.0],
  ["M9", 225.0, 70.0],
  ["M9", 225.0, 72.0],
  ["M9", 225.0, 74.0],
  ["M9", 225.0, 76.0],
  ["M9", 225.0, 78.0],
  ["M9", 225.0, 80.0],
  ["M9", 225.0, 82.0],
  ["M9", 225.0, 118.0],
  ["M9", 225.0, 120.0],
  ["M9", 225.0, 122.0],
  ["M9", 225.0, 124.0],
  ["M9", 225.0, 126.0],
  ["M9", 225.0, 128.0],
  ["M9", 225.0, 130.0],
  ["M9", 225.0, 132.0],
  ["M9", 225.0, 168.0],
  ["M9", 225.0, 170.0],
  ["M9", 225.0, 172.0],
  ["M9", 225.0, 174.0],
  ["M9", 225.0, 176.0],
  ["M9", 225.0, 178.0],
  ["M9", 225.0, 180.0],
  ["M9", 225.0, 182.0],
  ["M9", 275.0, 18.0],
  ["M9", 275.0, 20.0],
  ["M9", 275.0, 22.0],
  ["M9", 275.0, 24.0],
  ["M9", 275.0, 26.0],
  ["M9", 275.0, 28.0],
  ["M9", 275.0, 30.0],
  ["M9", 275.0, 32.0],
  ["M9", 275.0, 68.0],
  ["M9", 275.0, 70.0],
  ["M9", 275.0, 72.0],
  ["M9", 275.0, 74.0],
  ["M9", 275.0, 76.0],
  ["M9", 275.0, 78.0],
  ["M9", 275.0, 80.0],
  ["M9", 275.0, 82.0],
  ["M9", 275.0, 118.0],
  ["M9", 275.0, 120.0],
  ["M9", 275.0, 122.0],
  ["M9", 275.0, 124.0],
  ["M9", 275.0, 126.0],
  ["M9", 275.0, 128.0],
  ["M9", 275.0, 130.0],
  ["M9", 275.0, 132.0],
  ["M9", 275.0, 168.0],
  ["M9", 275.0, 170.0],
  ["M9", 275.0, 172.0],
  ["M9", 275.0, 174.0],
  ["M9", 275.0, 176.0],
  ["M9", 275.0, 178.0],
  ["M9", 275.0, 180.0],
  ["M9", 275.0, 182.0],
  ["M9", 325.0, 18.0],
  ["M9", 325.0, 20.0],
  ["M9", 325.0, 22.0],
  ["M9", 325.0, 24.0],
  ["M9", 325.0, 26.0],
  ["M9", 325.0, 28.0],
  ["M9", 325.0, 30.0],
  ["M9", 325.0, 32.0],
  ["M9", 325.0, 68.0],
  ["M9", 325.0, 70.0],
  ["M9", 325.0, 72.0],
  ["M9", 325.0, 74.0],
  ["M9", 325.0, 76.0],
  ["M9", 325.0, 78.0],
  ["M9", 325.0, 80.0],
  ["M9", 325.0, 82.0],
  ["M9", 375.0, 18.0],
  ["M9", 375.0, 20.0],
  ["M9", 375.0, 22.0],
  ["M9", 375.0, 24.0],
  ["M9", 375.0, 26.0],
  ["M9", 375.0, 28.0],
  ["M9", 375.0, 30.0],
  ["M9", 375.0, 32.0],
  ["M9", 375.0, 68.0],
  ["M9", 375.0, 70.0],
  ["M9", 375.0, 72.0],
  ["M9", 375.0, 74.0],
  ["M9", 375.0, 76.0],
  ["M9", 375.0, 78.0],
  ["M9", 375.0, 80.0],
  ["M9", 375.0, 82.0],
  ["M9", 425.0, 18.0],
  ["M9", 425.0, 20.0],
  ["M9", 425.0, 22.0],
  ["M9", 425.0, 24.0],
  ["M9", 425.0, 26.0],
  ["M9", 425.0, 28.0],
  ["M9", 425.0, 30.0],
  ["M9", 425.0, 32.0],
  ["M9", 425.0, 68.0],
  ["M9", 425.0, 70.0],
  ["M9", 425.0, 72.0],
  ["M9", 425.0, 74.0],
  ["M9", 425.0, 76.0],
  ["M9", 425.0, 78.0],
  ["M9", 425.0, 80.0],
  ["M9", 425.0, 82.0],
  ["M9", 475.0, 18.0],
  ["M9", 475.0, 20.0],
  ["M9", 475.0, 22.0],
  ["M9", 475.0, 24.0],
  ["M9", 475.0, 26.0],
  ["M9", 475.0, 28.0],
  ["M9", 475.0, 30.0],
  ["M9", 475.0, 32.0],
  ["M9", 475.0, 68.0],
  ["M9", 475.0, 70.0],
  ["M9", 475.0, 72.0],
  ["M9", 475.0, 74.0],
  ["M9", 475.0, 76.0],
  ["M9", 475.0, 78.0],
  ["M9", 475.0, 80.0],
  ["M9", 475.0, 82.0],
]
sources.VSS = [
  ["M9", 50.0, 43.0],
  ["M9", 50.0, 45.0],
  ["M9", 50.0, 47.0],
  ["M9", 50.0, 49.0],
  ["M9", 50.0, 51.0],
  ["M9", 50.0, 53.0],
  ["M9", 50.0, 55.0],
  ["M9", 50.0, 57.0],
  ["M9", 50.0, 93.0],
  ["M9", 50.0, 95.0],
  ["M9", 50.0, 97.0],
  ["M9", 50.0, 99.0],
  ["M9", 50.0, 101.0],
  ["M9", 50.0, 103.0],
  ["M9", 50.0, 105.0],
  ["M9", 50.0, 107.0],
  ["M9", 50.0, 143.0],
  ["M9", 50.0, 145.0],
  ["M9", 50.0, 147.0],
  ["M9", 50.0, 149.0],
  ["M9", 50.0, 151.0],
  ["M9", 50.0, 153.0],
  ["M9", 50.0, 155.0],
  ["M9", 50.0, 157.0],
  ["M9", 50.0, 193.0],
  ["M9", 50.0, 195.0],
  ["M9", 50.0, 197.0],
  ["M9", 50.0, 199.0],
  ["M9", 50.0, 201.0],
  ["M9", 50.0, 203.0],
  ["M9", 50.0, 205.0],
  ["M9", 50.0, 207.0],
  ["M9", 100.0, 43.0],
  ["M9", 100.0, 45.0],
  ["M9", 100.0, 47.0],
  ["M9", 100.0, 49.0],
  ["M9", 100.0, 51.0],
  ["M9", 100.0, 53.0],
  ["M9", 100.0, 55.0],
  ["M9", 100.0, 57.0],
  ["M9", 100.0, 93.0],
  ["M9", 100.0, 95.0],
  ["M9", 100.0, 97.0],
  ["M9", 100.0, 99.0],
  ["M9", 100.0, 101.0],
  ["M9", 100.0, 103.0],
  ["M9", 100.0, 105.0],
  ["M9", 100.0, 107.0],
  ["M9", 100.0, 143.0],
  ["M9", 100.0, 145.0],
  ["M9", 100.0, 147.0],
  ["M9", 100.0, 149.0],
  ["M9", 100.0, 151.0],
  ["M9", 100.0, 153.0],
  ["M9", 100.0, 155.0],
  ["M9", 100.0, 157.0],
  ["M9", 100.0, 193.0],
  ["M9", 100.0, 195.0],
  ["M9", 100.0, 197.0],
  ["M9", 100.0, 199.0],
  ["M9", 100.0, 201.0],
  ["M9", 100.0, 203.0],
  ["M9", 100.0, 205.0],
  ["M9", 100.0, 207.0],
  ["M9", 150.0, 43.0],
  ["M9", 150.0, 45.0],
  ["M9", 150.0, 47.0],
  ["M9", 150.0, 49.0],
  ["M9", 150.0, 51.0],
  ["M9", 150.0, 53.0],
  ["M9", 150.0, 55.0],
  ["M9", 150.0, 57.0],
  ["M9", 150.0, 93.0],
  ["M9", 150.0, 95.0],
  ["M9", 150.0, 97.0],
  ["M9", 150.0, 99.0],
  ["M9", 150.0, 101.0],
  ["M9", 150.0, 103.0],
  ["M9", 150.0, 105.0],
  ["M9", 150.0, 107.0],
  ["M9", 150.0, 143.0],
  ["M9", 150.0, 145.0],
  ["M9", 150.0, 147.0],
  ["M9", 150.0, 149.0],
  ["M9", 150.0, 151.0],
  ["M9", 150.0, 153.0],
  ["M9", 150.0, 155.0],
  ["M9", 150.0, 157.0],
  ["M9", 150.0, 193.0],
  ["M9", 150.0, 195.0],
  ["M9", 150.0, 197.0],
  ["M9", 150.0, 199.0],
  ["M9", 150.0, 201.0],
  ["M9", 150.0, 203.0],
  ["M9", 150.0, 205.0],
  ["M9", 150.0, 207.0],
  ["M9", 200.0, 43.0],
  ["M9", 200.0, 45.0],
  ["M9", 200.0, 47.0],
  ["M9", 200.0, 49.0],
  ["M9", 200.0, 51.0],
  ["M9", 200.0, 53.0],
  ["M9", 200.0, 55.0],
  ["M9", 200.0, 57.0],
  ["M9", 200.0, 93.0],
  ["M9", 200.0, 95.0],
  ["M9", 200.0, 97.0],
  ["M9", 200.0, 99.0],
  ["M9", 200.0, 101.0],
  ["M9", 200.0, 103.0],
  ["M9", 200.0, 105.0],
  ["M9", 200.0, 107.0],
  ["M9", 200.0, 143.0],
  ["M9", 200.0, 145.0],
  ["M9", 200.0, 147.0],
  ["M9", 200.0, 149.0],
  ["M9", 200.0, 151.0],
  ["M9", 200.0, 153.0],
  ["M9", 200.0, 155.0],
  ["M9", 200.0, 157.0],
  ["M9", 200.0, 193.0],
  ["M9", 200.0, 195.0],
  ["M9", 200.0, 197.0],
  ["M9", 200.0, 199.0],
  ["M9", 200.0, 201.0],
  ["M9", 200.0, 203.0],
  ["M9", 200.0, 205.0],
  ["M9", 200.0, 207.0],
  ["M9", 250.0, 43.0],
  ["M9", 250.0, 45.0],
  ["M9", 250.0, 47.0],
  ["M9", 250.0, 49.0],
  ["M9", 250.0, 51.0],
  ["M9", 250.0, 53.0],
  ["M9", 250.0, 55.0],
  ["M9", 250.0, 57.0],
  ["M9", 250.0, 93.0],
  ["M9", 250.0, 95.0],
  ["M9", 250.0, 97.0],
  ["M9", 250.0, 99.0],
  ["M9", 250.0, 101.0],
  ["M9", 250.0, 103.0],
  ["M9", 250.0, 105.0],
  ["M9", 250.0, 107.0],
  ["M9", 250.0, 143.0],
  ["M9", 250.0, 145.0],
  ["M9", 250.0, 147.0],
  ["M9", 250.0, 149.0],
  ["M9", 250.0, 151.0],
  ["M9", 250.0, 153.0],
  ["M9", 250.0, 155.0],
  ["M9", 250.0, 157.0],
  ["M9", 250.0, 193.0],
  ["M9", 250.0, 195.0],
  ["M9", 250.0, 197.0],
  ["M9", 250.0, 199.0],
  ["M9", 250.0, 201.0],
  ["M9", 250.0, 203.0],
  ["M9", 250.0, 205.0],
  ["M9", 250.0, 207.0],
  ["M9", 300.0, 43.0],
  ["M9", 300.0, 45.0],
  ["M9", 300.0, 47.0],
  ["M9", 300.0, 49.0],
  ["M9", 300.0, 51.0],
  ["M9", 300.0, 53.0],
  ["M9", 300.0, 55.0],
  ["M9", 300.0, 57.0],
  ["M9", 300.0, 93.0],
  ["M9", 300.0, 95.0],
  ["M9", 300.0, 97.0],
  ["M9", 300.0, 99.0],
  ["M9", 300.0, 101.0],
  ["M9", 300.0, 103.0],
  ["M9", 300.0, 105.0],
  ["M9", 300.0, 107.0],
  ["M9", 300.0, 143.0],
  ["M9", 300.0, 145.0],
  ["M9", 300.0, 147.0],
  ["M9", 300.0, 149.0],
  ["M9", 300.0, 151.0],
  ["M9", 300.0, 153.0],
  ["M9", 300.0, 155.0],
  ["M9", 300.0, 157.0],
  ["M9", 300.0, 193.0],
  ["M9", 300.0, 195.0],
  ["M9", 300.0, 197.0],
  ["M9", 300.0, 199.0],
  ["M9", 300.0, 201.0],
  ["M9", 300.0, 203.0],
  ["M9", 300.0, 205.0],
  ["M9", 300.0, 207.0],
  ["M9", 350.0, 43.0],
  ["M9", 350.0, 45.0],
  ["M9", 350.0, 47.0],
  ["M9", 350.0, 49.0],
  ["M9", 350.0, 51.0],
  ["M9", 350.0, 53.0],
  ["M9", 350.0, 55.0],
  ["M9", 350.0, 57.0],
  ["M9", 350.0, 93.0],
  ["M9", 350.0, 95.0],
  ["M9", 350.0, 97.0],
  ["M9", 350.0, 99.0],
  ["M9", 350.0, 101.0],
  ["M9", 350.0, 103.0],
  ["M9", 350.0, 105.0],
  ["M9", 350.0, 107.0],
  ["M9", 400.0, 43.0],
  ["M9", 400.0, 45.0],
  ["M9", 400.0, 47.0],
  ["M9", 400.0, 49.0],
  ["M9", 400.0, 51.0],
  ["M9", 400.0, 53.0],
  ["M9", 400.0, 55.0],
  ["M9", 400.0, 57.0],
  ["M9", 400.0, 93.0],
  ["M9", 400.0, 95.0],
  ["M9", 400.0, 97.0],
  ["M9", 400.0, 99.0],
  ["M9", 400.0, 101.0],
  ["M9", 400.0, 103.0],
  ["M9", 400.0, 105.0],
  ["M9", 400.0, 107.0],
  ["M9", 450.0, 43.0],
  ["M9", 450.0, 45.0],
  ["M9", 450.0, 47.0],
  ["M9", 450.0, 49.0],
  ["M9", 450.0, 51.0],
  ["M9", 450.0, 53.0],
  ["M9", 450.0, 55.0],
  ["M9", 450.0, 57.0],
  ["M9", 450.0, 93.0],
  ["M9", 450.0, 95.0],
  ["M9", 450.0, 97.0],
  ["M9", 450.0, 99.0],
  ["M9", 450.0, 101.0],
  ["M9", 450.0, 103.0],
  ["M9", 450.0, 105.0],
  ["M9", 450.0, 107.0],
  ["M9", 500.0, 43.0],
  ["M9", 500.0, 45.0],
  ["M9", 500.0, 47.0],
  ["M9", 500.0, 49.0],
  ["M9", 500.0, 51.0],
  ["M9", 500.0, 53.0],
  ["M9", 500.0, 55.0],
  ["M9", 500.0, 57.0],
  ["M9", 500.0, 93.0],
  ["M9", 500.0, 95.0],
  ["M9", 500.0, 97.0],
  ["M9", 500.0, 99.0],
  ["M9", 500.0, 101.0],
  ["M9", 500.0, 103.0],
  ["M9", 500.0, 105.0],
  ["M9", 500.0, 107.0],
]
