Run r05: scan chains stitched on the placed block
=================================================

``make -C tests/scan stitch sim fault check`` on a copy of run r04's ``3_place.odb`` (RTL of commit 372e2b2), with
flow/scripts/scan_chains.tcl. The flow does not run the script yet; this run tried it on a copy.

Each scan flop's domain is found by tracing its clock pin back to a clock controller. Each domain is cut into
horizontal stripes and each chain runs west along the bottom of its stripe and back east along the top; ports are
handed out by height. The script drives each scan_out from its chain's last flop through a buffer, in place of the
RTL's tie.

.. code-block:: text

   Scan chains: 52 (clk_core 40 of 427-428 flops, clk_fe 10 of 428-429, clk_reg 2 of 335-336), 22,073 flops
   SCAN PASS: 52 chains
   cut link in chain 0:       SCAN FAIL (37 of 66 flush bits and 1,810 flop states wrong)
   two flops swapped:         SCAN FAIL (flush passes, 16 flop states wrong)
   check_floorplan: all targets met (52 chains, each within 450 flops and one domain)

No chain leaves its domain, so no lockup latch was needed. oba_sync's flops have a synchronous reset and are
scanned; every first stage is followed on its chain by its own second stage, so no chain ends on one. The clock
controllers and reset synchronizers are not scanned. Stitching took 7 s, each simulation about 4.5 minutes (Icarus,
the kit's RVT models; LVT and SLVT repair cells are simulated with the RVT model of the same function, and each scan
flop with 20 ps of clock-to-QN so that a flop behind a deeper clock branch does not take its neighbour's new value).

Open:

- The floorplan check first walked chains from scan_in only, so a flop whose SI was pointed at a clk_fe flop inside
  a clk_core chain passed it. It now also requires every scan flop on a chain, each chain to reach the scan_out of
  its own index, no QN to feed two SI pins and no chain to end on a synchronizer's first stage; on that database it
  reports ``MISS scan:single_successor``, ``MISS scan:chain/scan_in[0]: 199 flops, domains clk_core, does not reach
  scan_out[0]`` and ``MISS scan:every_flop: 229 scan flops on no chain``, and it still passes the stitched one.
- ORFS skips the placement step behind POST_GLOBAL_PLACE_SKIP_IO_TCL because our pins are placed at the floorplan,
  so the script belongs in POST_GLOBAL_PLACE_TCL, before detailed placement legalizes its 52 buffers.
- Not run: timing and hold in shift, sign-off's crossings check with the chains in, capture.
