Run r10: scan chains grouped by clock net
=========================================

Run r09 found the densest bins of the block packed with hold buffers on u_activity's scan links. The stitch orders
each chain by location alone, so neighbours on a chain often hang on different clock gates, whose branches of the
clk_core tree arrive tens of picoseconds apart, and each such link needs hold buffers in shift. This run keeps the
flops of one clock net (one clock gate's flops, or the domain's ungated ones) together inside each half of a chain's
stripe and repeats run r07's clock tree step on a copy of its placed block, with the same hooks, settings and 14
threads (``make orfs-do-4_1_cts`` into build/stitch_exp with the changed script as the pre hook's stitch).

.. code-block:: text

   Scan chains: clk_core, 17119 flops in 40 chains
   Scan chains: links 97357 um by Manhattan distance
   [INFO RSZ-0094] Found 320 endpoints with setup violations.
   [INFO RSZ-0046] Found 2664 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5421 hold buffers.
   worst slack max 0.2
   worst slack min 9.2
   tns max 0.0

=================================== ============= =============
Figure                              r07           r10
=================================== ============= =============
scan links (Manhattan)              46,703 um     97,357 um
hold endpoints before repair        5,432         2,664
hold buffers inserted               9,755         5,421
area added by hold repair           +2.1%         +1.2%
setup / hold slack after repair     +1.0 / +9.0   +0.2 / +9.2
=================================== ============= =============

Grouping halves the hold repair for twice the scan wire (about 50 mm more, against 887 mm of global-route wire in
run r09). The floorplan check passed on the new database (52 chains, each within 450 flops and one domain, every
scan flop on a chain), and the shift simulation through all 52 chains of its netlist ended in SCAN PASS. The change is now in flow/scripts/scan_chains.tcl. Not run: global and
detailed routing with the new chains, so whether the densest bins and the detailed router's violations fall with
the hold buffers is still to be seen.
