# Cusimanse-OBA constraints for implementation (ps, fF)
# test_mode and scan_en stay free here, so that clocks pass the controllers'
# multiplexers and gates and the flow times and repairs shift paths too.
# Sign-off fixes them per mode instead.

# clocks
create_clock -name clk_core -period 888.889 [get_ports clk_core]
create_clock -name clk_fe -period 1220.703 [get_ports clk_fe]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_fe]
set_clock_uncertainty -setup 100 [get_clocks clk_reg]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_clk and the functional clocks share each controller's multiplexer,
# and only one of them passes it at a time.
set_clock_groups -logically_exclusive -group scan_clk -group {clk_core clk_fe clk_reg}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Repair splits nets of more than 64 loads. Placement's repair buffers with about 90 loads met the slew limit on
# estimated wires and missed it by up to 10.6 ps once routed (runs r11, r20 and r22), despite the 20% slew margin.
set_max_fanout 64 [current_design]

source /opt/signoff/sdc.tcl

# Functional inputs are repaired for hold against a minimum delay 15 ps below sign-off's. Their hold reads against
# the clock's mean arrival, which moves once the tree's wires are extracted: fe_valid lost 16 to 18 ps between the
# global route's estimate and the routed block in runs r20 and r22 and missed hold there.
set input_hold_margin 15

# front end
set outside [at_mean_arrival clk_fe]
set_input_delay {*}$outside -max 490 [get_ports {fe_valid fe_data[*]}]
set_input_delay {*}$outside -min -$input_hold_margin [get_ports {fe_valid fe_data[*]}]

# result stream
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 400 [get_ports res_tready]
set_input_delay {*}$outside -min -$input_hold_margin [get_ports res_tready]
set_output_delay {*}$outside -max 400 [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {res_tdata[*] res_tvalid res_tlast}]

# register port
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 2250 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min -$input_hold_margin [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 2500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan chains
# scan_in gets the functional inputs' hold margin: its minimum delay counts from scan_clk's mean arrival in shift,
# and with none the first flop of chain 49, among clk_reg's latest in shift, was met on global routing's estimated
# wires and missed hold by 10.0 ps at the slow corner on the routed block (run r25).
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -$input_hold_margin [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# resets and static test inputs
# Resets assert asynchronously and are released through each domain's reset
# synchronizer; the test inputs change only while the clocks they affect are
# stopped. One clk_core period bounds their trees, which reach every domain.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n rst_reg_n test_mode scan_en test_capture_sel[*]}]
# The same inputs have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n rst_reg_n test_mode scan_en test_capture_sel[*]}]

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
