Run r26: release run, scan_in's hold margin, one make signoff call from an empty build folder
=============================================================================================

Run r25 missed hold in shift on one link, scan_in[49] into u_reg_port.remote_write_data[13]$_DFFE_PP_/SI, by 10.0
ps at SS and 3.6 ps at TT. Its cause was in the flow's constraints: the functional inputs are repaired against a
minimum input delay 15 ps below sign-off's, but scan_in had none, so global routing's repair found the link met on
estimated wires (runs/r25_signoff.rst). Commit d64fac9 gives scan_in the same 15 ps margin and changes nothing else.
The constraints are an input of synthesis, so ``make signoff SIGNOFF_CORES=14`` ran in one call from an empty build
folder in a clean clone at that commit, from 06:00 to 08:46 (2 h 46 min): every flow stage, the flavour ECO, the
hand-off views, ``signoff run --record`` and the own checks.

Flow, synthesis to the final stage
----------------------------------

=============================== ============== ===========================================================
Stage                           Elapsed        Result
=============================== ============== ===========================================================
Synthesis                       3 min 46 s     99,315 cells (sign-off's count)
Floorplan                       1 min 34 s
Global placement (4 threads)    14 min 40 s
Resize, detailed placement      2 min 11 s
Clock trees (14 threads)        16 min 01 s    2,993 hold buffers (2,941 in run r25)
Global routing (14 threads)     23 min 57 s    no overflow; 25 repair buffers, 1,655 hold buffers
Detailed routing (14 threads)   37 min 23 s    no violation after the seventh pass; peak 44.0 GB
Flavour ECO                     about 3 min    6 swaps
Fill, final report, GDS         about 6 min
Hand-off views                  about 11 min
Sign-off run (14 threads)       about 27 min
Own checks                      about 18 min
=============================== ============== ===========================================================

The flow reached the final stage at 07:49, 1 h 49 min after the start. The stages took a little longer than run
r25's; a CI dry run (8 and 10 threads) shared the machine from 08:13 to 08:38, during the sign-off run and the own
checks. The tree step's scan legs came out as in run r25 (``scan leg of clk_fe outside its goal by WC -17.2, BC 19.9
ps``; clk_reg's WC -11.9, BC 13.0 ps).

The detailed router, with nothing heavy beside it:

========= ============ ============== ===========================
Iteration Violations   Elapsed        Run r25
========= ============ ============== ===========================
0         29,251       13 min 06 s    29,377 in 11 min 52 s
1         3,188        12 min 45 s    3,267 in 12 min 57 s
2         1,990        5 min 53 s     2,003 in 5 min 56 s
3         65           2 min 26 s     58 in 2 min 56 s
4         5            18 s           0 in 16 s
5         5            6 s            -
6         0            41 s           -
========= ============ ============== ===========================

Wire length is 730,885 um (731,028 um in run r25), with 1,069,226 vias, and the antenna check found no violation.

The flavour ECO reads the flow's constraints, so its figures carry the 15 ps margins: it left
u_reg_port.remote_write_data[13]/SI at -1.1 ps in its session, which is +13.9 ps under sign-off's constraints.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL oba (not signed off): 27 passed; failed: slack, rebuilt; open: constrained; not applicable:
   frozen, antenna, levels, record

- slack: every item of every mode and corner passes; the check failed only on the two pending rows of run r25's
  shift hold link, ``nothing fails under the pending row oba:slack:hold/shift/SS: remove the row`` (and TT). The
  rows are taken out (commit 302be2f).
- rebuilt: views/ still held run r25's timing models. ``make views docs CLOSING_RUN=r26`` rebuilt them and
  doc/pins.rst from this database (commit 302be2f).
- constrained: the capture crossings tool row, unchanged; tried again in this run.
- electrical passes (19 of 19), and every other check passes.

=========================== ================ ================ ================ ================
Worst slack (ps)            SS               TT               FF               Run r25 (SS/TT/FF)
=========================== ================ ================ ================ ================
Setup, func and capture     +34.2            +174.8           +229.3           +29.9/+169.7/+223.8
Hold, func and capture      +37.9            +21.1            +5.2             +37.4/+20.4/+5.7
Setup, shift                +571.8           +675.0           +728.8           +570.7/+674.3/+728.2
Hold, shift                 +16.8            +14.1            +5.2             -10.0/-3.6/+2.2
=========================== ================ ================ ================ ================

Other figures: clock slew 45.6 ps at TT, static drop 1.95% (13.7 mV) on VDD and 2.71% (19.0 mV) on VSS, power on the
workload 116.3 mW (SRAMs 78.9 mW, clock network 22.9 mW, registers 12.3 mW, logic 2.2 mW, leakage 2.7 mW), 104,038
placed standard cells, standard-cell area 17,196.6 um2, DRC and LVS clean.

Own checks
----------

``own checks: 11 passed, 1 open, 0 failed``. The clock report on the closing database's extracted parasitics:

.. code-block:: text

   func  slow clk_core registers 17121  insertion  539.7 ps (limit 350) MISS  skew  74.4 ps (limit 80) PASS
   func  slow clk_fe   registers  4285  insertion  315.1 ps (limit 350) PASS  skew  33.6 ps (limit 80) PASS
   func  slow clk_reg  registers   673  insertion  439.5 ps (limit 350) MISS  skew  39.6 ps (limit 80) PASS
   shift slow scan_clk registers 22073  insertion  577.6 ps (limit 350) MISS  skew  94.2 ps (limit 80) MISS
   func  fast clk_core registers 17121  insertion  368.9 ps (limit 350) MISS  skew  49.5 ps (limit 80) PASS
   func  fast clk_fe   registers  4285  insertion  206.0 ps (limit 350) PASS  skew  28.8 ps (limit 80) PASS
   func  fast clk_reg  registers   673  insertion  295.0 ps (limit 350) PASS  skew  31.4 ps (limit 80) PASS
   shift fast scan_clk registers 22073  insertion  381.8 ps (limit 350) MISS  skew  49.5 ps (limit 80) PASS

SLVT share is 6.4% (6,654 of 104,038), the floorplan and scan checks pass on the routed block, the scan shift
simulation passes on all 52 chains, and the pulse simulation gives PULSE PASS.

Release run
-----------

``signoff run signoff/oba.toml --release -j 10 --out build/signoff/release -D
final=build/oba/results/asap7/oba/eco/6_final`` on this database at commit 302be2f, with the views rebuilt and the
stale rows taken out (08:52 to 09:25):

.. code-block:: text

   SIGNOFF FAIL oba (not signed off): 30 passed; failed: constrained; not applicable: frozen, antenna, levels

Under the release bars only the capture crossings tool row fails (``fail crossings/capture: clk_core to clk_fe: no
bound on the paths to u_energy_fifo.u_read_pointer_sync.stage1_q[0]$_SDFF_PN0_/D ...``). Every other check passed,
slack (63 of 63), electrical (19 of 19) and rebuilt (7 of 7) included. The first part of run r27's synthesis and
placement shared the machine with it.

Picture
-------

runs/r26_routed.png is the closing database's GDS drawn by scripts/gds_picture.py with M3 and M4 shown (GDS layers
30 and 40, 900 pixels wide).

Next
----

- Shift skew at the slow corner: the scan legs need a delay that scales between corners like the trees' wires (a
  ratio of 1.36) rather than like the delay cells (1.66 to 1.98). The fit now makes the largest miss over the two
  corners smallest, which leaves the legs about 17 ps late at SS and 20 ps early at FF; at FF shift skew (49.5 ps)
  equals clk_core's, so the legs' early side costs nothing there, and a fit that weighs each corner's miss against
  that corner's room under 80 ps would move the legs towards SS. Not yet tried.
