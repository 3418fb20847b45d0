# Carmel-DEM top: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000

[[timing.clock]]
name = "dac_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "dac_clk"
modes = ["func", "capture", "bist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func", "capture", "bist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "tck"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "sample_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "fb_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "sel_*"
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "ahb_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "jtag_*"
modes = ["func", "bist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[limits]
ir_drop_pct = 1.9

[power]
macro_mw.fakeram7_256x32 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_sample_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_feedback_interval_cycles"
max = 32

[[goal]]
figure = "bench_latency_cycles"
max = 9

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Outline at RTL freeze: the 2 x 4 tile array with its strips and channels (274.752 x 275.940 um)
[[goal]]
figure = "die_area_um2"
max = 76000
