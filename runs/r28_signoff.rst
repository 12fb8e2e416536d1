Run r28: the four design mends, one make signoff call from an empty build folder
================================================================================

Commit 0e245fb mends four defects of run r26's design (design review rows 33 to 36): window banks stranded by a
disabled channel or a cut-short capture, ANALYSED and BURSTS counting a record before it left the pins, scan_en
acting in functional operation, and rst_reg_n resetting the register file under a COMMIT that was still being
copied. The RTL, synthesis and scan steps changed, so ``make signoff SIGNOFF_CORES=14`` ran in one call from an empty
build folder in a clean clone at that commit, from 00:30 to 03:25 (2 h 55 min). The bench of that commit is the one
before the new tests (commit 3fd18ec added them); the sign-off run at commit f0f64d0 below judged the same
database with them.

Flow, synthesis to the final stage
----------------------------------

=============================== ============== ===========================================================
Stage                           Elapsed        Result
=============================== ============== ===========================================================
Synthesis                       3 min 34 s     100,021 cells (sign-off's count; 99,315 in run r26)
Floorplan                       1 min 51 s     22,123 scan flops, 623 clock gates on the qualified enable
Global placement (4 threads)    16 min 22 s
Resize, detailed placement      2 min 09 s
Clock trees (14 threads)        15 min 29 s    2,971 hold buffers (2,993 in run r26); slack +15.1 / +2.0 ps
Global routing (14 threads)     20 min 22 s    no overflow; 559 repair buffers (25), 1,606 hold buffers
Detailed routing (12 threads)   41 min 35 s    no violation after the seventh pass; peak 42.7 GB
Flavour ECO                     about 4 min    2 swaps
Fill, final report, GDS         about 6 min
=============================== ============== ===========================================================

The flow reached the GDS at 02:24, 1 h 54 min after the start. Detailed routing now runs on 12 threads (commit
0e245fb): its peak fell from 44.0 GB (run r26, 14 threads) to 42.7 GB, and the route took 4 min longer.

========= ============ ==============
Iteration Violations   Elapsed
========= ============ ==============
0         28,835       15 min 02 s
1         3,410        15 min 17 s
2         1,948        6 min 28 s
3 to 6    6, then 0    about 4 min
========= ============ ==============

Wire length is 734,104 um (730,885 um in run r26), with 1,073,938 vias.

Global routing's repair found 176 slew violations on estimated wires (25 repair buffers in run r26) and inserted 559
buffers in 164 nets. The new scan enable net (the kit AND of test_mode and scan_en, with 22,123 scan flops and 834
clock gates behind it) is the largest net of the block, and its tree was split again for the fanout limit. One of
the buffers that this repair left, fanout19111 (BUFx2, SLVT), drives 64 loads of the estimator, and sign-off finds
their slew over the limit (below).

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL oba (not signed off): 25 passed; failed: rtl, crossings, electrical, rebuilt; open: constrained;
   not applicable: frozen, antenna, levels, record

- crossings: three crossings had no entry, scan_en into each clock controller's two-flop synchronizer, because the
  crossings now run with scan_en free (only test_mode held); and the load and remote-access synchronizers in clk_reg
  are now cleared by the register port's reset, which takes reset_age[0], a register of the port's new reset
  staging, so they need it as gated_by. The configuration lists both (commit f0f64d0); the check then passes,
  19 of 19, on this database.
- electrical: slew over 0.32 ns on one net of the scan enable's tree, 65 pins at SS (worst 0.446 ns at
  u_estimator.trim_i[1]$_DFFE_PP_/SE) and 30 at TT, in all three modes. The driver, fanout19111, is already SLVT, so
  the flavour ECO cannot mend it, and a larger cell needs new wires. The net is constant in every mode. It stands in
  signoff/pending with this cause.
