kind = "block"
kit = "asap7"
# ceiling: twice the planned 24,000 slice instances
cells = 48000

[limits]
# slice share of 2.4% at full load (3% at 1.25 times full load)
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
# SRAM power when accessed every cycle
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram_32x46 = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# outline at RTL freeze: 52% starting utilization of the frozen netlist (8,972.5 um2 die)
[[goal]]
figure = "die_area_um2"
max = 9000
