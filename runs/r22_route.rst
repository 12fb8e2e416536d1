Run r22: the small clock gates without buffers, routed in full
==============================================================

The flow at commit 80679ab takes run r21's trial setting. Design clock gates of at most 16 flops, all within 20 um
of the gate, drive their flops themselves (OBA_SKIP_GATE_FLOPS and OBA_SKIP_GATE_SPAN in flow/late.mk, read by
flow/scripts/cts_pre.tcl). The tree step and global routing run on 14 threads, as that trial did. Detailed
routing writes its database after each pass (flow/scripts/drt_pre.tcl), so that a route cut short by the end of a
working session keeps its last finished pass.

Stages taken from run r21's trial
---------------------------------

The trial of run r21 built the tree and the global route from run r20's placed block (the same 3_place.odb, sha1
40f4d39c), with the setting given on make's command line and 14 threads. Its stage keys, worked out again from the
present files with the Makefile's formula and the trial's folder, equal the keys that the trial's run wrote
(cts 5525084dbb1fa518, route-global c429c3e239b10e60). So the trial ran on exactly the present content of every
input of those two stages. The setting now stands in flow/late.mk, with the same values, so the trial's tree and
global route are what the flow at commit 80679ab builds. The trial's folder was renamed to the flow's build folder
and the two keys were written for the new content of flow/late.mk. ``make route`` then printed "inputs
unchanged ... kept" for every stage from synthesis to global routing and ran the route stage only.

The tree step's and global routing's figures for this tree are in run r21's record (trial section): 474 gates and
4,362 flops without buffers below them, clk_core's insertion 586.9 ps and skew 66.7 ps on the tree step's estimates,
global-route slack +15.5 / +15.0 ps, one 10 um bin over a density of 0.80 (14 in run r20).

Route
-----

``make route`` (ROUTE_VARS = DETAILED_ROUTE_END_ITERATION=4, 14 threads) started at 06:17 at the beginning of the
working session, with nothing heavy beside it. The first pass repeated run r21's trial exactly (31,317 violations).

========= ============ ============== ============ =====================================================
Iteration Violations   Elapsed        Peak memory  Base flow (runs r18, r19, r21)
========= ============ ============== ============ =====================================================
0         31,317       58 min 00 s    41.4 GB      33,262 after 1 h 18 min (r21)
1         3,233        1 h 16 min 58  44.8 GB      3,808 after 1 h 59 min (r18)
2         2,209        38 min 45 s    (44.8 GB)    2,467 (r18)
3         93           18 min 05 s    (44.8 GB)    81 (r18)
4         12           6 min 22 s     (44.8 GB)    15 (r18, r19)
========= ============ ============== ============ =====================================================

The router ended after its fifth pass, as the route stage asks. The whole stage took 3 h 18 min 40 s, against
4 h 25 min to the same pass in run r19 on this tree step's base setting. The peak was 44.8 GB on the 47 GB
machine, in the second pass. Wire length is 726,323 um. No antenna violation was found (0 nets, 0 pins), so the
route stage's antenna repair did nothing. The fill stage placed its cells in 49 s. This is the project's first
detailed route to finish and write its database. Its own snapshots after each pass are
results/.../drt_snapshots/drt_iter0.odb to drt_iter3.odb (172 MB each).

Markers left by the router
~~~~~~~~~~~~~~~~~~~~~~~~~~

The twelve markers of reports/.../5_route_drc.rpt:

- **Seven M4 metal-spacing markers** (the same kind that stood still in run r19). Each sits at read-data pin 0
  of an SRAM whose south edge abuts another SRAM:
  - the four energy memories of u_ingest.u_energy_store, at y 43.1 and 85.1 um;
  - the error-sum and coefficient memories of the east column, at y 67.0, 88.6 and 130.6 um.

  In the fakeram LEF, that pin's M4 shape (rd_out[0]) lies 0.048 um above the macro's bottom edge. The abutting
  macro's M4 obstruction covers its whole outline, up to the shared edge. The pin therefore stands closer to the
  neighbour's obstruction than M4's spacing rule allows, whatever the router does. The fix is in the floorplan:
  a gap of at least one M4 spacing between macros stacked edge to edge, or an orientation that keeps pin 0 off the
  shared edge. That needs a new placement.
- **One M2 short** between _088329_ and _088533_ at (275.3, 62.2) um.
- **Four M2 end-of-line markers** (one EOL, three keep-out) between net11229 and _073866_ at (51.9, 40.1) um.

Placement picture
~~~~~~~~~~~~~~~~~

.. image:: r22_route_cells.png
   :width: 600

The routed block's standard cells coloured by unit (scripts/layout_picture.py on 5_route.odb: fe side orange and
yellow, activity green, frame store blue, estimator violet, analysis red, stream cyan, clock, repair and other cells
grey), with the macros grey.

ECO on the routed block
-----------------------

``make eco`` started at 09:39 from the route stage's database and marker report, in two sessions.

Edit session (flow/scripts/eco.tcl, 12 minutes)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The session read its own extraction (105,031 nets) into both corners.

Before repair:

- worst setup slack +18.8 ps, worst hold slack -7.5 ps;
- nine slew misses of up to 3.7 ps, on the loads of one repair buffer (_120642_/A and its neighbours).

The clock tuning, on the routed block of the flow for the first time:

