Run r13: the grid with M6 and M7 straps, buffered clock and scan ports, repair margins; rebuilt from synthesis
==============================================================================================================

``make final`` from an empty build folder with the flow of commit 5a1d4cb (RTL of commit 372e2b2, unchanged), then
``signoff run signoff/oba.toml --record -j 10`` and ``make own-checks`` on the final database. Every figure below
is from this run's logs and reports (build/oba/logs, build/signoff/oba, build/own; not committed).

What changed against run r11
----------------------------

- Power grid (flow/scripts/pdn.tcl): M6 straps (0.288 um, 5.4 um pitch) and M7 straps (0.544 um, 10.8 um pitch)
  between the M5 and M8 straps, with vias M5-M6, M6-M7 and M7-M8 (cut pitch 0.078 um above M6) in place of run
  r11's M5-to-M8 stacks; the M8 and M9 straps run to the die's edges. Trimmed to their last crossing strap, as in
  run r11, VSS's M9 straps ended at y 157.3 um, below the bump row at y 161.8 um, so six VSS bumps had no strap to
  land on; power.sources now has 24 VSS and 21 VDD points (``make power-sources``).
- Clock ports (flow/scripts/cts_post.tcl): the controllers' own registers stay on the tree builder's buffers, and
  only each multiplexer's clock input goes back on the port's net (two buffers taken out per port, the other 24, 17
  and 20 kept on clk_core, clk_fe and clk_reg). scan_clk gets one BUFx12 SLVT at its port that drives the three
  multiplexers.
- Scan stitch (flow/scripts/scan_chains.tcl): each scan_in port reaches its chain through a BUFx2 beside the port.
- Repair after the tree and at global routing keeps a 20% slew margin and 15 ps of setup margin
  (``LATE_REPAIR_VARS`` in the Makefile); placement and the floorplan's repair keep none, as before.
- The build folder was empty: synthesis, floorplan and placement ran again from the same RTL and settings.

Stage times and results
-----------------------

Synthesis 5 minutes, floorplan 3, placement 18, clock tree 14 (8 threads), global routing 20 (8 threads), detailed
routing 77 (14 threads, one iteration, peak 41 GB), final stages 12.

Clock tree step: 621 design clock gates to ICGx4 SLVT, 88 delay buffers from the builder, then repair against the
built tree: 409 setup and 2,714 hold endpoints found, 5,444 hold buffers inserted (4,020 in run r11), worst slack
+15.6 ps setup and +0.2 ps hold on placement estimates. Hold repair began at -39.7 ps (at the modem memory's write
data), against -58 ps in run r11's tree step and -81 to -83 ps in the two 4-thread trials recorded in run r11,
which carried the same port changes.

Insertion and skew from scripts/clock_report.tcl on ``4_cts.odb`` (placement estimates):

.. code-block:: text

   func  slow clk_core registers 17121  insertion  481.8 ps (limit 350) MISS  skew  98.6 ps (limit 80) MISS
   func  slow clk_fe   registers  4285  insertion  341.6 ps (limit 350) PASS  skew  38.2 ps (limit 80) PASS
   func  slow clk_reg  registers   673  insertion  415.2 ps (limit 350) MISS  skew  77.7 ps (limit 80) PASS
   shift slow scan_clk registers 22073  insertion  501.3 ps (limit 350) MISS  skew 197.0 ps (limit 80) MISS

Global routing: no overflow on any layer. Usage of the smaller share: M2 39.3%, M3 35.6%, M4 24.6%, M5 8.9%, M6
18.8%, M7 0.3%; 951 mm of wire. repair_design with the slew margin found 149 slew violations and inserted 469
buffers in 138 nets; repair_timing found 127 setup and 457 hold endpoints and ended at +15.1 ps setup (the margin)
and +10.0 ps hold, with 465 hold buffers.

Detailed routing, first iteration: 18,907 violations at the end of the sweep and 32,115 at the router's final
check (32,577 in run r11). Of the markers in 5_route_drc.rpt, 62% are on M2 (17,922), 23% on M3 and 9% on M4;
by type, end-of-line keep-out 9,528, metal spacing 3,530, shorts 3,443.

Final stages: fill, the final report with extraction and the GDS. The picture is ``6_final.gds`` drawn by
scripts/gds_picture.py with M3 and M4 shown (GDS layers 30 and 40), on which the macros stand out as the empty
rectangles:

.. image:: r13_routed.png
   :width: 700

Clock trees on the routed block, from scripts/clock_report.tcl with the final report's extracted parasitics
(``6_final.spef``, one RC set, so the fast corner carries slow-corner wires), in ``make own-checks``:

