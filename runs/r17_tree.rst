Run r17: tree step with the trunk at single width
=================================================

Run r15's placement (taken from the build folder by its key) with the clock tree step run again after one change:
the clk_core trunk's rule is double spacing at each layer's own width, no longer double width as well (commit
2cb4f78, flow/scripts/clock_trunk.tcl), because run r16's route left Rect Only markers along the double-width trunk
nets on M4 and M5. ``make cts`` on 8 threads took 20 minutes, and ``make route-global`` 37 minutes after it; nothing
later ran. Global routing's log: 484 repair buffers in 147 nets and 1,689 hold buffers (run r15: 495 and 1,654),
wire 934,906 um, usage M2 38.76%, M3 35.13%, M4 23.81%, M5 8.94%, M6 18.81%, M7 0.19%, no overflow on any layer.
Its repair report (both corners in one session, global-route parasitics) ended at +15.2 ps of setup slack and
+15.0 ps of hold slack, the margins it keeps; no separate timing session was run on the database:

.. code-block:: text

       final |       0 |      52 |       15 |      0 |     1 |    +0.0% |   15.203 |    -2461.7 |        0.0 |      0 | ...real_1[7]/D
   [INFO RSZ-0046] Found 1730 endpoints with hold violations.
       final |       0 |    1689 |            0 |    +0.4% |  15.001 |   0.000 | u_frame_store.g_bank[0].g_ram[2].u_ram.u_macro/wd_in[99]
   [INFO RSZ-0032] Inserted 1689 hold buffers.

Tree step
---------

.. code-block:: text

   clock balance: round 2, scan leg of clk_fe needs WC 247.3, BC 176.7 ps: 16 cells
   clock balance: round 2, scan leg of clk_reg needs WC 188.0, BC 124.0 ps: 12 cells
   clock balance: scan leg of clk_fe outside its goal by WC -19.9, BC 18.5 ps
   clock balance: scan leg of clk_reg outside its goal by WC -6.6, BC 7.2 ps
   clock balance: stream outputs' setup slack WC 46.3, BC 255.1 ps
   [INFO RSZ-0032] Inserted 2896 hold buffers.
   worst slack max 15.5   worst slack min 8.1

scripts/clock_report.tcl on ``4_cts.odb`` (placement estimates, clock wires on M5), insertion / skew in ps:

================ ===================== ===================== ===================== =====================
Domain           r15 slow              r17 slow              r15 fast              r17 fast
================ ===================== ===================== ===================== =====================
clk_core         536.1 / 45.4          564.5 / 44.3          365.0 / 41.7          392.1 / 40.6
clk_fe           341.6 / 38.4          341.6 / 38.4          228.6 / 38.2          228.6 / 38.2
clk_reg          415.4 / 77.7          415.4 / 77.7          297.7 / 77.6          297.7 / 77.6
shift, scan_clk  586.5 / 77.7          622.7 / 83.1          403.8 / 77.6          424.6 / 77.6
================ ===================== ===================== ===================== =====================

The estimate takes the rule's width into its wire resistance, so the single-width trunk adds 28 ps of clk_core
insertion at the slow corner. The scan legs' balancing delay cells did not catch up with clk_core's later mean in
two rounds (clk_fe's leg 19.9 ps short at the slow corner), and shift's skew over all registers rose to 83.1 ps
against 80: a new miss at the tree step, which a third balancing round or larger delay cells would address. The
hold buffers rose from 2,716 to 2,896.

The trade is a routable trunk against 28 ps of insertion, which already misses 350 ps by about 190 ps. Routing
the trunk on M6 and M7 with the double width there, as the plan first meant, is the way to have both; it is not
built.
