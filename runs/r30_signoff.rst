Run r30: clock insertion and shift skew back to run r26's figures
=================================================================

Run r29's own clock report had clk_core's insertion, scan_clk's insertion in shift and shift skew worse than run
r26's. Reading its closing database (extracted parasitics, the clock report's own session) gave two causes:

- Every clk_core register within 19 ps of the latest sat behind the tree builder's padding (delaybuf_*): the latest
  at 541.5 ps at the slow corner and 372.3 ps at the fast one, the latest behind no padding at 522.1 and 360.1 ps.
  The tree step's placement estimates on run r29's tree showed the same (578.0 against 559.0 ps at WC).
- In shift at the slow corner clk_fe's scan flops lay at 544.2 to 585.7 ps and clk_core's at 481.0 to 558.7 ps, 41 ps
  apart in the mean, where the tree step had aimed clk_fe's scan leg at clk_core's mean on placement estimates (and
  missed it by 16.3 ps, since its delay cells cannot match both corners). At the fast corner the two means lay
  1.2 ps apart.

The mends, each in the flow's own stages:

- Commit d1f01c8, the tree step (flow/scripts/clock_balance.tcl): a padding trim for clk_core (OBA_PAD_TRIM_CLOCKS)
  while its latest register lies behind padding, and a split of the latest register's leaf where no padding can go
  (doc/plan.rst, Clock trees). After global routing (flow/scripts/scan_legs.tcl), each scan leg is built again from
  the mix of delay cells that makes scan_clk's skew over all scan flops smallest on global routing's parasitics.
  The shared procedures moved to flow/scripts/clock_procs.tcl. The comments of grt_post.tcl, clock_balance.tcl and
  eco_flavour.tcl no longer tell run r28's and r29's story.
- Commit d921a7d: scan_legs.tcl's cell list as a global variable, since the flow sources its hooks inside a
  procedure. The first global routing of this run stopped there after its repairs.
- Commit 66ba2d5: the flavour ECO reads its swap list's instance names as written (one swap of a cell with an
  escaped name stopped it).
- Commit 69f5c0c: the flavour ECO first tunes the scan legs on the extracted parasitics by flavour swaps
  (OBA_ECO_FLAVOUR_TUNE=legs), and keeps a clock driver's swap only if its registers stay within their domain's
  window of before the swaps. The closing database after the ECO of commit 66ba2d5 had shift skew at 94.3 ps at the
  slow corner, 0.1 ps over run r26's: global routing's estimate, on which the legs had been set, puts clk_core's deep
  tree about 20 ps later against the other domains than the extracted block does.

The stages up to detailed placement are run r29's: their inputs did not change, so the build folder kept them
(``make place``: ``inputs unchanged`` at every stage). ``make route-global`` and ``make final`` ran the tree step,
global routing, detailed routing, the ECO and the final stage on this machine, at the commits above; the last
``make final`` ran the ECO and final stages at commit 69f5c0c.

Flow, clock tree to the final stage
-----------------------------------

=============================== ============== ===========================================================
Stage                           Elapsed        Result
=============================== ============== ===========================================================
Clock trees (14 threads)        19 min 36 s    padding trim: 4 cells out, 1 leaf split, 1 split undone;
                                               2,971 hold buffers
Global routing (14 threads)     29 min 22 s    no overflow; 550 repair buffers in 153 nets, 1,849 hold
                                               buffers; scan enable tree: 718 resizes on 453 of 678
                                               drivers, worst load slew 253.9 ps before, 221.1 ps after;
                                               scan legs set again (below)
Detailed routing (12 threads)   40 min 32 s    no violation after the seventh pass; peak 43.2 GB
Flavour ECO                     about 8 min    9 scan leg swaps; 12 timing and slew swaps
Fill, final report, GDS         about 8 min
=============================== ============== ===========================================================

========= ============ ==============
Iteration Violations   Elapsed
========= ============ ==============
0         29,520       13 min 29 s
1         3,227        14 min 23 s
2         1,925        6 min 31 s
3         53           3 min 22 s
4 to 6    5, 5, then 0 about 1 min
========= ============ ==============

Wire length is 739,631 um (739,891 um in run r29), with 1,076,345 vias.

Clock trees
-----------

The padding trim on the tree step's placement estimates (clk_core, ps):