.. code-block:: text

   func  slow clk_core registers 17121  insertion  459.6 ps (limit 350) MISS  skew  96.4 ps (limit 80) MISS
   func  slow clk_fe   registers  4285  insertion  301.5 ps (limit 350) PASS  skew  41.4 ps (limit 80) PASS
   func  slow clk_reg  registers   673  insertion  363.2 ps (limit 350) MISS  skew  75.4 ps (limit 80) PASS
   shift slow scan_clk registers 22073  insertion  478.9 ps (limit 350) MISS  skew 208.9 ps (limit 80) MISS
   func  fast clk_core registers 17121  insertion  338.9 ps (limit 350) PASS  skew  88.2 ps (limit 80) MISS
   func  fast clk_fe   registers  4285  insertion  204.0 ps (limit 350) PASS  skew  40.5 ps (limit 80) PASS
   func  fast clk_reg  registers   673  insertion  261.1 ps (limit 350) PASS  skew  73.6 ps (limit 80) PASS
   shift fast scan_clk registers 22073  insertion  352.5 ps (limit 350) MISS  skew 180.3 ps (limit 80) MISS

Shift insertion is 17 ps longer than in run r11 (478.9 against 461.6 ps at the slow corner): the scan_clk port
buffer.

Whole sign-off run
------------------

``signoff run signoff/oba.toml --record -j 10`` (signoff 1.6d), 61 minutes, recorded in runs/signoff.csv:
**SIGNOFF FAIL**, 21 checks passed; failed drc, slack, clocks, electrical; open routing, ir, lvs, constrained; not
applicable frozen, antenna, rebuilt, levels and record. Four of the failures are partly pending rows that this run
cleared (the check fails on a pending row with nothing under it): setup at SS, electrical slew and port buffers,
the clock tree rule, and the grid's two deck rules. signoff/pending was then brought up to this run.

.. code-block:: text

   PASS  lock size design structure bench placement grid coverage equiv crossings corners macros power
         gatesim rtl mutants exceptions sdc parasitics goals faults
   OPEN  routing      4 of 37 items passed      17,148 router markers, 3,345 shorts (one routing pass)
   FAIL  drc          3 of 16 items passed      419 deck markers from the unfinished route (M4.S.1 104, M4.S.2
                                                102, M4.AUX.3 96, V4.S 88, ...); none of run r11's grid markers
                                                (M6.W.2, V7.M7.EN.1): their pending rows are cleared
   OPEN  lvs          6 of 7 items passed       1,597 shorts
   OPEN  ir           0 of 2 items passed       VDD 5.33% (37.3 mV), VSS 9.32% (65.3 mV), at the east
                                                column's u_hypothesis.g_error_ram[0] (run r11: 7.97% / 13.93%)
   FAIL  slack        59 of 64 items passed     hold -3.2 ps at FF in func and capture (11 endpoints), hold
                                                -15.0 ps at FF and -4.3 ps at TT in shift (res_tready into D
                                                pins; at FF also three scan links by 2.0 to 3.0 ps); setup
                                                passes everywhere (+0.8 ps at SS)
   FAIL  clocks       24 of 28 items passed     clock slew 92.7 ps at TT at the clk_reg reset synchronizer,
                                                15 pins over; the built-tree rule passes now
   FAIL  electrical   19 of 21 items passed     nothing over a limit: slew and port buffers pass now
   OPEN  constrained  25 of 26 items passed     capture crossings, the tool row (tried again, still fails)
   figures: power_mw=111.16 wire_length_um=756391 cell_area_um2=17619 setup_slack_ns=0.000825
            hold_slack_ns=-0.015002 timed_endpoints=163866 slicer_cycles=50002 placed_cells=105860

