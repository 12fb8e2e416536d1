Run r11: clock trees from trial t10, padded cells, first routed database
========================================================================

``make route`` with the flow of commit 2447d57 (RTL of commit 372e2b2, placement of run r07 unchanged): the clock
tree step with run r10's chains and run r08's best tree settings, global routing with M2 and M3 held back, and one
pass of detailed routing. Every figure below is from this run's logs (build/logs/r11_*.log, not committed).

What changed against run r09
----------------------------

- Scan chains keep each clock net's flops together (run r10).
- The tree builder takes trial t10 of run r08: SLVT BUFx24 at the root and along the trunk, 80 um between buffers,
  leaf clusters of 30 flops within 50 um, macro clusters of 10 within 30 um. The 621 design clock gates become
  ICGx4 SLVT ahead of the build, and the builder's buffers between each clock port and its controller are taken out
  afterwards (26, 19 and 22 buffers on clk_core, clk_fe and clk_reg).
- Detailed placement from the tree on keeps one site free on each side of every cell (CTS legalization moved cells
  22,735 um in all, 0.2 um on average and 17.7 um at most; HPWL +2%).
- Global routing keeps back 50% of M2, 40% of M3, 25% of M4 and 15% of M5 to M7 (0.25 everywhere before).
- Detailed routing runs on 14 threads.

Clock tree step
---------------

The step took 10 minutes. Timing repair after the tree (constraints read again with the tree built):

.. code-block:: text

   design clock gates to ICGx4_ASAP7_75t_SL: 621
   clock port clk_core: 26 buffers taken out, 9 loads on the port's net
   clock port clk_fe: 19 buffers taken out, 9 loads on the port's net
   clock port clk_reg: 22 buffers taken out, 9 loads on the port's net
   [INFO RSZ-0094] Found 317 endpoints with setup violations.
   [INFO RSZ-0046] Found 2716 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4020 hold buffers.
   worst slack max 0.7
   worst slack min 0.2

Insertion and skew from scripts/clock_report.tcl on ``4_cts.odb`` (placement estimates, clock wires on M5), which
repeat trial t10's figures:

.. code-block:: text

   func  slow clk_core registers 17121  insertion  487.7 ps (limit 350) MISS  skew  98.6 ps (limit 80) MISS
   func  slow clk_fe   registers  4285  insertion  349.1 ps (limit 350) PASS  skew  38.2 ps (limit 80) PASS
   func  slow clk_reg  registers   673  insertion  421.8 ps (limit 350) MISS  skew  77.7 ps (limit 80) PASS
   shift slow scan_clk registers 22073  insertion  487.5 ps (limit 350) MISS  skew 196.9 ps (limit 80) MISS
   func  fast clk_core registers 17121  insertion  356.3 ps (limit 350) MISS  skew  89.0 ps (limit 80) MISS
   func  fast clk_fe   registers  4285  insertion  234.5 ps (limit 350) PASS  skew  38.4 ps (limit 80) PASS
   func  fast clk_reg  registers   673  insertion  302.1 ps (limit 350) PASS  skew  77.6 ps (limit 80) PASS
   shift fast scan_clk registers 22073  insertion  356.3 ps (limit 350) MISS  skew 172.7 ps (limit 80) MISS

Global routing
--------------

No overflow on any layer; the step took 18 minutes. M2 and M3 now hold 39% and 35% of their smaller share, and
M4 to M6 take more of the wire than in run r09 (957 mm against 887 mm in all):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              712311        279709           39.27%             0 /  0 /  0
   M3             1144909        406302           35.49%             0 /  0 /  0
   M4             1152992        287003           24.89%             0 /  0 /  0
   M5             1456378        137264            9.43%             0 /  0 /  0
   M6             1261824        206190           16.34%             0 /  0 /  0
   M7             1272324          4208            0.33%             0 /  0 /  0
   Total          7000738       1320676           18.86%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 956834 um

Repair against the global-route parasitics fixed 98 slew and 4 capacitance misses (314 buffers), then 164 setup
endpoints (WNS -12.1 ps to +0.6 ps) and 574 hold endpoints with 628 more hold buffers (hold WNS +10.0 ps). The
router found no antenna violation (the kit has no antenna rules).

Sign-off's checks that need no routing, on a copy of ``5_1_grt.odb`` (``signoff run --only
placement,macros,grid,structure -D final=...``): placement 4 of 4, grid 7 of 7 (the supply hook after global
routing joined the repair buffers that run r09 left off), macros 15 of 15, structure 7 of 7; cell area 17,586 um2.

Detailed routing, one pass
--------------------------

