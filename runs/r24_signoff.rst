Run r24: rebuilt from an empty build folder, routed clean, flavour ECO and sign-off
=====================================================================================

The machine's build folder was empty at the start of this run (a new machine), so ``make signoff
SIGNOFF_CORES=14`` ran every stage from synthesis at commit 4d6d9f3, the flow of run r23, in one call from 19:25.
It routed clean, built the hand-off views and ran sign-off and the own checks on the route stage's database. Sign-off
found one hold endpoint and one slew pin short. A flavour ECO on the routed database (flow/scripts/eco_flavour.tcl,
new in this run) then mended the hold miss by threshold-voltage swaps, with no new wire, and ``make signoff`` ran
again on the ECO's final database (CLOSING_VARIANT = eco, now the Makefile's default), with the flow of commit
f009d30.

Flow, synthesis to the final stage
----------------------------------

Wall-clock times from the stage logs (19:25 to 20:58, 1 h 33 min):

=============================== ============== ===========================================================
Stage                           Elapsed        Result
=============================== ============== ===========================================================
Synthesis                       3 min 15 s     99,315 cells (sign-off's count)
Floorplan                       1 min 23 s
Global placement (4 threads)    14 min 24 s
Resize, detailed placement      1 min 54 s
Clock trees (14 threads)        10 min 16 s    3,053 hold buffers; figures as run r23's tree step
Global routing (14 threads)     20 min 33 s    no overflow; 513 slew buffers, 1,749 hold buffers
Detailed routing (14 threads)   34 min 43 s    no violation after the seventh pass
Fill, final report, GDS         6 min 30 s
=============================== ============== ===========================================================

The tree step repeated run r23's figures exactly (clk_core 580.7 ps insertion and 74.5 ps skew at the slow corner on
estimated wires). Global routing's repair did not: run r23's added 586 slew buffers and 1,542 hold buffers, this
run's 513 and 1,749, and the global route's wire is 924,486 um against 929,879 um. Run r23 took 47 minutes there
and this run 20; the cause of the difference was not traced. Use of the routing layers at global routing: M2
38.7%, M3 34.5%, M4 23.3%, M5 8.1%, M6 18.0%, M7 0.1%.

The detailed router (DETAILED_ROUTE_END_ITERATION = 12) ended with **no violation** after its seventh pass, in
33 min 20 s of routing and 34 min 43 s for the stage, peak 42.6 GB, with nothing heavy beside it:

========= ============ ============== ===========================
Iteration Violations   Elapsed        Run r23
========= ============ ============== ===========================
0         29,635       10 min 43 s    29,640 in 28 min 51 s
1         3,191        13 min 31 s    3,134 in 27 min 05 s
2         1,955        5 min 10 s     1,888 in 11 min 33 s
3         38           2 min 28 s     72 in 5 min 32 s
4         3            14 s           3 in 43 s
5         3            5 s            3 in 8 s
6         0            47 s           0 in 1 min 01 s
========= ============ ============== ===========================

Wire length is 730,144 um. Run r23's route, on the same kind of machine, took 1 h 18 min; its first two passes ran
beside other work, and why they took more than twice as long was not measured.

Sign-off of the route stage's database
--------------------------------------

``make signoff`` went on to the hand-off views, ``signoff run signoff/oba.toml --record -j 14`` (27 minutes) and
the own checks. The verdict:

.. code-block:: text

   SIGNOFF FAIL oba (not signed off): 24 passed; failed: routing, lvs, rebuilt; open: slack, electrical,
   constrained; not applicable: frozen, antenna, levels, record

- routing and lvs failed only because signoff/pending still listed rows under which nothing failed: the router left
  no marker and LVS found no short or open. Both rows are removed.
- rebuilt: views/ held run r20's views.
- Hold at the fast corner: -5.4 ps, one endpoint in all three modes, ``u_reg_port.reg_rdata[13]`` to the scan input
  of ``u_reg_port.fe_config[150]``, inside clk_reg. The capture flop's leaf buffer (clkbuf_leaf_10_reg_clock_regs)
  drives 30 flops spread from x = 2.7 to 79.2 um, and its stage takes 107 ps at the fast corner against 46 ps for
  the launch flop's leaf; this spread is also clk_reg's 107.6 ps of skew in the clock report below.
- Slew: one pin, ``clone_1__171154_/SE``, at 0.332 ns (SS) and 0.3234 ns (TT) against 0.32 (0.3194 ns at FF). It is
  the scan-enable input of a cloned clock gate of the clk_reg tree at x = 321 um, fed over 193 um of routed wire by
  one repair buffer (wire18993, BUFx16f RVT) at x = 128 um. The clone comes from the tree step, and global routing's
  repair buffered the scan-enable net only near its source; its 20% slew margin on estimated wires did not cover
  the routed wire.
- constrained: the capture crossings tool row, as before.

