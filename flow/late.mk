# Cusimanse-OBA on OpenROAD-flow-scripts: settings from the clock tree on
# (read after config.mk through orfs.mk; only the later stages are keyed on it)

# scan chains and clock trees
# the hooks find the project's scripts here
export OBA_FLOW
# The chains are stitched by location on the placed block ahead of the tree;
# the tree's detailed placement legalizes their scan_out buffers.
export PRE_CTS_TCL = $(OBA_FLOW)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(OBA_FLOW)/scripts/cts_post.tcl
export OBA_FLOW_SDC = $(OBA_FLOW)/sdc/oba_flow.sdc
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# Port budgets follow the built tree, so repair waits for the post hook, which
# reads the constraints again with clock_tree_built set.
export SKIP_CTS_REPAIR_TIMING = 1

# routing
# repair buffers added at global routing join the supplies too (1,238 supply pins were left off in run r09)
export POST_GLOBAL_ROUTE_TCL = $(OBA_FLOW)/scripts/supplies.tcl
export POST_FILLCELL_TCL = $(OBA_FLOW)/scripts/supplies.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The stock metrics reports are left out to save time at each stage; the
# project's clock report and the timing reports of the runs stand in.
export SKIP_REPORT_METRICS = 1
