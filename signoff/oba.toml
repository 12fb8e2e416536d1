include = "signoff/oba.limits.toml"
design = "design.json"
# about 110,000 cells after the tree and repairs: every tool's time-out is four times the default
patience = 4

# -D final=... judges another database of the same flow, such as a copy taken before routing
[vars]
results = "build/oba/results/asap7/oba/base"
final = "build/oba/results/asap7/oba/base/6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$final.odb"
gds = "$final.gds"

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

# scan chains
[[inserted]]
hold = { test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location in the flow's clock tree step; the RTL ties scan_out low. Functional operation is test_mode 0, with scan_en free: the scan flops' SE and the clock gates' test enables follow the scan enable cell, an AND of test_mode and scan_en"

# netlist structure
[[allow]]
what = "unread_input"
names = ["fe_data[45]", "fe_data[46]", "fe_data[47]"]
reason = "the front-end word's bits 47 to 45 are reserved and ignored"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_energy_fifo.stage_write_gray", "u_energy_fifo.stage_write_pointer[3]", "u_window_fifo.stage_write_gray", "u_window_fifo.stage_write_pointer[3]"]
reason = "Gray-coded stage write pointer through a two-flop synchronizer in clk_core, with bit 3 taken from the binary pointer, whose top bit is the same"

[[crossing]]
scheme = "synchroniser"
from = ["u_energy_fifo.u_read.read_gray", "u_energy_fifo.u_read.read_pointer[3]", "u_window_fifo.u_read.read_gray", "u_window_fifo.u_read.read_pointer[3]"]
reason = "Gray-coded stage read pointer through a two-flop synchronizer in clk_fe, with bit 3 taken from the binary pointer, whose top bit is the same"

[[crossing]]
scheme = "synchroniser"
from = ["u_energy_fifo.u_reset.write_request", "u_energy_fifo.u_reset.write_acknowledge", "u_energy_fifo.u_reset.read_request", "u_energy_fifo.u_reset.read_acknowledge", "u_window_fifo.u_reset.write_request", "u_window_fifo.u_reset.write_acknowledge", "u_window_fifo.u_reset.read_request", "u_window_fifo.u_reset.read_acknowledge"]
reason = "FIFO reset request and acknowledge levels, each through a two-flop synchronizer in the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_window.bank_claim", "u_frame_store.bank_busy"]
reason = "Bank claim and busy levels of a four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.fe_load_req", "u_reg_port.core_load_req", "u_config_fe.load_ack", "u_config_core.load_ack", "u_config_fe.reload", "u_config_core.reload"]
gated_by = ["u_reg_port.reset_age[0]"]
reason = "Configuration load request, acknowledge and reload levels, each through a two-flop synchronizer. In clk_reg the synchronizers are cleared by the register port's reset, which its reset staging register (reset_age) holds a cycle past the reset synchronizer's release"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.fe_remote_req", "u_reg_port.core_remote_req", "u_fe_status.remote_ack", "u_core_status.remote_ack"]
gated_by = ["u_reg_port.reset_age[0]"]
reason = "Remote access request and acknowledge levels of a four-phase handshake, each through a two-flop synchronizer. In clk_reg the synchronizers are cleared by the register port's reset, which its reset staging register (reset_age) holds a cycle past the reset synchronizer's release"

