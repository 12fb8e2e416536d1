Run r29: the bank-reuse mend and the sign-off items run r28 lost
================================================================

Commit 6a34d1c mends a corner of the bank reuse (design review row 37) and takes the frame store's data words as
before run r28's mend (row 40); commit 16c36d6 gives the scan enable tree slew margin after global routing (row 38)
and gives a clk_reg leaf that also feeds a buffer a buffer of its own for its registers (row 39); commit b53a39f
moves the new bench input into run config2, since the bench has at most twelve runs. ``make signoff
SIGNOFF_CORES=14`` then ran in one call from an empty build folder in a clean clone at b53a39f, from 07:40. It reached
the GDS at 09:25 and the hand-off views at 09:38; its sign-off step, which would have compared run r28's views, was
stopped there. The views and pin list were rebuilt from the closing database (commit a594583), and the first sign-off
run on it found one setup miss, which the flavour ECO now mends (commit e1a2828, below).

Flow, synthesis to the final stage
----------------------------------

=============================== ============== ===========================================================
Stage                           Elapsed        Result
=============================== ============== ===========================================================
Synthesis                       3 min 19 s     100,049 cells; 31,191 um2 of cells and macros (53.05% of the core)
Floorplan                       1 min 19 s
Global placement (4 threads)    12 min 31 s
Resize, detailed placement      1 min 39 s
Clock trees (14 threads)        11 min 35 s    2,988 hold buffers; two clk_reg leaves that feed a buffer get
                                               their own (clkbal_17, 25 registers; clkbal_18, 3 registers)
Global routing (14 threads)     22 min 30 s    no overflow; 549 repair buffers in 153 nets, 1,869 hold buffers;
                                               scan enable tree: 713 resizes on 451 of 678 drivers, worst load
                                               slew 254.3 ps before, 221.1 ps after
Detailed routing (12 threads)   40 min 27 s    no violation after the seventh pass; peak 42.5 GB
Flavour ECO                     about 4 min    5 swaps (hold); 8 at commit e1a2828 (2 of them setup)
Fill, final report, GDS         about 7 min
=============================== ============== ===========================================================

========= ============ ==============
Iteration Violations   Elapsed
========= ============ ==============
0         29,617       13 min 08 s
1         3,428        14 min 19 s
2         2,055        7 min 15 s
3         80           3 min 00 s
4 to 6    3, 3, then 0 about 1 min
========= ============ ==============

Wire length is 739,891 um (734,104 um in run r28), with 1,078,207 vias.

RTL comparison
--------------

Run r28's rtl check failed on its final and floorplan-stage netlists. Each row below is ``signoff run
signoff/oba.toml --only rtl -D final=build/oba/results/asap7/oba/base/1_synth`` on the synthesized netlist of a
clone after ``make synth``: run r26's tree (commit 4ebd28a, with its configuration, ``hold = { scan_en = 0 }``)
with one part of the mend of commit 0e245fb copied in at a time, then the frame store's three changes one at a time.
The mended tree was checked with ``hold = { test_mode = 0 }``.

.. list-table::
   :header-rows: 1
   :widths: 60 10 30

   * - Synthesized netlist of
     - rtl
     - Registers not proved or not matched
   * - The mended RTL with the bank-reuse mend's window capture (b460ec4 with it)
     - fail
     - 6,902 of 22,312
   * - The same, the scan enable cell replaced by a plain AND and run r26's synthesis script
     - fail
     - 6,934 of 22,311
   * - Run r26's RTL
     - pass
     -
   * - Run r26's RTL with the mend's frame store, window capture and ingest decoder
     - fail
     - 6,539 of 22,328
   * - ... with the mend's analysis unit and result stream
     - pass
     -
   * - ... with the mend's register port
     - pass
     -
   * - ... with the mend's frame store alone
     - fail
     - 6,838 of 22,280
   * - ... with the mend's window capture alone
     - pass
     -
   * - ... with the mend's ingest decoder alone
     - pass
     -
   * - ... with the frame store's end word: data told by bit 63 alone, and an end word frees the filling bank
     - fail
     - 6,805 of 22,279
   * - ... with the frame store's header into the filling bank
     - pass
     -
   * - ... with the frame store's flush of a waiting bank
     - pass
     -
   * - ... with the end word freeing the filling bank, data still any word that is not a header
     - pass
     -
   * - The failing end-word netlist with the 35 merged flops whose kept name differs from run r26's netlist renamed
       to run r26's names
     - fail
     - 6,480 of 22,284
   * - Commit 6a34d1c (data words are any word that is not a header)
     - pass
     - (only the two pending rows, which it asked to remove)

