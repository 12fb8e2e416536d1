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

# The functional clocks run in shift too, for the clock controllers' registers.
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_fe"
modes = ["shift"]
period_ns = 1.220703
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.100]

# Every port is driven and loaded alike; in shift the tester drives and
# strobes every port within 2 ns of scan_clk.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# VDD and VSS bumps, 50 um apart per rail, on the M9 straps ('make power-sources')
[power]
mode = "func"
sources.VDD = [["M9", 20.110, 36.265], ["M9", 70.110, 36.265], ["M9", 120.110, 36.265], ["M9", 170.110, 36.265], ["M9", 220.110, 36.265], ["M9", 270.110, 36.265], ["M9", 320.110, 36.265], ["M9", 20.110, 86.265], ["M9", 70.110, 86.265], ["M9", 120.110, 86.265], ["M9", 170.110, 86.265], ["M9", 220.110, 86.265], ["M9", 270.110, 86.265], ["M9", 320.110, 86.265], ["M9", 20.110, 136.265], ["M9", 70.110, 136.265], ["M9", 120.110, 136.265], ["M9", 170.110, 136.265], ["M9", 220.110, 136.265], ["M9", 270.110, 136.265], ["M9", 320.110, 136.265]]
sources.VSS = [["M9", 57.610, 11.265], ["M9", 107.610, 11.265], ["M9", 157.610, 11.265], ["M9", 207.610, 11.265], ["M9", 257.610, 11.265], ["M9", 307.610, 11.265], ["M9", 57.610, 61.265], ["M9", 107.610, 61.265], ["M9", 157.610, 61.265], ["M9", 207.610, 61.265], ["M9", 257.610, 61.265], ["M9", 307.610, 61.265], ["M9", 57.610, 111.265], ["M9", 107.610, 111.265], ["M9", 157.610, 111.265], ["M9", 207.610, 111.265], ["M9", 257.610, 111.265], ["M9", 307.610, 111.265]]

# The controllers' pulse simulation must fail on a controller that passes three capture pulses.
[[fault]]
patch = "tests/faults/clock_ctrl_extra_pulse.patch"
command = "make -s -C tests/pulse pulse"
says = "PULSE FAIL"
