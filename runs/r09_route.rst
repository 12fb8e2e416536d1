Run r09: routing of run r07's trees (detailed routing not finished)
===================================================================

``make final`` at commit 357ca8c continued run r07 into global and detailed routing (RTL of commit 372e2b2). Global
routing finished without overflow; detailed routing did not finish in this pass, so there is no routed database, no
GDS and no whole sign-off run yet.

.. image:: r09_global_route.png
   :width: 700

The block after global routing, drawn by scripts/layout_picture.py from ``5_1_grt.odb`` (colours as in run r02).

Global routing
--------------

Global routing with the platform's layer adjustment (0.25) finished with no overflow on any layer in 92 s, after
five extra iterations to remove the first pass's overflow. Repair against the global-route parasitics then fixed 196
setup endpoints (WNS -29.4 ps to +0.06 ps) and 554 hold endpoints with 541 more hold buffers. The router found no
antenna violation. The step took 26 minutes.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1075270        329848           30.68%             0 /  0 /  0
   M3             1494669        441550           29.54%             0 /  0 /  0
   M4             1152992        195782           16.98%             0 /  0 /  0
   M5             1284765         88823            6.91%             0 /  0 /  0
   M6             1096576        150528           13.73%             0 /  0 /  0
   M7             1107508          4404            0.40%             0 /  0 /  0
   Total          7211780       1210935           16.79%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 886733 um

Detailed routing
----------------

The first detailed route (8 threads, up to 64 iterations) ended its first iteration after 86 minutes with 35,856
violations at 38.9 GB, most of them on M2 and M3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 35856.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    291      0    196      0     20      0     50      0
   EOL                  0      0   1564      0    254      0    133      0     15      0     36      0      0
   Metal Spacing      248      0    745      0   2223      0    477      0    185      0    150      0     19
   Recheck             40      0   7637      0   4702      0    873      0    256      0    121      0     43
   Short                0      2   3184    148    767     27    315     23    120      1     61      4     34
   eolKeepOut           0      0   9288      0    957      0    558      0     66      0     20      0      3

The second iteration ran slower than the first (no tenth of it done in six minutes), so the route could not
converge within this pass and it was stopped. To judge the whole design in one sign-off run, detailed routing was
started again from the global route on 14 threads with ``DETAILED_ROUTE_END_ITERATION=1`` and
``SKIP_ANTENNA_REPAIR_POST_DRT=1`` on the command line, meant as one iteration only. The first iteration took 53
minutes and gave the same 35,856 violations, but the setting lets the router run a second iteration as well, whose
first tenth took 9 minutes, so this run was stopped too. The committed flow keeps the stock limit of 64 iterations.

Checks on the global-route database
-----------------------------------

Sign-off's checks that need no routing ran on a copy of ``5_1_grt.odb`` (``signoff run --only
placement,macros,grid,size,structure,equiv,crossings -D final=...``):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 67 s
   FAIL  grid         6 of 7 items passed, 86 s
           fail pins: 1238 supply pins are on no net of their kind (global_connect ties cells that were added late):
           wire25023/VDD, wire25023/VSS, wire25024/VDD, wire25024/VSS, wire25025/VDD and 1233 more
   PASS  equiv        6 of 6 items passed, 100 s
   PASS  macros       15 of 15 items passed, 101 s
   PASS  crossings    18 of 18 items passed, 178 s
   figures: synth_cells=99315 die_area_um2=60290 core_area_um2=58799 cell_area_um2=17483

The grid miss is the repair buffers that global routing adds, which no hook joined to the supplies; the flow now
runs the supply hook after global routing and after fill (not re-run here). The project's floorplan check found the
same 1,238 pins and passed everything else, the 52 chains included. The SLVT share is 7.0% (7,833 of 111,332
standard cells). The shift simulation through all 52 chains of the netlist written from this database
(111,350 cells, taps left out) passed, and caught both planted faults:

.. code-block:: text

   SCAN PASS: 52 chains
   chain  0 clk_core 428 flops, true     : flush 37 of 66 bits wrong, 1810 flop states wrong  FAIL   (one link cut)
   chain  0 clk_core 428 flops, true     : flush 0 of 66 bits wrong, 16 flop states wrong  FAIL     (two flops swapped)

The simulation has no delays, so it judges the chains' connections and order, not hold on the buffered links; 3,942
of the 22,073 links pass through repair buffers.

With a clk_fe leaf buffer made the kit's weakest (``OBA_WEAKEN_LEAF=u_clock_fe``), the clock report on the same
database raised clk_fe's skew at the slow corner from 32.6 to 108.4 ps and reported it as a miss, as its planted
fault requires.

Cause and next step
-------------------

The global route is far from full (17% of the resources, 31% of M2), yet the detailed router leaves most of its
violations on M2 and M3 at pin access (end-of-line keep-outs, shorts and re-checks). The router's marker report is
written only at later iterations, so where the violations lie was not read. Cell density in 10 um bins of the
global-route database (scripts/bin_density.py; taps and buffers included, macro area taken out) is 49% at the
median, but eight bins reach
80 to 87%, all in the south of the logic between x = 90 and 160 um, and each of them holds 44 to 87 of the 10,296
hold buffers against 22 in the average bin. Those bins are the likely sites of the pin-access violations; that is
not yet confirmed.

.. code-block:: text

   461 bins of 10 um, median density 0.49, 10296 hold buffers, 22.3 a bin on average
   density 0.87  x 120-130 um  y 10-20 um  hold buffers 86
   density 0.86  x 110-120 um  y 20-30 um  hold buffers 71
   density 0.86  x 120-130 um  y 20-30 um  hold buffers 87
   density 0.85  x 100-110 um  y 20-30 um  hold buffers 73
   bins over 0.80: 8, over 0.70: 22

The same script with a window counts what the hold buffers there drive. In x = 100 to 130 um, y = 0 to 30 um, 454
of the 734 drive the SI pins of u_activity's scan flops and 252 drive other hold buffers, so nearly all of them pad
scan links in shift, where chains stitched by location join flops on differently delayed branches of the clk_core
tree:

.. code-block:: text

   734 hold buffers in x 100-130 um, y 0-30 um
   they drive: SDFHx1/SI 454, another hold buffer 252, BUFx2/A 19, SDFHx1/D 8, INVx1/A 1
   in units: u_activity 454, u_ingest 8, input148 1, input149 1

For the next pass: stitch each chain along the clock tree's leaf nets, so that neighbours on a chain share a clock
branch, and spread the cells at detailed placement (a one-site padding), reserve more of M2 and M3 at global routing so that the estimate matches what pin
access leaves, clock the SRAMs a level early so that their write-data pins need fewer hold buffers, and judge each
change at the first detailed-route iteration's violation count.
