# Cusimanse-OBA at-speed capture mode (ps, fF)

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
# Scan flops capture their functional inputs, and the controllers pass the
# functional clock that test_capture_sel names.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# resets and capture select
# In test mode the reset ports reach the logic through the synchronizers'
# bypass, test_capture_sel is held from the last shift edge until scan_en
# rises, and scan_in is not read while scan_en is low; one clk_core period
# bounds their trees.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n rst_reg_n test_capture_sel[*] scan_in[*]}]
# The same inputs have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n rst_reg_n test_capture_sel[*] scan_in[*]}]

# crossings
# Each capture pulses one domain only: after scan_en falls, the clock
# controller that test_capture_sel names opens its gate for exactly two
# functional cycles and the other two pass no edge until scan_en rises
# again. No path launched in one domain is therefore captured in another.
set_clock_groups -logically_exclusive -group clk_core -group clk_fe -group clk_reg
