Run r25: release run, one make signoff call from an empty build folder
=======================================================================

Run r24 left two causes to fix in the flow before detailed routing. clk_reg's leaves spread from 311 to 418 ps at the
slow corner (skew 107.6 ps, and the hold miss that the ECO had to mend), and one cloned clock gate's test enable ran
214 um from its driver and broke the slew limit once routed. The tree step now balances clk_reg's leaves with delay
cells and puts repeaters on distant clock gate inputs (doc/plan.rst, Clock trees). With those changes, ``make
signoff SIGNOFF_CORES=14`` ran in one call from an empty build folder in a clean clone at commit 84655af, from 02:38
to 05:17 (2 h 39 min): every flow stage, the flavour ECO, the hand-off views, ``signoff run --record`` and the own
checks.

Tree step trials
----------------

The change was tried four times on run r24's placed block (the tree step alone, placement estimates), and the plan's
leaf balance was read by a reviewer who saw only the requirements, the architecture, the earlier review, the plan and
the change. Its five findings are rows 28 to 32 of the design review.

================================= ================ ================ ================ ================
Tree step (slow / fast corner)    Run r24          First trial      Fourth trial     Run r25
================================= ================ ================ ================ ================
clk_reg skew                      112.0 / 91.0 ps  95.5 / 61.9 ps   28.8 / 25.9 ps   28.8 / 25.9 ps
clk_reg insertion                 449.2 / 312.9 ps 517.3 / 334.3 ps 460.4 / 309.8 ps 460.4 / 309.8 ps
Shift skew, all scan flops        120.3 / 91.5 ps  90.2 / 53.4 ps   87.6 / 53.3 ps   87.6 / 53.3 ps
Hold buffers of the tree step     3,053            not reached      2,941            2,941
================================= ================ ================ ================ ================