Every failing netlist also failed 12 or 18 macro address inputs, and about 210 registers of the netlist and 460 of
the RTL had no partner, where the passing ones had none. Synthesis merges equal registers (the two slicers' scale
factors, for instance), and which name the merged flop keeps moved with the change; renaming those flops back did
not make the check pass, so that is not the cause, and why the check cannot match the netlists with data told by bit
63 alone was not found. Commit 6a34d1c takes data words as run r26 did: an end word then passes as data as well,
but it frees the filling bank in the same cycle, and a freed bank is filled again from its first entry, so what it
wrote there is never read. The bench passes on it (config and config2 end captures with end words).

Clock trees
-----------

The tree step's balance gave two clk_reg leaves that also feed a buffer a buffer of their own for their registers
(``leaf net clknet_leaf_13_reg_clock_regs also feeds a buffer; its 25 registers get their own buffer clkbal_17``, and
3 registers of net15499 onto clkbal_18), and delayed them with the other leaves: clk_reg's skew on the tree step's
estimates is 26.1 ps at WC and 30.1 ps at BC. The own clock report on the closing database (extracted parasitics, 5%
derate), with run r28's and run r26's figures:

.. code-block:: text

   func  slow clk_core registers 17122  insertion  541.5 ps (limit 350) MISS  skew  77.6 ps (limit 80) PASS
   func  slow clk_fe   registers  4320  insertion  322.2 ps (limit 350) PASS  skew  41.5 ps (limit 80) PASS
   func  slow clk_reg  registers   675  insertion  435.5 ps (limit 350) MISS  skew  33.9 ps (limit 80) PASS
   shift slow scan_clk registers 22111  insertion  585.7 ps (limit 350) MISS  skew 104.7 ps (limit 80) MISS
   func  fast clk_core registers 17122  insertion  372.3 ps (limit 350) MISS  skew  58.1 ps (limit 80) PASS
   func  fast clk_fe   registers  4320  insertion  220.4 ps (limit 350) PASS  skew  42.0 ps (limit 80) PASS
   func  fast clk_reg  registers   675  insertion  294.4 ps (limit 350) PASS  skew  26.3 ps (limit 80) PASS
   shift fast scan_clk registers 22111  insertion  384.8 ps (limit 350) MISS  skew  58.1 ps (limit 80) PASS

=============================== ================ ================ ================
Figure                          Run r29          Run r28          Run r26
=============================== ================ ================ ================
clk_core insertion, SS / FF     541.5 / 372.3    546.5 / 369.6    539.7 / 368.9
clk_reg skew, SS                33.9             101.4            39.6
Shift insertion, SS / FF        585.7 / 384.8    603.3 / 384.7    577.6 / 381.8
Shift skew, SS                  104.7            129.2            94.2
=============================== ================ ================ ================

clk_reg's skew is back within 80 ps. clk_core's insertion and shift's insertion and skew are better than run r28's
but not back to run r26's: clk_core by 1.8 ps at the slow corner and 3.4 ps at the fast one, shift by 8.1 ps and
3.0 ps, and shift skew by 10.5 ps. The tree was built again for this placement; the tree step's balance left the
scan leg of clk_fe outside its goal by WC -16.3, BC 16.0 ps (its delay cells cannot match both corners), which sets
most of the shift skew. These stand in signoff/pending as the clock_tree row; no change to the tree was tried for
them in this run.

Scan enable tree and slew
-------------------------

After global routing's repairs, flow/scripts/grt_post.tcl resized 451 of the 678 drivers of the scan enable tree
(713 steps), from a worst load slew of 254.3 ps to 221.1 ps on global routing's parasitics. Eighteen drivers stay
above the 160 ps target (wire-bound, some at BUFx24). On the routed block sign-off's electrical check passes, 19 of
19 items, in every mode and corner (run r28: 65 pins over 0.32 ns at SS).

Setup miss and the flavour ECO
------------------------------

The first sign-off run on this database (commit a594583, stopped after its slack check to make room for the ECO)
passed lock, rebuilt, size, structure, placement, bench, design, grid, equiv, coverage, crossings, lvs, parasitics,
electrical and corners, and failed slack on one endpoint at the slow corner in func and capture::

   fail setup/func/SS: -0.008206 ns (at least 0), u_analysis.u_attribution.distance[3]$_DFF_P_/QN to _172009_/ENA;
   1 of 46885 endpoints miss, by 0.008206 ns in all

