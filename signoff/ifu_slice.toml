include = "signoff/ifu_slice.limits.toml"
design = "designs/ifu_slice.json"

[files]
synth = "build/ifu_slice/synth.v"
def = "build/ifu_slice/final.def"
gds = "build/ifu_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ifu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifu_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ifu_slice_capture.sdc"]

# Slice share of the top's port budgets, at least the top's own plus its wires to the slice edge
[[timing.port]]
name = "issue_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "redirect_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "release_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "miss_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "fill_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "launch_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "rst_n"
modes = ["func", "capture"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "prefetch_enable"
modes = ["func", "capture"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "invalidate_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "warp_free*"
modes = ["func", "capture"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "resident*"
modes = ["func", "capture"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "busy"
modes = ["func", "capture"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "error_kind"
modes = ["func", "capture"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "count_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# Every port has 2.0 ns each way against the tester's 10 ns clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice takes a synchronous reset from the top and has no reset synchronizer for test_mode to bypass"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the four chains by placement"
