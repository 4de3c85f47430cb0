# Coelacanth-INS sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 220000                   # ceiling: twice the planned 110,000

[limits]
ir_drop_pct = 1.6                # 2% at 1.25 times the peak workload's power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

# Clocks, the same in every mode
[[timing.clock]]
name = ["clk"]
modes = ["func", "shift", "bist"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.23]

# Generated clocks (the core tree's copy of TCK in shift mode)
[[timing.clock]]
name = ["*"]
modes = ["*"]
uncertainty_ns = [0.05, 0.23]

# Clocks and resets
[[timing.port]]
name = ["clk", "ring_clk", "tck", "rst_n", "ring_rst_n", "trst_n"]
modes = ["func", "shift", "bist"]
driver = "sg13g2_buf_8"

# Sample input, north edge
[[timing.port]]
name = ["in_*"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"

# Bin output, south edge
[[timing.port]]
name = ["out_*"]
modes = ["func", "shift", "bist"]
output_ns = [0.0, 3.5]
load_ff = 20.0

# Ring, TAP and scan pins, west end, at 50% of their clock's period
[[timing.port]]
name = ["ring_*", "tms", "tdi", "tdo", "scan_*"]
modes = ["func", "shift", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: one bin out per cycle with a sample in every cycle
[[goal]]
figure = "bench_bin_rate_pct"
min = 100.0

# Outline, fixed at RTL freeze from 62% utilization: 5600 x 1400 um (4:1)
[[goal]]
figure = "die_area_um2"
min = 7840000.0
max = 7840000.0
