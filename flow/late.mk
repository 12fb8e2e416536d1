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
# The tree builder's settings from the best of run r08's trials (t10): SLVT BUFx24 at the root and along the trunk,
# 80 um between buffers, leaf clusters of 30 flops within 50 um. CTS_ARGS replaces CTS_BUF_LIST's flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx12_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL -tree_buf BUFx24_ASAP7_75t_SL \
	-distance_between_buffers 80 -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
	-macro_clustering_size 10 -macro_clustering_max_diameter 30
# The design's clock gates (from synthesis, ICGx2 RVT) become this stronger SLVT gate ahead of the build: in run
# r08 the largest gates drive up to 298 flops and set the deepest clk_core branch.
export OBA_DESIGN_CLOCK_GATE = ICGx4_ASAP7_75t_SL
# clk_core trunk (flow/scripts/clock_trunk.tcl): 16 taps on SLVT BUFx24 repeaters every 80 um, and design clock gates
# of more than 30 flops cloned per compact group (the trunk trial on run r13's placed block: skew 46.2 ps, from 98.6).
export OBA_TRUNK_CONTROLLER = u_clock_core
export OBA_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export OBA_TRUNK_LEVELS = 4
export OBA_TRUNK_SPACING = 80
export OBA_GATE_CLONE_FLOPS = 30
# Small design clock gates drive their flops themselves (flow/scripts/cts_pre.tcl): a gate of at most 16 flops, all
# within 20 um of it, gets no root and leaf buffers of its own. Run r21's trial of this setting on run r20's placed
# block skipped 474 gates (4,362 flops): 10 um bins over a density of 0.80 at global routing fell from 14 to 1, the
# router's first pass from 1 h 18 min to 1 h 0 min, and clk_core's skew on the tree step's estimates rose from 44.3
# to 66.7 ps (the ECO's clock tuning answers skew on extracted parasitics).
export OBA_SKIP_GATE_FLOPS = 16
export OBA_SKIP_GATE_SPAN = 20
# A design clock gate's enable or test-enable input farther than this from its net's driver gets repeaters on the
# line between them (flow/scripts/cts_post.tcl): run r24's only slew miss was a cloned gate's test enable 214 um from
# its driver.
export OBA_GATE_INPUT_REACH = 100
export OBA_GATE_INPUT_REPEATER = BUFx4_ASAP7_75t_R
# Domains whose leaf buffers are brought to within OBA_LEAF_BALANCE_WINDOW ps below the domain's latest leaf by delay
# cells at their inputs (flow/scripts/clock_balance.tcl). clk_reg's registers lie both at the register port on the
# west edge and, for the modem table's write data, at the east edge: its tree's root sits between them and its
# leaves' mean arrivals spread from 311 to 418 ps at the slow corner in run r24 (skew 107.6 ps against 80), which
# also set the only hold miss before the ECO. clk_core's and clk_fe's trees meet the skew target without this.
export OBA_LEAF_BALANCE_CLOCKS = clk_reg
export OBA_LEAF_BALANCE_WINDOW = 20
# Domains whose padded branches are trimmed back towards the latest register behind no padding, and the skew that a
# trim beyond the domain's window may leave (flow/scripts/clock_balance.tcl): clk_core's latest registers sit behind
# the tree builder's padding. The bound keeps 10 ps of the 80 ps target for the gap between the tree step's
# estimates and the routed block.
export OBA_PAD_TRIM_CLOCKS = clk_core
export OBA_PAD_TRIM_SKEW = 70
# Port budgets follow the built tree, so repair waits for the post hook, which
# reads the constraints again with clock_tree_built set.
export SKIP_CTS_REPAIR_TIMING = 1

# routing
# The global router's layer adjustments move short wires off M2 and M3, where run r09's detailed routing left most of
# its 35,856 violations after the first iteration (pin access and end-of-line rules), while global routing left M4
# to M7 at 17% use and less. Only this stage reads them; placement keeps the floorplan's 0.25 on every layer.
export PRE_GLOBAL_ROUTE_TCL = $(OBA_FLOW)/scripts/grt_pre.tcl
# After its repairs, the scan enable tree gets slew margin and the scan legs are set again on the routed estimates
# (flow/scripts/grt_post.tcl and scan_legs.tcl), and the buffers added at global routing join the supplies (1,238
# supply pins were left off in run r09)
export POST_GLOBAL_ROUTE_TCL = $(OBA_FLOW)/scripts/grt_post.tcl
export POST_FILLCELL_TCL = $(OBA_FLOW)/scripts/supplies.tcl
# The detailed router writes its database after each pass (flow/scripts/drt_pre.tcl), since its whole run on this
# block is longer than a working session on the machine (runs r18, r19 and r21).
export PRE_DETAIL_ROUTE_TCL = $(OBA_FLOW)/scripts/drt_pre.tcl
export OBA_DRT_SNAPSHOT_DIR = $(RESULTS_DIR)/drt_snapshots
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The stock metrics reports are left out to save time at each stage; the
# project's clock report and the timing reports of the runs stand in.
export SKIP_REPORT_METRICS = 1
