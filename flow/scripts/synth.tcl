# Synthesis with clock gates whose test enable is the qualified scan enable
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# generic synthesis
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
renames -wire
opt -purge

# latches
techmap -map $::env(LATCH_MAP_FILE)

# clock gates
# Registers that share an enable get one gate. The controllers' own registers
# keep their enables as multiplexers, because their clock is the controller's
# input; clockgate only works on whole modules, so they are unmapped first.
set gate_cell [lindex $::env(OBA_CLOCK_GATE) 0]
set existing_gates [tee -q -s result.string select -list t:$gate_cell]
dffunmap -ce-only {*}[lmap controller $::env(OBA_CLOCK_CONTROLLERS) { string cat c:*$controller.* }]
clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(OBA_CLOCK_GATE_MIN_FLOPS)

# The test enable of each new gate follows the scan enable that test_mode
# qualifies, so that shift clocks every gated register and a static scan_en
# does nothing in functional operation. clockgate can only tie it, so it is
# reconnected here to the net of the enable cell's output.
set enable_wires [tee -q -s result.string select -list c:u_scan_enable.u_cell %co:+\[Y\] w:* %i]
set enable_wires [split [string trim $enable_wires] "\n"]
if { [llength $enable_wires] < 1 } {
  error "no net on the scan enable cell's output"
}
set enable_path [lindex $enable_wires 0]
set enable_net [string range $enable_path [expr { [string first "/" $enable_path] + 1 }] end]
yosys cd $::env(DESIGN_NAME)
set new_gates 0
foreach path [split [string trim [tee -q -s result.string select -list t:$gate_cell]] "\n"] {
  if { $path in $existing_gates } {
    continue
  }
  set cell [string range $path [expr { [string first "/" $path] + 1 }] end]
  connect -port $cell SE $enable_net
  incr new_gates
}
yosys cd ..
log "Clock gates inserted: $new_gates, test enable on $enable_net"

# flops and cells
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
