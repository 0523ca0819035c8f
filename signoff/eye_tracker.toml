include = "signoff/eye_tracker.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/eye_tracker/base/1_2_yosys.v"
odb = "build/flow/results/asap7/eye_tracker/base/6_final.odb"
gds = "build/flow/results/asap7/eye_tracker/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/eye_tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/eye_tracker_shift.sdc"]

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