Everything else passed: setup in every mode and corner (worst +24.1 ps at the slow corner in func and capture), the
kit's DRC deck (no marker outside the 18 rules that stock blocks break; the deck ran on 126 of 630 windows), the
static drop (VDD 1.95%, 13.6 mV; VSS 2.70%, 18.9 mV, at the east column's error-sum memory; limit 3%), clock slew
(53.1 ps), gate-level simulation, equivalence, RTL match, crossings, parasitics, power (116.3 mW) and the rest.

Own checks: 11 passed, 1 open (clock_tree), 0 failed. The clock report on the route stage's extracted parasitics:

.. code-block:: text

   func  slow clk_core registers 17121  insertion  538.6 ps (limit 350) MISS  skew  73.3 ps (limit 80) PASS
   func  slow clk_fe   registers  4285  insertion  317.3 ps (limit 350) PASS  skew  35.0 ps (limit 80) PASS
   func  slow clk_reg  registers   673  insertion  419.1 ps (limit 350) MISS  skew 107.6 ps (limit 80) MISS
   shift slow scan_clk registers 22073  insertion  616.4 ps (limit 350) MISS  skew 132.9 ps (limit 80) MISS
   func  fast clk_core registers 17121  insertion  367.3 ps (limit 350) MISS  skew  47.8 ps (limit 80) PASS
   func  fast clk_fe   registers  4285  insertion  207.1 ps (limit 350) PASS  skew  30.7 ps (limit 80) PASS
   func  fast clk_reg  registers   673  insertion  304.9 ps (limit 350) PASS  skew  96.0 ps (limit 80) MISS
   shift fast scan_clk registers 22073  insertion  422.6 ps (limit 350) MISS  skew  96.0 ps (limit 80) MISS

Flavour ECO
-----------

The kit draws the SLVT, LVT and RVT flavours of a cell alike but for the implant layers, so a flavour swap moves no
pin and needs no wire. flow/scripts/eco_flavour.tcl (``make eco``, ECO_KIND = flavour) reads the route stage's
database, extracts it at both corners, and for each hold endpoint under 5 ps (flow constraints) tries the cells of
its worst path one flavour slower, then the launch flop's clock driver slower and the capture flop's faster; for
each slew violator it tries the net's driver faster, then that driver's driver. A swap stays only if the endpoint or
pin improves, the block's total hold shortfall does not grow and setup keeps its margin. The session checks that
no cell moved or changed footprint and no net changed its pins, and writes the routed wires unchanged.

Its own timing read the sign-off miss at -5.42 ps (sign-off: -5.418 ps). It kept 11 swaps (log
logs/.../eco/5_4_eco_flavour.log):

.. code-block:: text

   hold launch clock of u_reg_port.fe_config[150]/SI: clkbuf_leaf_11_reg_clock_regs SLVT -> LVT -> RVT
       (-5.42 -> -2.83 -> +4.23 ps)
   hold launch clock of u_ingest.u_decode.settings[264]/SI: clkbuf_leaf_31_fe_clock_regs SLVT -> LVT -> RVT
   hold data of u_reg_port.address[4]/D: input180 LVT -> RVT
   hold launch clock of u_ingest.u_decode.symbol_number[4]/SI: clkbuf_leaf_29_fe_clock_regs SLVT -> LVT -> RVT
   hold data of u_ingest.u_decode.input_valid/D: input169 LVT -> RVT
   hold launch clock of u_frame_store.map_held[74]/SI: clkbuf_leaf_10_clktap_net_1_regs SLVT -> LVT
   slew at clone_1__171154_/SE: wire18993 RVT -> LVT -> SLVT (331.98 -> 323.77 ps at the slow corner)

Worst setup stayed at +24.1 ps. Left under the ECO's 5 ps margin on its own timing: u_reg_port.remote_write_data[13]
at -7.76 ps (sign-off's modes did not list it among their misses before the ECO, and the ECO did not touch its
path), u_ingest.u_square.magnitude_i[5] at +0.70 ps and fe_config[150] at +4.23 ps. The slew pin stays over the
limit: no flavour of that net's cells reaches 320 ps, and a buffer on its wire needs a route.

A trial with the ECO's clock tuning first (OBA_ECO_FLAVOUR_TUNE = 1: 34 leaf swaps and four scan leg delay cells
made faster, none taken out) took clk_reg's skew from 107.6 to 92.6 ps and shift's from 132.9 to 115.4 ps at the
slow corner on the ECO's own timing, neither under 80 ps, and left remote_write_data[13] at -1.97 ps. The flow keeps
the setting off.