The flavour ECO mended hold and slew only. Commit e1a2828 adds setup: each endpoint under OBA_ECO_SETUP_MARGIN (5 ps)
gets its worst path's cells one flavour faster, then its capture clock driver one flavour slower, each swap kept only
if the endpoint gains and the block's hold shortfall does not grow. ``make final`` in the clone at that commit ran
the ECO stage and the final stage again (11 min 43 s):

.. code-block:: text

   eco flavour: setup: 1 endpoints under 5.0 ps
   eco flavour: setup data of _172009_/ENA: _171643_ AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_L (-8.21 -> 4.48; ...)
   eco flavour: setup data of _172009_/ENA: _171643_ AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL (4.48 -> 8.95; ...)
   eco flavour: 8 swaps kept

The hand-off views were rebuilt from the new database (commit d621d78).

Sign-off at commit d621d78
--------------------------

``signoff run signoff/oba.toml --record -j 12 --out build/signoff/final -D
final=build/oba/results/asap7/oba/eco/6_final`` on the database after the ECO, in the clone brought to commit
d621d78 (views from that database), 10:24 to 11:02 (37 min 57 s), beside the own checks until 10:29:

.. code-block:: text

   SIGNOFF OPEN oba (not signed off): 29 passed; open: constrained; not applicable: frozen, antenna, levels,
   record

Only the pending tool row of the capture crossings is open (constrained, 25 of 26 items; tried again here). rtl
passes, 6 of 6: 22,242 of 22,242 registers' next states and 1,858 of 1,858 macro inputs proved equal to the RTL,
with only test_mode held. electrical passes, 19 of 19, the scan enable tree included. gatesim passes 24 of 24 (the
twelve runs, config2 with the bank-reuse input among them, on the synthesized and final netlists from four starts),
equiv 6 of 6, crossings 19 of 19, rebuilt 7 of 7 (views of commit d621d78), mutants 28 of 30 and 16 of 20, coverage
98.3% of lines and 95.5% of branches, faults 2 of 2, drc (0 markers judged), lvs, ir, power, clocks and the others.

=========================== ================ ================ ================ ================
Worst slack (ps)            SS               TT               FF               Run r28 (SS/TT/FF)
=========================== ================ ================ ================ ================
Setup, func and capture     +9.0             +155.7           +211.7           +33.2/+139.2/+193.7
Hold, func and capture      +40.1            +18.9            +2.8             +39.1/+21.2/+7.0
Setup, shift                +587.1           +685.0           +736.1           +574.6/+676.3/+730.0
Hold, shift                 +25.3            +14.3            +2.8             +12.9/+15.4/+7.0
=========================== ================ ================ ================ ================

Other figures: clock slew 43.2 ps, static drop 2.04% (14.3 mV) on VDD and 2.89% (20.3 mV) on VSS, power
on the workload 116.4 mW (SRAMs 78.9 mW, clock network 23.0 mW, registers 12.4 mW, logic 2.2 mW, leakage 2.7 mW),
104,940 placed standard cells, standard-cell area 17,280.2 um2, 100,031 synthesized cells (sign-off's count), SLVT
6.8% (7,127 cells), DRC and LVS clean. The worst hold, +2.8 ps at the fast corner in every mode, is thinner than
run r28's +7.0 ps.

Own checks
----------

``make own-checks`` on the database after the ECO, at commit e1a2828 (its scripts are those of d621d78), 10:09 to
10:29: ``own checks: 12 passed, 1 open, 1 failed``. clock_tree is open at the figures above. Its planted fault
failed: the search for a clk_fe leaf buffer met one of the tree builder's dummy loads (clkload*, no output net) and
stopped with ``invalid command name "NULL"``. Commit 1fa130e skips the dummy loads; ``make clock-report-fails`` then
weakens clkbuf_leaf_51_fe_clock_regs and catches clk_fe's skew miss (283.5 ps). The other eleven checks and faults
were not run again. The floorplan check passes with its one open item (53.05% starting utilization).

CI dry run
----------

``.ci/run`` with an empty HOME in a clean clone at commit b53a39f passed (``ci: 2 passed, 0 failed``) in 19 min
54 s, 07:48 to 08:08, beside this run's placement and clock tree steps.

Picture
-------

runs/r29_routed.png is the hand-off GDS of the closing database (after the ECO) drawn by scripts/gds_picture.py with M3 and M4 shown (GDS layers 30 and 40, 900 pixels
wide).

Next
----

- Shift skew and insertion: the scan legs' delay cells of clk_fe miss their goal by about 16 ps at each corner in
  opposite directions; a leg cell mix per corner, or the leg taken from a point of the tree whose two corners track
  each other, would narrow shift skew toward run r26's.
- The starting utilization: about 28 um2 less synthesized area brings it to 53.0% in the frozen outline.
