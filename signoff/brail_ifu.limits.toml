kind = "block"
kit = "asap7"
# ceiling: twice the planned 14,000 top instances
cells = 28000

[limits]
# top share of 2.4% at full load (3% at 1.25 times full load, drop linear in current)
ir_drop_pct = 2.0

[power]
# every target holds at SS, 0.63 V, 100 C
corner = "SS"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# engine inputs, issue_ready among them, take 500 ps
[[timing.port]]
name = "issue_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "redirect_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "release_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "fill_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "launch_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "csr_*"
modes = ["func", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# FIGURE issue_rate_pct of the full_load run
[[goal]]
figure = "bench_issue_rate_pct"
min = 98

# FIGURE successor_gap_cycles of the directed successor run
[[goal]]
figure = "bench_successor_gap_cycles"
max = 4

# outline at RTL freeze: eight slices at 52% with channels of at most 12 um (bounding box of the L)
[[goal]]
figure = "die_area_um2"
max = 116000
