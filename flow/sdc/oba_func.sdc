# Cusimanse-OBA functional mode (ps, fF)

# clocks
create_clock -name clk_core -period 888.889 [get_ports clk_core]
create_clock -name clk_fe -period 1220.703 [get_ports clk_fe]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]

set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_fe]
set_clock_uncertainty -setup 100 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# mode
# The controllers select their functional clock and the reset synchronizers
# their own output: the test multiplexers are fixed in functional operation.
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# front end
set outside [at_mean_arrival clk_fe]
set_input_delay {*}$outside -max 490 [get_ports {fe_valid fe_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {fe_valid fe_data[*]}]

# result stream
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 400 [get_ports res_tready]
set_input_delay {*}$outside -min 0 [get_ports res_tready]
set_output_delay {*}$outside -max 400 [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {res_tdata[*] res_tvalid res_tlast}]

# register port
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 2250 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 2500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan chains
# Outside shift the test logic beyond the block does not read scan_out; each
# scan_out port keeps the result stream's budget against the clock of its
# chain. scan_in is held still there, with the static test inputs below.
source [file join [file dirname [info script]] oba_scan_out.tcl]

# resets and static test inputs
# Resets assert asynchronously and are released through each domain's reset
# synchronizer; scan_en, test_capture_sel and scan_in hold still in functional
# operation.
# One clk_core period bounds their trees, which reach every domain.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n rst_reg_n scan_en test_capture_sel[*] scan_in[*]}]
# The same inputs have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n rst_reg_n scan_en test_capture_sel[*] scan_in[*]}]

# crossings between clk_core and clk_fe
# Energy records and window words cross in the two-clock FIFOs by Gray
# pointers through oba_sync stages, and the bank claims cross as synchronized
# levels. The faster clock's period bounds the skew between the bits of each
# pointer and word.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
# The FIFO read pointers, the FIFO reset handshake and the banks' busy
# levels return the same way, synchronized in clk_fe.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
# Synchronized crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
# Synchronized crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

# crossings between clk_reg and clk_fe
# The shadow configuration is loaded from the register file, held while a
# synchronized load request is high, and counter reads answer through
# synchronized handshakes;
# the faster clock, clk_fe, bounds the skew between the words' bits.
set_max_delay 1220.703 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_fe]
# Counter values and load acknowledgements return through synchronized handshakes.
set_max_delay 1220.703 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_reg]
# Synchronized crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_fe]
# Synchronized crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_reg]

# crossings between clk_reg and clk_core
# The shadow configuration and the modem table writes are held while a
# synchronized request level is high; clk_core bounds the skew between the
# words' bits.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Counter values, modem table reads and load acknowledgements return through
# synchronized handshakes.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Synchronized crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Synchronized crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