- rtl: 6,898 of 22,311 registers' next states differ from the RTL or are not matched (1,168 differ, 5,730 are not
  matched, most in u_activity, u_analysis, u_estimator and u_frame_store), and 18 address inputs of
  u_estimator.u_coef_ram. The same comparison on this database fails alike with ``hold = { scan_en = 0 }`` (run r26's
  setting), with test_mode and scan_en held, and with test_mode, ``ICG*/SE`` and ``SDF*/SE`` held at 0, so the scan
  enable cell, which the RTL reading takes as a black box, is not the cause. On the floorplan-stage database of this
  run (``-D final=build/oba/results/asap7/oba/base/2_floorplan``: the synthesized netlist with its scan flops, before
  any buffer, tree or route) it fails alike, 6,866 registers, so the difference arises in synthesis or in the check's
  reading of the RTL, not in the physical flow. equiv (final netlist against the
  synthesized one) and gatesim pass. The cause was not found in this session; the items stand in signoff/pending.
- rebuilt: views/ held run r26's timing models. ``make views docs CLOSING_RUN=r28`` rebuilt them, doc/pins.rst and
  doc/exceptions.rst from this database; the LEF is unchanged.
- Passed: slack (63 of 63), equiv (6 of 6, with only test_mode held, so scan_en is free at both netlists), gatesim
  (24 of 24), power, ir, drc, lvs, routing, clocks, sdc, exceptions, macros, placement and the others.

=========================== ================ ================ ================ ================
Worst slack (ps)            SS               TT               FF               Run r26 (SS/TT/FF)
=========================== ================ ================ ================ ================
Setup, func and capture     +33.2            +139.2           +193.7           +34.2/+174.8/+229.3
Hold, func and capture      +39.1            +21.2            +7.0             +37.9/+21.1/+5.2
Setup, shift                +574.6           +676.3           +730.0           +571.8/+675.0/+728.8
Hold, shift                 +12.9            +15.4            +7.0             +16.8/+14.1/+5.2
=========================== ================ ================ ================ ================

Other figures: clock slew 51.0 ps, static drop 1.84% (12.9 mV) on VDD and 2.70% (18.9 mV) on VSS, power on the
workload 116.1 mW (SRAMs 78.9 mW, clock network 22.6 mW, registers 12.4 mW, logic 2.2 mW, leakage 2.7 mW), 104,723
placed standard cells, standard-cell area 17,236.5 um2, DRC and LVS clean. Timed endpoints fell from 164,940 to
142,377 and excepted ones from 89,369 to 41,759, because the scan flops' SE pins are now constant in func and capture,
so their scan inputs are no longer timed there.

Own checks
----------

``own checks: 8 passed, 1 open, 3 failed`` at commit 0e245fb:

- reset_unknowns and its fault: the four-state bench named the net reg_rst_n, which synthesis now merges into the
  register port's reset staging, so it did not compile. The bench checks the port's own reset instead (commit
  55f4833); on this synthesis it gives XSIM PASS and catches its planted fault.
- floorplan: the starting utilization is 53.04% (31,185 um2 of synthesized cells and macros over a 58,799 um2 core)
  against the check's 52.5 to 53.0%. The outline is frozen and the mends added about 700 cells. It stands open in
  signoff/pending (floorplan/outline/utilization); every other floorplan, pin, layer, supply and scan item passes.
- clock_tree (open) on the closing database's extracted parasitics:

.. code-block:: text

   func  slow clk_core registers 17124  insertion  546.5 ps (limit 350) MISS  skew  79.1 ps (limit 80) PASS
   func  slow clk_fe   registers  4330  insertion  308.3 ps (limit 350) PASS  skew  44.1 ps (limit 80) PASS
   func  slow clk_reg  registers   675  insertion  406.3 ps (limit 350) MISS  skew 101.4 ps (limit 80) MISS
   shift slow scan_clk registers 22123  insertion  603.3 ps (limit 350) MISS  skew 129.2 ps (limit 80) MISS
   func  fast clk_core registers 17124  insertion  369.6 ps (limit 350) MISS  skew  51.4 ps (limit 80) PASS
   func  fast clk_fe   registers  4330  insertion  208.1 ps (limit 350) PASS  skew  44.6 ps (limit 80) PASS
   func  fast clk_reg  registers   675  insertion  280.6 ps (limit 350) PASS  skew  71.7 ps (limit 80) PASS
   shift fast scan_clk registers 22123  insertion  384.7 ps (limit 350) MISS  skew  71.7 ps (limit 80) PASS