In the first trial the far sinks of one leaf (the clk_reg reset synchronizer's two flops) took their feed from a
leaf net that the balance then delayed, and came out 68 ps late. The third trial stopped reading the constraints
again after the balancing: with the scan data pins' hold exception in place, the mean arrival's path tags list
22,000 pins, and that reading had not ended after 12 minutes when the trial was stopped. The fourth trial is the
committed flow, and run r25 repeated it exactly.

Flow, synthesis to the final stage
----------------------------------

=============================== ============== ===========================================================
Stage                           Elapsed        Result
=============================== ============== ===========================================================
Synthesis                       2 min 57 s     99,315 cells (sign-off's count)
Floorplan                       1 min 17 s
Global placement (4 threads)    13 min 26 s
Resize, detailed placement      1 min 44 s
Clock trees (14 threads)        13 min 04 s    2,941 hold buffers; 15 gate input repeaters
Global routing (14 threads)     20 min 16 s    no overflow; 504 slew buffers, 1,651 hold buffers
Detailed routing (14 threads)   35 min 56 s    no violation after the fifth pass; peak 44.2 GB
Flavour ECO                     3 min 15 s     7 swaps; one shift hold link left at -11.2 ps in its session
Fill, final report, GDS         about 7 min
Hand-off views                  13 min
Sign-off run (14 threads)       26 min
Own checks                      18 min
=============================== ============== ===========================================================

The detailed router, with nothing heavy beside it:

========= ============ ============== ===========================
Iteration Violations   Elapsed        Run r24
========= ============ ============== ===========================
0         29,377       11 min 52 s    29,635 in 10 min 43 s
1         3,267        12 min 57 s    3,191 in 13 min 31 s
2         2,003        5 min 56 s     1,955 in 5 min 10 s
3         58           2 min 56 s     38 in 2 min 28 s
4         0            16 s           3 in 14 s
========= ============ ============== ===========================

Wire length is 731,028 um (730,144 um in run r24), with 1,070,267 vias, and the antenna check found no violation.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL oba (not signed off): 26 passed; failed: slack, electrical, rebuilt; open: constrained;
   not applicable: frozen, antenna, levels, record

- slack: one scan link misses hold in shift, ``hold/shift/SS: -0.010003 ns ... scan_in[49] to
  u_reg_port.remote_write_data[13]$_DFFE_PP_/SI`` and -3.6 ps at TT (+2.2 ps at FF).
- electrical: ``nothing fails under the pending row oba:electrical:slew/*: remove the row``. Run r24's slew pin
  passes, so the row is taken out. Every slew, capacitance and port buffer item passes.
- rebuilt: views/ still held run r24's timing models. ``make views docs`` rebuilt them and doc/pins.rst from this
  database (commit d3bf3b5).
- constrained: the capture crossings tool row, unchanged. The check was also run alone on run r24's closing
  database at the start of this session (``--only constrained``), with the same result.

=========================== ================ ================ ================ ================
Worst slack (ps)            SS               TT               FF               Run r24 (SS/TT/FF)
=========================== ================ ================ ================ ================
Setup, func and capture     +29.9            +169.7           +223.8           +24.1/+176.5/+229.6
Hold, func and capture      +37.4            +20.4            +5.7             +34.3/+17.0/+4.2
Setup, shift                +570.7           +674.3           +728.2           +571.8/+675.0/+728.8
Hold, shift                 -10.0            -3.6             +2.2             +32.3/+18.3/+4.2
=========================== ================ ================ ================ ================

Other figures: clock slew 45.7 ps at TT (53.1 ps in run r24), static drop 1.95% on VDD and 2.71% on VSS, power on
the workload 116.3 mW, 103,982 placed standard cells, standard-cell area 17,192.5 um2, DRC and LVS clean.

The hold miss
~~~~~~~~~~~~~

u_reg_port.remote_write_data[13] is the first flop of chain 49 and sits with the modem table's write data at the
east edge. In shift it is among clk_reg's latest flops, and the clk_reg scan leg's delay cells come out about 12 ps
late at the slow corner, since the legs cannot match both corners (doc/plan.rst, Clock trees). scan_in's minimum
input delay counts from scan_clk's mean arrival, so the link's hold margin is the spread between that flop and the
mean, less the receiver and its wire. The flow's constraints give the functional inputs 15 ps of hold margin below
sign-off's, but not scan_in, so global routing's repair found the link met on estimated wires. The flavour ECO saw
it at -11.2 ps on its own extraction and found no swap: the receiver is RVT already, and the ECO does not make a
capture clock earlier. In run r24 every shift link had at least +32.3 ps at the slow corner. The fix is to give scan_in the same 15 ps margin
in the flow's constraints; that file is an input of synthesis, so the fix needs a full rebuild and was not run here.

Own checks
----------

``own checks: 11 passed, 1 open, 0 failed``. The clock report on the closing database's extracted parasitics:

.. code-block:: text

   func  slow clk_core registers 17121  insertion  539.7 ps (limit 350) MISS  skew  73.9 ps (limit 80) PASS
   func  slow clk_fe   registers  4285  insertion  314.8 ps (limit 350) PASS  skew  33.2 ps (limit 80) PASS
   func  slow clk_reg  registers   673  insertion  438.9 ps (limit 350) MISS  skew  38.8 ps (limit 80) PASS
   shift slow scan_clk registers 22073  insertion  577.2 ps (limit 350) MISS  skew  93.3 ps (limit 80) MISS
   func  fast clk_core registers 17121  insertion  368.4 ps (limit 350) MISS  skew  48.5 ps (limit 80) PASS
   func  fast clk_fe   registers  4285  insertion  205.6 ps (limit 350) PASS  skew  29.4 ps (limit 80) PASS
   func  fast clk_reg  registers   673  insertion  294.7 ps (limit 350) PASS  skew  31.1 ps (limit 80) PASS
   shift fast scan_clk registers 22073  insertion  381.2 ps (limit 350) MISS  skew  48.5 ps (limit 80) PASS

clk_reg's skew fell from 107.6 to 38.8 ps at the slow corner and shift's from 132.9 to 93.3 ps; clk_reg's insertion
rose from 419.1 to 438.9 ps. SLVT share is 6.4% (6,651 of 103,982), the floorplan and scan checks pass on the
routed block, the scan shift simulation passes on all 52 chains, and the pulse simulation gives PULSE PASS.

Release run
-----------

``signoff run signoff/oba.toml --release -j 10 --out build/signoff/release`` on this database at commit d3bf3b5,
with the views rebuilt (05:19 to 05:51):

.. code-block:: text

   SIGNOFF FAIL oba (not signed off): 29 passed; failed: slack, constrained; not applicable: frozen, antenna,
   levels

Under the release bars the two open items fail, the shift hold link and the capture crossings tool row; every other
check passed, rebuilt included (7 of 7).

Picture
-------

runs/r25_routed.png is the closing database's GDS drawn by scripts/gds_picture.py with M3 and M4 shown (GDS layers
30 and 40, 900 pixels wide).

Next
----

- Give scan_in the functional inputs' 15 ps hold margin in the flow's constraints and rebuild.
- Shift skew at the slow corner: the scan legs need a delay that scales between corners like the trees' wires (a
  ratio of 1.36) rather than like the delay cells (1.66 to 1.98).
