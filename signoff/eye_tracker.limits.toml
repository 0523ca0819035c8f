kind = "block"
kit = "asap7"
cells = 100000

# the block's share of the 3% per rail; the chip keeps the other 1%
[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_pixel"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "pixel_*"
modes = ["func"]
input_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "pin"

[[timing.port]]
name = "gaze_*"
modes = ["func"]
input_pct = [0, 38]
output_pct = [0, 38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[power]
macro_mw.fakeram7_256x256 = 1.2
macro_mw.fakeram_256x128 = 0.8
macro_mw.fakeram_256x64 = 0.5
macro_mw.fakeram7_64x256 = 0.5

[[goal]]
figure = "bench_max_gaze_latency_cycles"
max = 350000

[[goal]]
figure = "bench_cycles_per_pixel"
max = 16

# outline fixed at RTL freeze: 46% utilization of the frozen netlist over the L-shaped core,
# a 315.36 x 388.80 um bounding box with the northeast quarter notched
[[goal]]
figure = "die_area_um2"
min = 122000
max = 122612
