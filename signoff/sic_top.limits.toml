# Sandhill-SIC top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.8889

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_fe*"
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

# Drivers and loads of every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Estimate stream on clk_core
[[timing.port]]
name = "est_tready"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 0.400]

# Soft-bit stream on clk_core
[[timing.port]]
name = "soft_tready"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "soft_*"
modes = ["func"]
output_ns = [0.0, 0.445]

# Sample streams, each on its own clk_fe
[[timing.port]]
name = "fe*_tready"
modes = ["func"]
output_ns = [0.0, 0.815]

[[timing.port]]
name = "fe*"
modes = ["func"]
input_ns = [0.0, 0.815]

# Configuration ring on clk_ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Sustained throughput: interval of 64 / MACS core cycles per resource element
[[goal]]
figure = "re_cycles_times_macs"
value = "bench_re_cycles * bench_macs"
max = 64.0

# Outline at RTL freeze: four node outlines in a row, channels of at most 12 um, the south strip
[[goal]]
figure = "die_area_um2"
max = 123000

[power.macro_mw]
fakeram_256x64 = 2.0