.. code-block:: text

   eco clock before func  WC  clk_core insertion  548.0  skew  75.3
   eco clock before func  BC  clk_core insertion  367.6  skew  46.4
   eco clock before func  WC  clk_fe   insertion  305.1  skew  42.8
   eco clock before func  BC  clk_fe   insertion  202.2  skew  37.5
   eco clock before func  WC  clk_reg  insertion  354.9  skew  65.5
   eco clock before func  BC  clk_reg  insertion  251.2  skew  62.1
   eco clock before shift WC  scan_clk insertion  577.0  skew  86.3
   eco clock before shift BC  scan_clk insertion  380.1  skew  64.5
   eco clock: 47 leaf swaps
   eco clock: shift spread 81.0 ps at the worst corner before the legs' edits
   eco clock: scan leg of clk_fe: clkbal_61 (BUFx2_ASAP7_75t_SL) taken out; spread 69.9 ps
   eco clock: 1 scan leg edits
   eco clock after  func  WC  clk_core insertion  548.0  skew  69.9
   eco clock after  func  BC  clk_core insertion  367.6  skew  42.6
   eco clock after  func  WC  clk_fe   insertion  305.1  skew  42.8
   eco clock after  func  BC  clk_fe   insertion  202.2  skew  37.5
   eco clock after  func  WC  clk_reg  insertion  354.9  skew  65.5
   eco clock after  func  BC  clk_reg  insertion  251.2  skew  62.1
   eco clock after  shift WC  scan_clk insertion  566.0  skew  69.9
   eco clock after  shift BC  scan_clk insertion  380.1  skew  64.5

The 47 swaps changed 40 clk_core leaf buffers: 40 went from SLVT to LVT, and 7 of them on to RVT. The small gates
left without buffers gave clk_core 75.3 ps of skew at the slow corner on extracted wires; the tuning took it to
69.9 ps. These are the tuning's own figures, read from the ECO session's timing graph with both corners loaded
(the project's clock report is run on the final database). Every skew is now under 80 ps at both corners.
Insertion is unchanged and still misses 350 ps in clk_core, clk_reg and shift at the slow corner, and in clk_core
and shift at the fast corner.

Repair, after the tuning:

- repair_design: 4 slew violations; 1 cell resized, 4 buffers in 3 nets.
- Hold: 6 endpoints short, worst -4.392 ps (u_estimator.slope_dividend_low[6]/SI); 6 hold buffers took the worst
  to +6.275 ps.
- Setup: none short.

Detailed placement moved 11 cells, by up to 14.3 um. The nets that lost their wires:

- 410 nets of the new, resized and moved cells (10 new cells, 11 new, resized or moved in all) and of their
  neighbours within 1 um;
- 1,265 nets named by the route's twelve markers or around the cells they name (the SRAMs among them);

1,669 nets in all, listed in 5_4_eco_nets.txt. The 40 cells that changed flavour only kept their wires.

Route session (flow/scripts/eco_route.tcl)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The session found the guides in the database and the 1,669 listed nets without wires, and started the router at
09:51. The router assigned tracks for all 1,076,862 guides. Its first pass, in which the nets that have wires keep
them, then swept the whole block: 10% after 5 min 21 s, at 21.7 GB.

The route session was killed by the kernel's out-of-memory handler at 10:20, 26 min 23 s into the router's first
pass, at 46.8 GB on the 47 GB machine (dmesg: anon-rss 48,952,336 kB). In a separate session, without the edit
session's timing data and parasitics, the router alone took more memory than the route stage's own peak (44.8 GB).
``make eco`` therefore failed and wrote no result. The edits (clock tuning, 10 repair buffers, 1 resize) are not in
any database that sign-off read. Not yet tried: the ECO route on fewer threads, or a route confined to the listed
nets' area.

Sign-off of the route stage's database
--------------------------------------

Since the ECO failed, the run's script went on to ``make signoff CLOSING_VARIANT=base SIGNOFF_CORES=14``, which
ran the final stages, the hand-off views and ``signoff run signoff/oba.toml --record -j 14``. Its verdict:

.. code-block:: text

   SIGNOFF FAIL oba (not signed off): 23 passed; failed: drc, rebuilt; open: routing, lvs, slack, electrical,
   constrained; not applicable: frozen, antenna, levels, record

- drc: the kit's deck found no marker. The check failed only because signoff/pending still held the DRC row of
  run r20 ("nothing fails under the pending row ``oba:drc:rule/*``: remove the row"); the row is removed.
- rebuilt: views/ still holds run r20's Liberty models (area 34,275.8 against 33,709.3 um2 in the fresh build). The
  views have not been copied from this run, since the closing database should be the ECO's.
- routing: the router's 12 markers above. lvs: 1 short (_088329_ to _088533_ on M2).
- slack: setup passes in every mode and corner (worst +18.8 ps). Hold misses by 1.1 ps at FF in func and capture
  on one endpoint (fe_valid to u_ingest.u_decode.input_valid/D).
- electrical: slew over 0.32 ns at 9 pins at FF, by up to 3.7 ps (loads of _120642_), in func, shift and capture.
- constrained: the capture crossings tool row, as before.
- Passed: among them lock, size, placement, structure, bench, design, grid, coverage, equiv, macros, power,
  gatesim, crossings, parasitics, corners, ir, mutants, rtl, exceptions, clocks and sdc.

runs/signoff.csv holds this run's figures: cell area 17,193.3 um2, wire 726,324 um, power 116.5 mW, setup
+18.8 ps, hold -1.1 ps. The project's own checks were cut off by the end of the working session: reset_unknowns,
its planted fault and scan_shift had passed, and scan_shift's planted fault, slvt_share, floorplan, clock_tree and
controller_pulses never ran on this database.
