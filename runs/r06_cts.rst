Run r06: first clock trees (failed insertion and skew)
======================================================

A copy of run r04's build (RTL of commit 372e2b2) through ORFS's clock tree step with the hooks
flow/scripts/cts_pre.tcl and cts_post.tcl and these settings on the command line (not yet in flow/config.mk):
CTS_BUF_LIST = BUFx12_ASAP7_75t_SL, SKIP_CTS_REPAIR_TIMING = 1, the flow SDC sourced again after
``set ::clock_tree_built 1``. The pre hook sets the clock wires to M5, takes the 18 SRAM clock pins off and holds
the controllers' mux and gate in place; the post hook hangs each SRAM on its own buffer beside the nearest leaf
buffer, re-sources the SDC, repairs timing and legalizes. scripts/clock_report.tcl measured insertion from each clock
port (controller included) and skew per domain, one corner per session. The step took 30 minutes, 18 of them in
repair_timing.

Insertion / skew (ps), with the current post hook, before timing repair:

=============================== ============== ==============
Domain                          slow           fast
=============================== ============== ==============
clk_core                        587 / 118      398 / 89
clk_fe                          377 / 33       235 / 29
clk_reg                         488 / 73       326 / 61
shift, scan_clk over all flops  550 / 265      374 / 203
limit                           350 / 80       350 / 80
=============================== ============== ==============

Every domain misses the 350 ps insertion limit at the slow corner, clk_core misses the skew limit at both corners,
and scan_clk's skew in shift is 203 to 339 ps (design-review row 11, where delay cells on the shorter trees' scan
legs are the planned fix). The ORFS run itself used an earlier post hook that hung the SRAMs straight on a leaf's
input net; after its repair, setup was -12.6 ps (TNS -164 ps) and hold +9.6 ps at the placement estimate, with 8,024
hold buffers (+2.4% area).

Causes seen in the tree:

- The builder treats the 624 clock gates as macro sinks and adds 152 balancing buffers.
- It puts two buffers on each clock port's net ahead of the controller's mux, and two wire buffers after the gate.
- It builds eight levels of BUFx12, and balancing delays the controllers' own flops to 574 ps.
- The SRAMs are not clocked a level early: with their own buffers they arrive at 505 to 588 ps against registers at
  469 to 587 ps, so the hold saving that design-review row 10 plans is not realised.
- No early branch was built for the stream's output flops (design-review row 17); res_tvalid was at -461 ps before
  repair.
- The builder crashed (signal 11 in cloneClockGaters) where scan_clk reaches the trees a second time through the
  controllers' muxes, so the pre hook deletes scan_clk for the build and the SDC brings it back afterwards.
- The flow SDC's set_max_delay from scan_en runs through the mux enables into the clock trees and ended at the
  builder's dummy loads, which gave most of the 1,134 setup endpoints before repair.

By the plan, a measured miss of the 350 ps insertion calls for the hand-built trunk; bigger root buffers and
balanced levels are the other candidates. The clock report fails as it should: one clk_fe leaf buffer swapped from
BUFx12 to HB1xp67 raised clk_fe's skew from 32.7 to 88.7 ps (MISS, exit 1).