.. code-block:: text

   round 1: 3 cells out (within the domain's window)     insertion WC 579.1 -> 569.5, BC 396.0 -> 396.0
   round 2: leaf clkbuf_leaf_12_clktap_net_15_regs split insertion WC 567.8, BC 393.5
   round 3: 1 cell out (within the domain's window)      insertion WC 567.0, BC 393.5
   round 4: leaf clkbuf_leaf_11_clktap_net_15_regs split, which made the latest register WC 576.5, BC 403.7 ps;
            undone, and the trim ended

The latest register at the fast corner (u_estimator.u_divider.remaining[0]) lies behind three padding cells above a
subtree of 391 registers whose own arrivals spread from 320.8 to 372.3 ps at the fast corner on run r29's routed
block, so no padding cell above it can go without widening clk_core's skew past the 70 ps bound; the first leaf split
gained 2.5 ps there, the second lost 10.2 ps and was undone. The trim's closing line counts the undone leaf among the
split ones (``took out 4 cells and split 2 leaves``); commit 4b24d29 prints them apart and changes nothing else.

The scan legs after global routing, on global routing's parasitics (ps):

.. code-block:: text

   scan legs: clk_core in shift at WC 529.6 to 602.5, BC 359.0 to 421.1 ps, leg of no cells
   scan legs: clk_fe in shift at WC 584.2 to 623.1, BC 362.7 to 402.0 ps, leg of 16 BUFx2_ASAP7_75t_SL
   scan legs: clk_reg in shift at WC 554.0 to 598.4, BC 364.3 to 391.4 ps, leg of 2 BUFx2_ASAP7_75t_L, 5 BUFx2_ASAP7_75t_SL
   scan legs: shift skew before WC 93.6, BC 62.1 ps
   scan legs: clk_fe from 16 BUFx2_ASAP7_75t_SL to 4 BUFx2_ASAP7_75t_L, 10 BUFx2_ASAP7_75t_SL
   scan legs: clk_reg from 2 BUFx2_ASAP7_75t_L, 5 BUFx2_ASAP7_75t_SL to 4 BUFx2_ASAP7_75t_R, 1 BUFx2_ASAP7_75t_L
   scan legs: shift skew expected WC 73.7, BC 74.0 ps, now WC 72.9, BC 74.4 ps

On the extracted block the legs came out later than global routing's estimate said: the ECO's extraction gave
shift skew 94.2 ps at the worst corner before its leg step and 73.5 ps after nine flavour swaps (four on clk_fe's
leg, L to SL; five on clk_reg's, R to L to SL).

The own clock report on the closing database (extracted parasitics, 5% derate):

.. code-block:: text

   func  slow clk_core registers 17122  insertion  528.3 ps (limit 350) MISS  skew  65.4 ps (limit 80) PASS
   func  slow clk_fe   registers  4320  insertion  322.3 ps (limit 350) PASS  skew  41.5 ps (limit 80) PASS
   func  slow clk_reg  registers   675  insertion  447.2 ps (limit 350) MISS  skew  41.1 ps (limit 80) PASS
   shift slow scan_clk registers 22111  insertion  553.6 ps (limit 350) MISS  skew  73.5 ps (limit 80) PASS
   func  fast clk_core registers 17122  insertion  368.9 ps (limit 350) MISS  skew  55.5 ps (limit 80) PASS
   func  fast clk_fe   registers  4320  insertion  221.7 ps (limit 350) PASS  skew  43.1 ps (limit 80) PASS
   func  fast clk_reg  registers   675  insertion  300.7 ps (limit 350) PASS  skew  26.8 ps (limit 80) PASS
   shift fast scan_clk registers 22111  insertion  381.4 ps (limit 350) MISS  skew  61.2 ps (limit 80) PASS

=============================== ================ ================ ================
Figure (ps)                     Run r30          Run r29          Run r26
=============================== ================ ================ ================
clk_core insertion, SS / FF     528.3 / 368.9    541.5 / 372.3    539.7 / 368.9
clk_core skew, SS / FF          65.4 / 55.5      77.6 / 58.1      74.4 / 49.5
Shift insertion, SS / FF        553.6 / 381.4    585.7 / 384.8    577.6 / 381.8
Shift skew, SS / FF             73.5 / 61.2      104.7 / 58.1     94.2 / 49.5
clk_reg insertion, SS / FF      447.2 / 300.7    435.5 / 294.4    439.5 / 295.0
clk_reg skew, SS / FF           41.1 / 26.8      33.9 / 26.3      39.6 / 31.4
=============================== ================ ================ ================

Each of the five figures that run r29 had worse than run r26 (clk_core's and shift's insertion at both corners,
shift skew at the slow corner) is back at or below run r26's. clk_core's insertion at the fast corner equals run
r26's at the report's resolution of 0.1 ps (368.9 ps), which is not better. Shift skew now meets the 80 ps target at
both corners; at the fast corner it is 3.1 ps wider than run r29's and 11.7 ps wider than run r26's, which the leg
fit trades for the slow corner, where the miss was.

clk_reg's insertion is 11.7 ps later than run r29's at the slow corner and 7.7 ps later than run r26's. One stage of
clk_reg's tree takes more than all of it: the net from wire15503 to clkbuf_0_reg_clock (about 107 um) takes 66.6 ps
at the slow corner in this run and 52.2 ps in run r29, with the same cells at the same places, so the difference
lies in the routed net. clk_reg's insertion misses 350 ps in every run; this change was not mended here.
Sign-off at commit de40390
--------------------------

``signoff run signoff/oba.toml --record -j 12 --out build/signoff/final -D
final=build/oba/results/asap7/oba/eco/6_final`` on the database after the ECO, at commit de40390 (views from that
database), 15:39 to 16:17, beside the own checks until 15:59:

.. code-block:: text

   SIGNOFF OPEN oba (not signed off): 29 passed; open: constrained; not applicable: frozen, antenna, levels,
   record

Only the pending tool row of the capture crossings is open (constrained, 25 of 26 items; tried again here with
signoff 1.6d, and it still fails). rtl passes, 6 of 6: 22,242 of 22,242 registers' next states and 1,858 of 1,858
macro inputs proved equal to the RTL. electrical passes, 19 of 19, the scan enable tree included. gatesim passes
24 of 24, equiv 6 of 6, crossings 19 of 19, rebuilt 7 of 7 (views of commit de40390), mutants 28 of 30 and 16 of
20, coverage 98.3% of lines and 95.5% of branches, faults 2 of 2, drc (0 markers judged, 99,428 in the 17 rules
that stock blocks break too), lvs, ir, power, clocks and the others.

=========================== ================ ================ ================ ================
Worst slack (ps)            SS               TT               FF               Run r29 (SS/TT/FF)
=========================== ================ ================ ================ ================
Setup, func and capture     +13.6            +160.3           +216.5           +9.0/+155.7/+211.7
Hold, func and capture      +35.3            +17.3            +3.6             +40.1/+18.9/+2.8
Setup, shift                +587.6           +685.3           +736.3           +587.1/+685.0/+736.1
Hold, shift                 +35.3            +17.3            +3.6             +25.3/+14.3/+2.8
=========================== ================ ================ ================ ================

Other figures: clock slew 44.0 ps (run r29: 43.2), static drop 2.04% (14.3 mV) on VDD and 2.95% (20.6 mV) on VSS
(run r29: 2.89%, 20.3 mV), power on the workload 116.4 mW (SRAMs 78.9 mW, clock network 22.9 mW, registers 12.4 mW,
logic 2.2 mW, leakage 2.7 mW), 104,896 placed standard cells, standard-cell area 17,276 um2, 100,031 synthesized
cells (sign-off's count), SLVT 6.8% (7,128 cells), DRC and LVS clean. The worst setup path is the one that the ECO
mended in run r29 (u_analysis.u_attribution.distance[3] to a clock gate's enable), this time from -15.2 ps on the
ECO's extraction to +13.6 ps by three data-path swaps. The drop on VSS is 0.05 percentage points from the 3% limit,
at the same clk_core tree buffer as in run r29.

The flavour ECO's own hold figure for scan_in[49] into u_reg_port.remote_write_data[15] stays at -3.1 ps on its
extraction with the flow's constraints, where no flavour swap helps, as it stayed at -5.6 ps in run r29; sign-off's
shift mode passes every hold item on the same database (worst +3.6 ps at the fast corner, on another path). Why the
two differ on this path was not traced.

Own checks
----------

``make own-checks`` on the database after the ECO, at commit de40390, 15:39 to 15:59: ``own checks: 13 passed, 1
open, 0 failed``. clock_tree is open at the figures above; its planted fault (a clk_fe leaf made the kit's weakest)
is caught. The floorplan check passes with its one open item (53.05% starting utilization).

CI dry run
----------

``.ci/run`` with an empty HOME in a clean clone at commit 930b573 passed (``ci: 2 passed, 0 failed``) in 20 min 52 s,
16:17 to 16:38, with nothing else running: 52 s over the 20-minute aim (run r29's dry run: 19 min 54 s, partly
beside that run's placement). Its early run left only the capture crossings tool row open, as before.

Picture
-------

runs/r30_routed.png is the hand-off GDS of the closing database (after the ECO) drawn by scripts/gds_picture.py with
M3 and M4 shown (GDS layers 30 and 40, 900 pixels wide).

Next
----

- clk_core's insertion at the fast corner: the latest register sits behind padding above a subtree of 391 registers
  that spread over 51 ps at the fast corner on run r29's routed block; balancing that subtree's leaves would let
  its padding go.
- clk_reg's far branch: the net from wire15503 to clkbuf_0_reg_clock took 14.4 ps more than in run r29 with the same
  cells; a non-default rule or a fixed layer for that net would hold it.
- The starting utilization: about 28 um2 less synthesized area brings it to 53.0% in the frozen outline.
