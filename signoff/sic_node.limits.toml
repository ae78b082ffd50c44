# Sandhill-SIC node partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.8889

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 2.0346
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Outline at RTL freeze: the core sized for 53 % starting utilization
[[goal]]
figure = "die_area_um2"
max = 18000

[power.macro_mw]
fakeram_256x128 = 3.5
fakeregfile_64x64 = 1.5