clk_reg's skew is back over 80 ps (39.6 ps in run r26). The tree step's log names the cause: ``leaf net
clknet_leaf_15_reg_clock_regs also feeds a buffer and keeps its arrival WC 344.9, BC 240.0 ps``. That leaf also feeds
max_length15552, a long-wire repair buffer, so the leaf balance leaves it alone (design review row 28) and its 24
flops stay about 80 ps ahead of the latest leaf (WC 425.3 ps). Shift skew carries that spread on top of the scan legs'
(``scan leg of clk_fe outside its goal by WC -19.7, BC 20.6 ps``, as in run r26).

Scan shift simulation on all 52 chains, SLVT share, the pulse simulation and every planted fault other than
reset_unknowns' passed.

Gate-level runs with scan_en high, before the mend
--------------------------------------------------

``signoff run --only gatesim`` with the new bench on the synthesized netlist and the floorplan-stage netlist (scan
flops in, chains not yet stitched) of the RTL before the mend (commit 4ebd28a) fails the grants run with
``+scan_en=1`` from all four starts on both netlists (``BENCH FAIL: stream: occupancy record 10001b2000000000 ...
differs from occ.hex record 0`` on the synthesized one, ``BENCH FAIL: res_tvalid is 1 while rst_core_n is low`` on
the other), as the config, config2 and regs runs fail there for the other three defects. On this database the same
runs pass (gatesim 24 of 24 in the sign-off run at commit f0f64d0, below).

Sign-off at commit f0f64d0
--------------------------

``signoff run signoff/oba.toml -j 12 --out build/signoff/final -D final=build/oba/results/asap7/oba/eco/6_final``
on this database, in its clone brought to commit f0f64d0 (views and pin list rebuilt, crossing entries added, the
misses above in signoff/pending), 03:52 to 04:27, beside the own checks and, from 04:12, a CI dry run:

.. code-block:: text

   SIGNOFF OPEN oba (not signed off): 28 passed; open: rtl, electrical, constrained; not applicable: frozen,
   antenna, levels

Nothing failed outside the pending list. gatesim passed 24 of 24 with the new bench (the stranded-bank inputs, the
held-record reads and the grants run with scan_en held high), equiv 6 of 6 with only test_mode held, crossings 19
of 19, rebuilt 7 of 7 and faults 2 of 2 (the pulse simulation's and the crossing simulation's planted faults).

``make own-checks`` at the same commit: ``own checks: 13 passed, 1 open, 0 failed``. reset_unknowns passes with the
mended bench, floorplan passes with its one open item (the starting utilization), config_crossing and its planted
fault pass, and clock_tree is open at the figures above.

CI dry run
----------

``.ci/run`` with an empty HOME in a clean clone at commit f0f64d0 passed (``ci: 2 passed, 0 failed``) in 23 min 38 s,
04:12 to 04:36, its first quarter beside the sign-off run above. An earlier dry run at commit befb724 had failed on
the four-state bench's reg_rst_n (fixed in 55f4833), and one at 55f4833 on the starting utilization, which the
floorplan check now keeps open through signoff/pending.

Picture
-------

runs/r28_routed.png is the closing database's GDS drawn by scripts/gds_picture.py with M3 and M4 shown (GDS layers
30 and 40, 900 pixels wide).

Next
----

- The scan enable tree: global routing's repair should size the buffers it inserts for the fanout limit, or the
  route ECO replace fanout19111, so that the SE net meets the slew limit.
- clk_reg: a leaf that feeds a repair buffer could be balanced by delaying its registers' branch alone, or the
  long-wire repair kept off leaf nets.
- The starting utilization: about 22 um2 less synthesized area brings it back to 53.0% in the frozen outline.