The first sign-off run on the ECO's final database (stopped once the cause below was known) passed slack in every
mode and corner (63 of 63 items) and left the slew pin at 0.3238 ns at the slow corner only, but LVS failed on its
gds/wires item: 17 M2 wire ends of the database were missing from the GDS, at places where no swap was made (for
example at 46.734, 5.517 um, net _009780_). In the route stage's GDS the wire there is two paths, one with a 0.036 um
end extension; in the ECO's it was one merged path without it. The ECO session had written its database after
extracting parasitics, and the extraction re-encodes the routed wires. The ECO now lists its swaps
(5_4_eco_swaps.txt) and a second session without extraction (flow/scripts/eco_apply.tcl) applies them to the route
stage's database as written: 7 cells changed flavour (11 steps), and the rewritten GDS has the route stage's shapes at
those points (three M2 shapes at each of the first five reported places, as in the route stage's GDS). The ECO's two
sessions take about 8 minutes and the final stage on its database 6 minutes.

Sign-off of the ECO's database
------------------------------

``make signoff SIGNOFF_CORES=14`` at commit f009d30, with every stage up to detailed routing kept by its key, ran
the ECO's two sessions, the final stage, the hand-off views (18 minutes), ``signoff run --record -j 14`` (27
minutes) and the own checks (23:02 to 00:04):

.. code-block:: text

   SIGNOFF FAIL oba (not signed off): 27 passed; failed: rebuilt; open: electrical, constrained; not applicable:
   frozen, antenna, levels, record

- rebuilt: views/ held the views built from the ECO's first database (the shift models' scan_en arcs differ); they
  were rebuilt from this database (``make views docs``, commit a681e11).
- Slack passes in every mode and corner:

  ======== ========================= ======================
  Mode     Setup SS / TT / FF (ps)   Hold SS / TT / FF (ps)
  ======== ========================= ======================
  func     +24.1 / +176.5 / +229.6   +34.3 / +17.0 / +4.2
  capture  +24.1 / +176.5 / +229.6   +34.3 / +17.0 / +4.2
  shift    +571.8 / +675.0 / +728.8  +32.3 / +18.3 / +4.2
  ======== ========================= ======================

- electrical: the one slew pin, 0.3238 ns at the slow corner (TT and FF now pass); capacitance and fanout pass.
- constrained: the capture crossings tool row.
- Passed: routing (no router violation), LVS (no short, no open, every database wire in the GDS), the kit's DRC deck
  (no marker outside the rules that stock blocks break), static drop (VDD 1.95%, 13.6 mV; VSS 2.70%, 18.9 mV),
  clock slew (53.1 ps) and port skew, gate-level simulation (24 of 24), equivalence and RTL match (6 of 6 each),
  crossings (18 of 18), power (116.3 mW), mutants, coverage, bench and the rest.

Own checks: 11 passed, 1 open (clock_tree), 0 failed. SLVT share 6.4% (6,615 of 104,074 cells). The clock report
on the closing database (three leaf buffers changed flavour; only clk_fe moved, by under 1 ps):

.. code-block:: text

   func  slow clk_core registers 17121  insertion  538.6 ps (limit 350) MISS  skew  73.3 ps (limit 80) PASS
   func  slow clk_fe   registers  4285  insertion  318.0 ps (limit 350) PASS  skew  35.8 ps (limit 80) PASS
   func  slow clk_reg  registers   673  insertion  419.1 ps (limit 350) MISS  skew 107.6 ps (limit 80) MISS
   shift slow scan_clk registers 22073  insertion  616.4 ps (limit 350) MISS  skew 132.9 ps (limit 80) MISS
   func  fast clk_core registers 17121  insertion  367.3 ps (limit 350) MISS  skew  47.8 ps (limit 80) PASS
   func  fast clk_fe   registers  4285  insertion  207.1 ps (limit 350) PASS  skew  30.7 ps (limit 80) PASS
   func  fast clk_reg  registers   673  insertion  304.9 ps (limit 350) PASS  skew  96.0 ps (limit 80) MISS
   shift fast scan_clk registers 22073  insertion  422.6 ps (limit 350) MISS  skew  96.0 ps (limit 80) MISS

Release run
-----------

``signoff run signoff/oba.toml --release -j 10 --out build/signoff/release`` on the same database at commit a681e11
(views rebuilt): ``SIGNOFF FAIL oba (not signed off): 29 passed; failed: electrical, constrained; not applicable: frozen, antenna, levels`` (exit 1). Under the release bars the two open items fail; every other check passed, rebuilt included.

This is not a release run in the full sense: the stages to the route came from one call at commit 4d6d9f3 and the
ECO onwards from a second call at f009d30, not from one call at the release commit.

Picture
-------

runs/r24_routed.png is the closing database's GDS drawn by scripts/gds_picture.py with M3 and M4 shown (GDS layers
30 and 40, 900 pixels wide).

Next
----

- clk_reg's tree: cluster its leaves by location (its leaf buffers drive flops up to 77 um apart), which sets its
  skew, shift's skew and the hold miss that the ECO mended.
- Buffer the cloned clock gates' scan-enable nets at the gate in the flow, before detailed routing.
