# Cusimanse-OBA scan shift mode (ps, fF)

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The functional clocks keep running during shift and clock only the
# controllers' own registers, which wait for scan_en to fall.
create_clock -name clk_core -period 888.889 [get_ports clk_core]
create_clock -name clk_fe -period 1220.703 [get_ports clk_fe]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]

set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_fe]
set_clock_uncertainty -setup 100 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fe clk_reg}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# mode
# The three controllers pass scan_clk, and every scan flop takes its scan
# input. scan_en is held at the scan flops' SE pins, not at the port: OpenSTA
# passes no rising edge through a clock gate whose SE input is a constant 1,
# and the design's clock gates and the controllers' gates take scan_en on SE
# (the design's gates through the test_mode qualification),
# so a constant at the port left every register untimed in this mode (run
# r11: no scan path reached the timing reports, and scan_out was an
# unconstrained endpoint). Each gate passes scan_clk while its SE is high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]

# controllers
# While scan_en is high each controller's sequence stays in SHIFT with its
# functional leg off, so its multiplexer passes scan_clk alone.
set_case_analysis 0 [get_pins {u_clock_*.u_mux.u_cell/B2}]
# The scan leg is on for the same reason.
set_case_analysis 1 [get_pins {u_clock_*.u_mux.u_cell/A2}]
# Each gate opens through its test pin, which follows scan_en, while its
# enable register (gate_open_q) stays low until a capture sequence starts.
# Neither gate input is held here: OpenSTA gives a gate whose ENA or SE is
# constant no rising edge at its output.

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# scan chains
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports under the tester
# While shifting, the functional inputs reach only scan flops' D pins, which SE
# deselects, so they get a bound like the resets below and no hold relation
# to scan_clk (run r13 timed res_tready into the stream's skid and valid flops
# under a port budget, -15 ps of hold at FF). The scan shift simulation changes
# every functional input at each scan_clk edge.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {fe_valid fe_data[*] res_tready reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_false_path -hold -from [get_ports {fe_valid fe_data[*] res_tready reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {res_tdata[*] res_tvalid res_tlast reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_tdata[*] res_tvalid res_tlast reg_ack reg_rdata[*]}]

# resets, scan enable and capture select
# The tester holds the resets inactive, scan_en high and test_capture_sel
# still while shifting; in test mode the resets reach the logic through the
# synchronizers' bypass. One scan_clk period bounds their trees.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n rst_reg_n scan_en test_capture_sel[*]}]
# The same inputs have no hold relation to scan_clk.
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n rst_reg_n scan_en test_capture_sel[*]}]

# scan flops' functional inputs
# With SE high a scan flop's next state is its SI input alone (the cell's
# function selects SI over D), so the hold check of a register-to-register
# path into a D pin describes no transfer; the scan shift simulation flushes
# every chain of the final netlist with scan_en high.
set_false_path -hold -from [all_registers] -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == D"]

# controllers' gates
# The controller registers that drive each gate's ENA and SE (gate_open_q and
# functional_leg_q, both low throughout shift) run on the functional clocks
# and reach the gate, which scan_clk clocks here, across clocks. One scan_clk
# period bounds them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {clk_core clk_fe clk_reg}] -to [get_pins {u_clock_*.u_gate.u_cell/ENA u_clock_*.u_gate.u_cell/SE}]
# They hold still while scan_clk runs, so they have no hold relation to it.
set_false_path -hold -from [get_clocks {clk_core clk_fe clk_reg}] -to [get_pins {u_clock_*.u_gate.u_cell/ENA u_clock_*.u_gate.u_cell/SE}]
