# Chains stitched on a copy of the placed database, outside the flow
read_db $::env(SCAN_INPUT)
source $::env(OBA_FLOW)/scripts/scan_chains.tcl

write_db $::env(RESULTS_DIR)/3_scan.odb
write_verilog $::env(RESULTS_DIR)/3_scan.v
