include = ["signoff/eye_tracker.limits.toml", "signoff/eye_tracker.feed.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/eye_tracker/east/1_2_yosys.v"
odb = "build/flow/results/asap7/eye_tracker/east/6_final.odb"
gds = "build/flow/results/asap7/eye_tracker/east/6_final.gds"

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
