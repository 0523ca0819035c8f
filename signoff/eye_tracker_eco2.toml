include = ["signoff/eye_tracker.limits.toml", "signoff/eye_tracker.feed.toml"]
design = "design.json"
patience = 4

# run from the root of the ECO's copy (make eco_tree ECO=eco2), whose design.json and RTL carry
# eco/eco2/eco2.patch; the layout is the ECO on the routed base database
[vars]
variant = "east_eco2"

[files]
synth = "build/flow/results/asap7/eye_tracker/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/eye_tracker/$variant/6_final.odb"
gds = "build/flow/results/asap7/eye_tracker/$variant/6_final.gds"

# the sticky bit adds one register in each requantization unit, on the unit's own clock gate
[frozen]
start = "build/flow/results/asap7/eye_tracker/east_base/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_cnn/g_requant*u_requant/sticky*"]
reason = "the ECO starts from the routed base database and leaves its ports, pins, outline, clock tree and the supply-only layers above M7 as they are, except for the new sticky registers, which join clock leaves of their own unit"

[[goal]]
figure = "cells_added"
max = 300

# 178,307 instances in the base revision east_base (6_final.odb of a2e9904, flow of 4c5da97) besides filler and decap cells (taps and macros counted)
[[goal]]
figure = "cells_moved_pct"
value = "100.0 * cells_moved / 178307"
max = 2.0

# the bench holds twelve runs, so this base run leaves design.json for the ECO's own run
[[extra_bench]]
top = "eye_tracker_tb"
files = ["tb/eye_tracker_tb.sv"]
plusargs = ["+test=reset_pixel +fill=8"]

[[mode]]
name = "func"
sdc = ["flow/eye_tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/eye_tracker_shift.sdc"]

# port budgets that the locked limits leave to the project
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0, 3.0]
output_ns = [0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pixel_*"
modes = ["shift"]
input_ns = [0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "gaze_*"
modes = ["shift"]
input_ns = [0, 3.8]
output_ns = [0, 3.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_enable"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties scan_out low"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# clock-domain crossings: the pixel FIFO between clk_pixel and clk_core, and the two reset synchronizers
# (doc/integration.rst: every crossing goes through the FIFO's Gray pointers or a two-flop synchronizer)
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray", "u_fifo.write_binary[4]", "u_fifo.read_binary[4]", "u_fifo.pixel_request", "u_fifo.pixel_ack", "u_fifo.core_request", "u_fifo.core_ack", "u_fifo.overflow_flag", "u_fifo.overflow_ack"]
reason = "async_fifo: Gray write and read pointers (synthesis merges each pointer's top bit with the binary count's, so write_binary[4] and read_binary[4] carry Gray bit 4), the reset handshake's request and acknowledge levels and the overflow flag's four-phase handshake, each through a two-stage sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.memory"]
to = ["u_fifo.read_word"]
reason = "async_fifo words: the core side loads read_word only from a word that the synchronized write pointer shows as written (read_empty from write_gray_sync)"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.reset", "u_core_reset_sync.stage1"]
reason = "rst_core_n is asynchronous (doc/interface.rst); reset_sync asserts at once and releases after two clk_core edges"

[[crossing]]
scheme = "reset"
from = ["rst_pixel_n"]
to = ["u_pixel_reset_sync.reset", "u_pixel_reset_sync.stage1"]
reason = "rst_pixel_n is asynchronous (doc/interface.rst); reset_sync asserts at once and releases after two clk_pixel edges"
