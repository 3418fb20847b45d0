# Carmel-DEM tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 54000

[[timing.clock]]
name = "dac_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "dac_clk"
modes = ["func", "capture"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at RTL freeze: 54% utilization in a 1:2 core (114.156 x 58.320 um)
[[goal]]
figure = "die_area_um2"
max = 6660