Detailed routing ran its first iteration only (``DETAILED_ROUTE_END_ITERATION=0``, 14 threads): 65 minutes with pin
access, 41.6 GB at the peak. Run r09's later passes had each been slower than its first, so a converged route would
not have ended in time for the final stage and a whole sign-off run in the same working session. The pass left
32,577 violations (35,856 in run r09 with the same limit of one pass):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32577.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    339      0    311      0     13      0     37      0
   EOL                  0   1207      0    171      0    151      0     22      0     21      0      0
   Metal Spacing      216    655      0   1668      0    663      0    218      0     82      0     16
   Recheck             29   7787      0   4621      0    960      0    190      0     71      0     22
   Short                0   2190     81    469     27    470     40    199      1     35      3     22
   eolKeepOut           0   8151      0    625      0    678      0    105      0     11      0      0
   Total wire length = 759131 um.

scripts/drc_bins.py on the router's report (28,897 markers) and ``5_route.odb`` in 10 um bins: the markers rise with
the cell density of the bin, from 30 a bin in the second fifth of the bins by density to 116 a bin in the densest
fifth (density 0.60 to 0.89), and the ten worst bins lie in u_activity's area at x 90 to 130 um, y 0 to 40 um, with
densities up to 0.89:

.. code-block:: text

     density 0.08 to 0.41:   30.0 markers a bin
     density 0.41 to 0.53:   72.3 markers a bin
     density 0.54 to 0.60:   89.4 markers a bin
     density 0.60 to 0.89:  116.0 markers a bin
       307 markers  density 0.86  x 90-100 um  y 20-30 um
       302 markers  density 0.88  x 110-120 um  y 20-30 um

In that window the tree builder placed about 950 of its 3,009 SLVT BUFx24 clock buffers: the 621 design clock gates
drive 8 flops at the median (4 to 298), and the builder gives each gate's net a root buffer and two or more branch
buffers (1,488 buffers below the 487 gates of 16 flops or fewer) and 825 dummy loads in all.

Final stage and picture
-----------------------

``make final`` (fill, final report with extraction, GDS) took 13 minutes. The picture is ``6_final.gds`` drawn by
scripts/gds_picture.py with M4 to M7 shown (GDS layers 40, 50, 60, 70):

.. image:: r11_routed.png
   :width: 700

Clock trees on the routed block, from scripts/clock_report.tcl with the final report's extracted parasitics
(``6_final.spef``, one RC set, so the fast corner carries slow-corner wires):

.. code-block:: text

   func  slow clk_core registers 17121  insertion  465.5 ps (limit 350) MISS  skew 102.7 ps (limit 80) MISS
   func  slow clk_fe   registers  4285  insertion  314.1 ps (limit 350) PASS  skew  49.2 ps (limit 80) PASS
   func  slow clk_reg  registers   673  insertion  383.0 ps (limit 350) MISS  skew  77.8 ps (limit 80) PASS
   shift slow scan_clk registers 22073  insertion  461.6 ps (limit 350) MISS  skew 212.1 ps (limit 80) MISS
   func  fast clk_core registers 17121  insertion  342.1 ps (limit 350) PASS  skew  92.9 ps (limit 80) MISS
   func  fast clk_fe   registers  4285  insertion  216.2 ps (limit 350) PASS  skew  48.5 ps (limit 80) PASS
   func  fast clk_reg  registers   673  insertion  278.4 ps (limit 350) PASS  skew  75.9 ps (limit 80) PASS
   shift fast scan_clk registers 22073  insertion  340.5 ps (limit 350) PASS  skew 182.4 ps (limit 80) MISS

Whole sign-off run
------------------

``signoff run signoff/oba.toml --record -j 10`` (signoff 1.6d) on the final database, 54 minutes, recorded in
runs/signoff.csv: **SIGNOFF FAIL**, 21 checks passed, 8 failed (routing, ir, drc, lvs, slack, clocks, electrical,
constrained), 5 not applicable (frozen, antenna, rebuilt, levels, record: the first record). The mode constraints of
that run were an earlier draft, never committed, of those of commit efd4bc6.

.. code-block:: text

   PASS  lock size design structure bench placement grid coverage equiv crossings corners macros power
         gatesim rtl mutants exceptions sdc parasitics goals faults
   FAIL  routing      4 of 40 items passed      17,263 router markers, 2,596 shorts (one routing pass)
   FAIL  drc          3 of 16 items passed      661 deck markers: 209 M6.W.2 and 42 V7.M7.EN.1 at the grid's
                                                M5-to-M8 via stacks, 410 from the unfinished route
   FAIL  lvs          6 of 7 items passed       1,567 shorts
   FAIL  ir           0 of 2 items passed       VDD 7.97% (55.8 mV), VSS 13.93% (97.5 mV), at the east SRAMs
   FAIL  slack        47 of 51 items passed     setup -10.3 ps at SS in func and capture (7 endpoints),
                                                hold -6.6 ps at FF in func and capture (2 endpoints, from fe_valid)
   FAIL  clocks       19 of 24 items passed     the controllers' 7 registers hang on the clock ports with no
                                                tree (the port buffers taken out); their clock slew 93.6 ps at TT
   FAIL  electrical   9 of 19 items passed      55 to 88 pins over the 0.32 ns slew limit (one BUFx10 with about
                                                90 loads); scan_clk, scan_in[24], scan_in[50] without port buffer
   FAIL  constrained  18 of 26 items passed     scan_in and scan_out had no budget in func and capture, scan_out
                                                was an unconstrained endpoint in shift; capture crossings (tool row)
   figures: power_mw=110.36 wire_length_um=759131 cell_area_um2=17586 setup_slack_ns=-0.010332
            hold_slack_ns=-0.006625 timed_endpoints=115970 slicer_cycles=50002

