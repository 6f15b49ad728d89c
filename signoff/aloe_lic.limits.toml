# Aloe-LIC sign-off limits

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 50,000
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM load assumed for static IR drop
[power]
macro_mw = { fakeram_256x64 = 2.0, fakeregfile_128x64 = 1.5 }

# Functional clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift clock
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Commands
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Reference window
[[timing.port]]
name = ["win_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# Neighbor samples
[[timing.port]]
name = ["nbr_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# Prediction in
[[timing.port]]
name = ["pred_in_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# Compensated prediction out
[[timing.port]]
name = ["pred_out_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Refined vector out
[[timing.port]]
name = ["mv_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# Every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

# Drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# Sustained 16x16 block rate with chroma, from the workload run
[[goal]]
figure = "bench_cycles_per_block"
max = 256

# Outline fixed at RTL freeze: die 142.56 x 213.84 um, 3:2 and taller than wide, 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 30484
max = 30486