Worst path of each mode, corner and check (sign-off's timing reports, extracted parasitics, 5% OCV):

.. code-block:: text

   func    SS setup     +0.8 ps  _171162_ -> u_analysis.u_mer.u_reader.issued_coefficient[4]
   func    SS hold      +8.2 ps  reg_addr[0] -> u_reg_port.address[0]
   func    TT setup   +170.7 ps  res_tready -> u_result_stream.res_tdata[11]
   func    TT hold      +3.1 ps  reg_addr[0] -> u_reg_port.address[0]
   func    FF setup   +220.4 ps  res_tready -> u_result_stream.res_tdata[62]
   func    FF hold      -3.2 ps  u_estimator.addend_i[0] -> u_estimator.save_i[0]
   shift   SS setup   +583.9 ps  u_clock_core.state_q[1] -> u_clock_core.state_q[0]
   shift   SS hold      +9.2 ps  res_tready -> u_result_stream.skid_valid
   shift   TT setup   +683.0 ps  u_clock_core.state_q[1] -> u_clock_core.state_q[0]
   shift   TT hold      -4.3 ps  res_tready -> u_result_stream.skid_valid
   shift   FF setup   +734.7 ps  u_clock_core.state_q[1] -> u_clock_core.state_q[0]
   shift   FF hold     -15.0 ps  res_tready -> u_result_stream.skid_valid
   capture SS setup     +0.8 ps  _171162_ -> u_analysis.u_mer.u_reader.issued_coefficient[4]
   capture SS hold      +8.2 ps  reg_addr[0] -> u_reg_port.address[0]
   capture TT setup   +170.7 ps  res_tready -> u_result_stream.res_tdata[11]
   capture TT hold      +3.1 ps  reg_addr[0] -> u_reg_port.address[0]
   capture FF setup   +220.4 ps  res_tready -> u_result_stream.res_tdata[62]
   capture FF hold      -3.2 ps  u_estimator.addend_i[0] -> u_estimator.save_i[0]

IR drop, read from the check's voltage and current files (build/signoff/oba/ir): the drop is high over the whole
die, on average 18.0 mV on VDD and 40.9 mV on VSS, with the best cell at 8.5 and 32.5 mV, and 25 um bins between
37 and 65 mV on VSS everywhere. Each bump's source carries 7 to 13 mA. Of the 159 mA per rail, the SRAMs' M4 supply
stripes take about 113 mA: the check counts the 18 SRAMs at their Liberty power on the workload (78.9 mW), where
the specification takes 1.5 mW each. The straps and vias of the two nets are the same in number on every layer;
why the ground grid sits twice as high was not found.

The clock slew miss comes from the tree builder's clustering, not from the ports: the leaf buffer
clkbuf_leaf_20_reg_clock_regs at x 113.6 um drives 31 loads, among them u_reset_reg.stage1_q and stage2_q at x 4.5
um, 110 um away near the west edge.

Power on the workload (64.8 us of the bench's workload on the final netlist, typical corner): 111.2 mW, of which
the SRAMs 78.9 mW, clock 17.8 mW, registers 12.3 mW, logic 2.2 mW, leakage 2.8 mW.

Own checks (``make own-checks``): 11 passed, 1 open, 0 failed. The four-state reset simulation, the scan shift
simulation through all 52 chains of the final netlist, the SLVT share, the floorplan and scan check on the routed
block and the controllers' pulse simulation pass, and each fails on its planted fault; the clock report is open
(clock_tree in signoff/pending).

ECO stage (make eco), not in the chain
--------------------------------------

flow/scripts/eco.tcl reads the routed database, extracts it with the flow's RC rules into each corner on its own,
repairs slew, capacitance, hold and setup against those parasitics under the flow constraints, keeps every cell
that the repair leaves alone LOCKED through detailed placement, takes the wires off each net whose pins changed or
whose cells moved, and routes incrementally. On this run's 5_route.odb the repair found:

.. code-block:: text

   eco: before repair      worst slack max 0.8, min -3.2
   RSZ-0034 Found 2 slew violations.  RSZ-0038 Inserted 2 buffers in 2 nets.
   RSZ-0046 Found 62 endpoints with hold violations.   first endpoint u_estimator.save_i[0]/D at -3.229 ps
   RSZ-0032 Inserted 67 hold buffers.  hold WNS +5.056 ps after repair
   RSZ-0094 Found 4 endpoints with setup violations.   4 resized, setup WNS +7.3 ps

The flow's extraction found sign-off's worst hold endpoint and figure exactly (-3.229 ps at save_i[0]).

Three attempts at the incremental route, each stopped before its end:

1. Nets whose pins changed or whose cells moved (153 nets, 69 new cells): the route swept the whole block at the
   pace of a full first pass (10% after 8 minutes), and the router reported DRT-1231 (a pin without access point)
   on six flops beside the new buffers, whose own nets had kept their wires. Stopped for time.
2. As 1, with the nets of every cell within 2 um of a new, moved or resized one routed again too (1,461 cells, 2,639
   nets): DRT-1231 on the same pins. Stopped; that change is not kept.
3. The ECO's detailed placement keeps the flow's one free site on each side of every cell
   (CELL_PAD_IN_SITES_DETAIL_PLACEMENT, which the first two attempts lacked, so new buffers could abut the flops).
   Started after the sign-off run. The padding did not cure it: the router stopped with an error (DRT-1231) about
   20% into its sweep, 30 minutes after the start, on seven flop pins beside the new buffers
   (u_window_fifo.stage[391]/D, u_activity.histogram[885]/SI, [757]/D and [1331]/D,
   u_frame_store.macro_word[0][310]/D, u_decision.u_log2.log[0]/SI, u_mer.u_reader.coefficients[3][27]/D), and
   ``make eco`` failed, as it must, with no result written. Its peak memory was 42 GB. The first route of this
   run reported no DRT-1231 on any pin, so the new buffers' places cause it; why the padding does not prevent it
   is not yet known.

The shift-mode hold misses are not in the ECO's reach: it repairs under the flow constraints, in which res_tready
has the stream's budget.