Power on the workload (64.8 us of the bench's workload run on the final netlist, extracted parasitics, typical
corner): 110.4 mW, of which the 18 SRAMs 78.9 mW (Liberty's figures and 1.5 mW each), clock 17.0 mW, registers
12.3 mW, logic 2.2 mW, leakage 2.8 mW.

The shift mode's timing reports held only the controllers' own registers: the shift constraints held scan_en and
the controllers' gates' SE pins at 1, and OpenSTA passes no rising edge through a clock gate whose SE is a constant
1, so no scan flop was clocked in shift and the shift slack "passed" with no scan path timed. The constrained
check's unconstrained scan_out endpoints in shift showed it.

Mode constraints judged again
-----------------------------

The mode constraints were then mended (commit efd4bc6): in shift, scan_en is held at the scan flops' SE
pins and the controllers' gates keep free ENA and SE inputs, bounded across clocks, so scan_clk reaches every
register; register-to-register paths into D pins, which SE deselects while shifting, have no hold check there. In
func and capture scan_in joins the static test inputs and each scan_out port is timed against its own chain's clock
(flow/sdc/oba_scan_out.tcl), with a [[timing.port]] entry in signoff/oba.toml that gives scan_out that budget
outside shift (without it sdc failed output_delay/func and output_delay/capture). Two intermediate versions were
seen to fail and were not kept: scan_out against
clk_core alone made the clk_fe and clk_reg chains into unlisted crossings (crossings 15 of 18), and a hold exception
to every D pin in shift cut the hold of 96 input ports (constrained: port_hold, in the early run). ``signoff run
--only slack,constrained,exceptions,sdc,clocks -D`` (default database, the same routed block) with the mended
constraints:

.. code-block:: text

   PASS  crossings    18 of 18 items passed       (run with --only crossings,... before the last change)
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          32 of 32 items passed       with scan_out's [[timing.port]] budget outside shift; 30 of 32
                                                  before that entry (output_delay/func, output_delay/capture)
   OPEN  constrained  25 of 26 items passed       crossings/capture, the tool row
   OPEN  clocks       21 of 27 items passed       tree/* and slew/* as in the whole run, all in pending
   FAIL  slack        58 of 63 items passed
         setup/func/SS and setup/capture/SS: -10.3 ps, 7 endpoints (unchanged)
         hold/func/FF and hold/capture/FF: -6.6 ps, 2 endpoints from fe_valid (unchanged)
         hold/shift/FF: -10.3 ps, 3 endpoints: res_tready to u_result_stream.skid_valid and res_tvalid (D pins,
         under the tester's port budget), and one scan link, low_word[44] to u_config_core.shadow[107]/SI, -2.0 ps
   shift, worst setup / hold: SS +573.4 / +15.4 ps, TT +674.5 / +0.1 ps, FF +729.0 / -10.3 ps

In the first whole run the shift figures (hold +51.5 ps at SS, +19.7 ps at FF) came from the controllers' registers
alone; now 24,682 hold endpoints are timed in shift at the fast corner, and the scan links pass but one by 2.0 ps.
Shift hold at the typical corner is +0.1 ps.
The early run that CI makes (``make early``, global placement) passes lock, placement, exceptions and sdc with the
mended constraints, and constrained is open on the capture tool row alone.

Tree-step trials after the run (not in the flow)
------------------------------------------------

Two trials of the tree step on a copy of the placed block (``make orfs-do-4_1_cts`` into a scratch folder, 4 threads
against the flow's 8) tried the fixes for the clocks and port-buffer items: the controllers' registers keep the
builder's port buffers and only the multiplexer's input moves onto the port's net, scan_in and scan_clk get port
buffers, and, in the first trial only, each SRAM's buffer is fed one tree level higher. The multiplexer move and
the pruning ran as meant (one input moved and two buffers taken out per port). Both trials began hold repair at -81
and -83 ps, at SRAM write-data pins, against -58 ps in run r11's tree step, and were stopped before the repair
ended; the cause was not found, so none of these changes is in the flow.
