# Fortepiano-LBS chip at LAGS = 16: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 108400                 # twice the estimated 54,200 at LAGS = 16

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["las_clk"]
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["vid_clk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz
[[timing.clock]]
name = ["las_clk"]
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Video input, DDR, against each edge of vid_clk at the pins
[[timing.port]]
name = ["vid_data*", "vid_de", "vid_hsync", "vid_vsync"]
modes = ["func"]
input_ns = [1.0, 6.0]
both_edges = true
against = "pin"

# Laser output, against the forwarded clock las_clk
[[timing.port]]
name = ["las_data*", "las_valid"]
modes = ["func"]
output_ns = [-1.5, 7.5]
against = "pin"

# Register ring
[[timing.port]]
name = ["ring_in", "ring_load"]
modes = ["func"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = ["ring_out"]
modes = ["func"]
output_ns = [0.0, 45.0]
against = "pin"

# Board loads, in every mode
[[timing.port]]
name = ["las_*"]
load_ff = 8000

[[timing.port]]
name = ["ring_out"]
load_ff = 10000

# Throughput and latency from the workload run of the bench
[[goal]]
figure = "bench_sample_rate_msps"
min = 60.0

# Position strobe to the pad flop's launch edge. The output pad adds up to
# 0.55 cycle at the slow corner, so 11 here keeps the pin within 12.
[[goal]]
figure = "bench_latency_cycles"
max = 11
