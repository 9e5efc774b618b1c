# Dieppe-MCDI refiner: limits from the specification
kind = "block"
kit = "asap7"

# ceiling for synthesis: twice the planned 50,000 cells, since synthesis
# settings alone move the count by half; size_ratio below makes it exact
cells = 100000

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "shift", "capture"]
period_ns = 0.9434
uncertainty_ns = [0.008, 0.030]

# register port clock, asynchronous to the core
[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift", "capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# four staggered shift clocks, divided from test_clk
[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# test_clk and the capture clocks
[[timing.clock]]
name = "*"
modes = ["func", "shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

# window loads from the frame-store DMA
[[timing.port]]
name = ["win_*"]
modes = ["func", "shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

# seeds from the MPEG-2 decoder
[[timing.port]]
name = ["seed_*"]
modes = ["func", "shift", "capture"]
input_pct = [0, 45]
output_pct = [0, 45]

# luma out
[[timing.port]]
name = ["luma_*"]
modes = ["func", "shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]

# vector link to the motion estimator: 613 ps of 943 each way
[[timing.port]]
name = ["vec_*"]
modes = ["func", "shift", "capture"]
input_pct = [0, 65]
output_pct = [0, 65]

# register port; test ports share its edge and its budget
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# static IR: 3% at 1.25 times the peak, so 2.4% at the workload's own power
[limits]
ir_drop_pct = 2.4
size_ratio = 1.0

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_128x64 = 1.5

[routing]
top_layer = "M7"

# sustained block interval at 16 match lanes (four channels)
[[goal]]
figure = "bench_block_cycles"
max = 112

# outline at 52% utilization, from the finished block's measured area of
# 21,568 um2 (cells, taps and macros): core 257.6 x 161.0 um at 1.6:1, die
# 261.9 x 165.3 um; the bounds are 53% and 52% with room for the row grid
[[goal]]
figure = "die_area_um2"
min = 42500
max = 43350
