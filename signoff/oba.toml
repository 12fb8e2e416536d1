include = "signoff/oba.limits.toml"
design = "design.json"

[files]
synth = "build/oba/results/asap7/oba/base/1_2_yosys.v"
odb = "build/oba/results/asap7/oba/base/6_final.odb"
gds = "build/oba/results/asap7/oba/base/6_final.gds"

# our own models: the kit ships none for fakeram7_128x64 and ORs writes in the others
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/oba_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/oba_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/oba_capture.sdc"]
