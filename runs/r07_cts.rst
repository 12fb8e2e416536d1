Run r07: scan chains and clock trees in the flow
================================================

The first run of the whole flow, ``make final`` at commit a5405e1 (RTL unchanged since commit 372e2b2, the RTL of
run r04). Synthesis, floorplan and global placement were kept from run r04 by their content keys; resizing and
detailed placement ran again because the flow SDC's comments had changed. The clock tree step stitched the scan
chains (flow/scripts/scan_chains.tcl from the pre hook), built the trees with the hooks of run r06 and repaired
timing in the post hook after sourcing the SDC with ``clock_tree_built`` set. The step took 13.5 minutes on 8
threads, 8 of them in hold repair.

Two changes to the post hook came from reading the first attempt of this run, which was stopped after 12 minutes
of hold repair:

- The test inputs' one-period bound ran through the controllers' multiplexers and the clock gates into the built
  trees, where it ended on clock pins and the builder's dummy loads (the bulk of run r06's 1,134 setup endpoints).
  It is now cut at the gates' and multiplexers' outputs for setup. Repair then started from 81 setup endpoints.
- Hold repair started from 5,813 endpoints at -191 ps, led by the D pins of synchronizer first stages, timed from
  scan_clk to scan_clk across the three trees. scan_clk runs only in shift, where scan_en selects SI, so these D
  paths have no hold relation in any mode; the hook now drops hold from scan_clk into scan flops' D pins. Repair then
  started from 5,432 endpoints at -114 ps, led by SRAM write-data pins and scan SI pins.

.. code-block:: text

   Scan chains: clk_core, 17119 flops in 40 chains
   Scan chains: clk_fe, 4283 flops in 10 chains
   Scan chains: clk_reg, 671 flops in 2 chains
   [INFO RSZ-0094] Found 81 endpoints with setup violations.
   [INFO RSZ-0046] Found 5432 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9755 hold buffers.
   worst slack max 1.0
   worst slack min 9.0
   tns max 0.0

After repair, setup slack was +1.0 ps and hold slack +9.0 ps at the placement estimate, with 110,713 standard cells
(3,974 of them SLVT BUFx12 clock buffers and 9,755 hold buffers, +2.1% area).

Insertion and skew
------------------

scripts/clock_report.tcl on a copy of ``4_cts.odb``, one corner per session, placement-estimated parasitics with
clock wires on M5 (ps):

=============================== ============== ==============
Domain                          slow           fast
=============================== ============== ==============
clk_core                        587 / 118      398 / 89
clk_fe                          377 / 33       236 / 29
clk_reg                         488 / 73       326 / 61
shift, scan_clk over all flops  550 / 265      374 / 203
limit                           350 / 80       350 / 80
=============================== ============== ==============

The tree is the one run r06 built, and so are its misses (design-review rows 9 and 11): every domain misses 350 ps
at the slow corner, clk_core misses the skew limit at both corners, and shift skew is 203 to 265 ps. The SRAMs of
clk_core are clocked from 505 to 588 ps against registers at 469 to 587 ps, so they are not a level early
(design-review row 10); their write-data pins led hold repair. No early branch was built for the stream outputs
(design-review row 17). These misses stand in signoff/pending.

Not run here: the tree figures after routing (they come from the routed block's extraction in the sign-off run),
and any change to the tree builder's settings.