[[crossing]]
scheme = "qualified"
from = ["u_energy_fifo.stage", "u_window_fifo.stage"]
to = ["u_energy_fifo.u_read.read_data", "u_window_fifo.u_read.read_data"]
reason = "A stage entry is read only once the synchronized Gray write pointer shows it written, and is not rewritten before the read pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.fe_config", "u_reg_port.core_config", "u_reg_port.generation", "u_reg_port.factor", "u_reg_port.rank", "u_reg_port.hist_shift", "u_reg_port.margin", "u_reg_port.floor_level", "u_reg_port.power_limit", "u_reg_port.slope_limit", "u_reg_port.match_limit"]
to = ["u_config_fe.shadow", "u_config_core.shadow"]
reason = "The register file stays unchanged while a load request is high, and each shadow loads on the rise of its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.remote_address", "u_reg_port.remote_write", "u_reg_port.remote_write_data"]
reason = "Remote address and write data, modem table writes included, are held while the request is high and taken only after the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_fe_status.remote_read_data", "u_core_status.remote_read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "Read data is held from before the acknowledge rises until the request falls, and clk_reg takes it on the synchronized acknowledge"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_core_n", "rst_fe_n", "rst_reg_n"]
to = ["u_clock_*.state_q", "u_clock_*.functional_leg_q", "u_clock_*.gate_open_q"]
reason = "In functional mode test_mode holds each clock controller's functional leg and gate open, so the release of its sequence registers reaches no clock or data"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_fe_n", "rst_reg_n"]
reason = "Each reset port reaches only its domain's reset synchronizer and its clock controller's scan_en synchronizer, both two-flop chains in that clock"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_core_n", "rst_fe_n", "rst_reg_n"]
reason = "In test mode the reset synchronizers pass the ports straight through so that ATPG drives the domain resets as data, and the tester changes them only while the domain clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = ["scan_en"]
to = ["u_clock_core.scan_en_stage1_q", "u_clock_fe.scan_en_stage1_q", "u_clock_reg.scan_en_stage1_q"]
reason = "Each clock controller's functional leg takes scan_en through a two-flop synchronizer in its own clock. Equivalence and the crossings now leave scan_en free in functional operation (only test_mode is held), so these chains are searched there"

[[crossing]]
scheme = "static"
from = ["test_capture_sel"]
to = ["u_clock_*.state_q", "u_clock_*.functional_leg_q"]
reason = "test_capture_sel is held from the last shift edge until scan_en rises, so it never changes while a controller samples it"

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

# Outside shift nothing beyond the block reads scan_out; each port keeps the
# result stream's budget against the clock of its own chain.
[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.4]

# VDD and VSS bumps, 50 um apart per rail, each on a crossing of its rail's M8 and M9 straps ('make power-sources')
[power]
mode = "func"
sources.VDD = [["M9", 23.637, 36.805], ["M9", 73.637, 36.805], ["M9", 123.637, 36.805], ["M9", 173.637, 36.805], ["M9", 223.637, 36.805], ["M9", 273.637, 36.805], ["M9", 323.637, 36.805], ["M9", 23.637, 86.805], ["M9", 73.637, 86.805], ["M9", 123.637, 86.805], ["M9", 173.637, 86.805], ["M9", 223.637, 86.805], ["M9", 273.637, 86.805], ["M9", 323.637, 86.805], ["M9", 23.637, 136.805], ["M9", 73.637, 136.805], ["M9", 123.637, 136.805], ["M9", 173.637, 136.805], ["M9", 223.637, 136.805], ["M9", 273.637, 136.805], ["M9", 323.637, 136.805]]
sources.VSS = [["M9", 48.637, 11.805], ["M9", 98.637, 11.805], ["M9", 148.637, 11.805], ["M9", 198.637, 11.805], ["M9", 248.637, 11.805], ["M9", 298.637, 11.805], ["M9", 48.637, 61.805], ["M9", 98.637, 61.805], ["M9", 148.637, 61.805], ["M9", 198.637, 61.805], ["M9", 248.637, 61.805], ["M9", 298.637, 61.805], ["M9", 48.637, 111.805], ["M9", 98.637, 111.805], ["M9", 148.637, 111.805], ["M9", 198.637, 111.805], ["M9", 248.637, 111.805], ["M9", 298.637, 111.805], ["M9", 48.637, 161.805], ["M9", 98.637, 161.805], ["M9", 148.637, 161.805], ["M9", 198.637, 161.805], ["M9", 248.637, 161.805], ["M9", 298.637, 161.805]]

# The controllers' pulse simulation must fail on a controller that passes three capture pulses.
[[fault]]
patch = "tests/faults/clock_ctrl_extra_pulse.patch"
command = "make -s -C tests/pulse pulse"
says = "PULSE FAIL"

# The configuration-load crossing simulation must fail on a register port that resets its register file at the
# first clk_reg edge of rst_reg_n, while a load in flight may still be copying it.
[[fault]]
patch = "tests/faults/reg_port_reset_file_early.patch"
command = "make -s -C tests/crossing crossing"
says = "CROSSING FAIL"

# hand-off views: the committed LEF and timing models equal those that 'make handoff' has just built from the
# closing database ('make views' copies them)
[[rebuilt]]
committed = "views/oba.lef"
built = "build/handoff/oba.lef"

[[rebuilt]]
committed = "views/oba_*.lib"
built = "build/handoff/oba_*.lib"
