kind = "block"
kit = "asap7"
cells = 190000                     # ceiling: twice the planned 95,000 cells (first synthesis, FFE_TAPS = 3)

[timing]
max_delay_ns = 1.0                 # Gray pointers and every other crossing or asynchronous input

# CLOCKS, FUNCTIONAL
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# CLOCKS, SCAN SHIFT AT 100 MHZ
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# WEST EDGE LANES
[[timing.port]]
name = ["lane*_data*", "lane*_ctrl*", "lane*_valid"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

# NORTH EDGE PLAN AND REPORT STREAMS
[[timing.port]]
name = ["plan_*", "rpt_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# EAST EDGE SOFT-BIT STREAM
[[timing.port]]
name = ["soft_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# SCAN
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# EVERY PORT
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"

[limits]
ir_drop_pct = 2.0

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 2.0, fakeram7_128x64 = 1.5, fakeregfile_32x46 = 0.5 }

[[goal]]
figure = "bench_burst_cycles"
max = 2048

# OUTLINE FIXED AT RTL FREEZE
# 53% utilization at 1.40:1 from the routed areas of the first full pass:
# core 292.7 x 209.0 um, die 294.8 x 211.2 um
[[goal]]
figure = "die_area_um2"
max = 62300
