Run r23: stacked macros apart, fanout limit and port hold margin, rebuilt and routed clean
==========================================================================================

Run r22's route left seven M4 spacing markers at SRAM pins that no routing could mend, and its sign-off failed on
one input port's hold (-1.1 ps) and on the slew of one repair net's loads. This run rebuilds from synthesis with
the fixes for those causes, so that the next full route can end clean without an ECO route. It started at 12:40 at
the beginning of a working session, from commit b3a46af; the changes tried and taken back on the way are below.

Changes
-------

- Floorplan (flow/config.mk, flow/scripts/macros.tcl): stacked macros stand OBA_MACRO_STACK_GAP = 0.288 um (six M4
  tracks) apart. Read-data pin 0 of every fakeram lies 0.048 um above the macro's bottom edge, and the macro below
  has an M4 obstruction over its whole outline, which the tech LEF's spacing table treats as wide metal (0.072 um).
  The rows' 2 um halo keeps cells out of the gaps. The floorplan check (scripts/check_floorplan.py) now expects the
  gap. On run r22's placed block it fails with seven misses (east column and clk_fe side), and on this run's it
  passes; its planted faults still fail as before.
- Flow constraints (flow/sdc/oba_flow.sdc, read by the flow only): ``set_max_fanout 64``, and the minimum input
  delays of fe_valid, fe_data, res_tready and the register port 15 ps below sign-off's. The nets of more than 64
  loads on the placed block fell from 110 (run r22, up to 98 loads) to none.
- Route stage: DETAILED_ROUTE_END_ITERATION = 12 instead of 4, since the markers that stood still from iteration 6
  on in run r19 were the macro ones.
- Global routing (flow/scripts/grt_pre.tcl): the tree builder's root nets lose its double-spacing rule before
  global routing; the clock trunk keeps its own rule.

Tried and taken back
--------------------

Both were judged at global routing and did not get past it.

- Non-leaf clock nets on M6 and M7 (MIN_CLK_ROUTING_LAYER = M6 in flow/late.mk), for lower trunk resistance. Global
  routing kept single gcells at clock gates' root nets far over capacity (capacity 11 to 19, usage 200), dropped the
  builder's spacing rule from one net per round of 30 extra iterations, and still overflowed after 1 h 15 min. It
  was stopped and the setting removed. The tree step does not read this variable, so its result was kept: its stage
  key was written again by the Makefile's formula for the reverted flow/late.mk (the formula, applied to the files
  as they were, gave the key that the stage had written).
- 65% of M2 and 50% of M3 kept back at global routing (against 50% and 40%), to move wires off the layers where the
  router's first pass leaves most of its markers. With the clock layer setting gone, global routing still
  overflowed at the same kind of gcells for 17 minutes, so this was stopped too, and the reserve went back to 50% and
  40% before the cause was known.
- With the run r22 reserve, global routing overflowed in the same way again. All hot spots in its reports were
  root nets under the builder's rule (for example clknet_0__093400_, nine gcells). With that rule taken off (889
  nets), only the trunk net clktrunk_net_15 overflowed one gcell in the frame store's fourth channel; global routing
  dropped the trunk rule from that net by itself and ended without overflow. Which change of this run made the rule
  overflow where run r22's did not was not found.

Figures
-------

Tree step (clock report of cts_post.tcl, estimated wires, slow corner WC and fast BC):

====== ========= ================= ================= =========================
Mode   Clock     Insertion WC / BC Skew WC / BC      Run r22's tree step
====== ========= ================= ================= =========================
func   clk_core  580.7 / 392.2     74.5 / 46.3       586.9 insertion, 66.7 skew
func   clk_fe    353.2 / 232.3     44.7 / 39.2
func   clk_reg   450.3 / 313.8     112.5 / 91.5
shift  scan_clk  643.5 / 429.6     120.3 / 91.5
====== ========= ================= ================= =========================

The tree step's repair added 3,053 hold buffers and ended at +14.8 ps setup and +8.9 ps hold on its estimates.

Global routing (47 min on 14 threads, 12 min 50 s of it in the router): no overflow; wire 929,879 um; use M2
39.2%, M3 35.4%, M4 22.7%, M5 6.9%, M6 18.4%, M7 1.3%. Its repair inserted 586 buffers for 188 slew violations,
took setup to +15.1 ps (157 endpoints under the 15 ps margin before) and inserted 1,542 hold buffers (run r22:
1,595), ending at +15.0 ps of hold on estimated wires with the 15 ps port margin on top for the functional inputs.
No antenna violation was found.

First pass of the detailed router
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch session ran the router's first pass alone on the global route (``detailed_route -droute_end_iter 0`` on
14 threads, no other setting, 16:12 to 16:40), to judge the rebuild before the full route:

=================== ============== ============== ====================================
Figure              Run r23        Run r22        Note
=================== ============== ============== ====================================
Violations          29,640         31,317
Elapsed             26 min 16 s    58 min 00 s    r22 in the route stage
Peak memory         39.4 GB        41.4 GB
M4 metal spacing    81             442
M4 shorts           103            353
M2 EOL keep-out     8,037          7,974
M2 recheck          7,959          8,038
M2 shorts           2,183          2,169
Wire                737,069 um     729,665 um
=================== ============== ============== ====================================

None of the first pass's markers lies at a macro's bottom edge; the seven macro markers left are at the west or
east edges of two macros, where wires pass along them, as in any first pass. M2 is where it was, so the pin access
on M2 still sets the length of the route.

Route
~~~~~

``make route`` (14 threads, DETAILED_ROUTE_END_ITERATION = 12) ran from 16:48 to 18:04 with nothing heavy beside it.
Its first pass repeated the scratch session's exactly. The router reached **no violation** after its seventh pass
and stopped there, so this is the project's first clean detailed route:

========= ============ ============== =================================
Iteration Violations   Elapsed        Run r22
========= ============ ============== =================================
0         29,640       28 min 51 s    31,317 in 58 min 00 s
1         3,134        27 min 05 s    3,233 in 1 h 16 min 58 s
2         1,888        11 min 33 s    2,209 in 38 min 45 s
3         72           5 min 32 s     93 in 18 min 05 s
4         3            43 s           12 in 6 min 22 s (its last pass)
5         3            8 s
6         0            1 min 01 s
========= ============ ============== =================================

The router took 1 h 15 min 28 s and the stage 1 h 18 min 23 s (run r22: 3 h 18 min 40 s for five passes), with a
peak of 44.5 GB. Wire length is 733,301 um. The antenna check found no net and no pin in violation, and the marker
report (reports/.../5_route_drc.rpt) is empty. Why the passes took less than half of run r22's time was not
measured; the fewer M4 markers and the root nets without the double-spacing rule are the changes that touch the
router's work.

ECO route on run r22's database
-------------------------------

Run r22's ECO route session was killed by the memory limit with 1,134,319 violations counted at 30% of its first
pass. Its database holds global routing guides for every net (104,910), not only for the 1,638 nets without wires,
and the router's track assignment ran on all of them (484,443 vertical wires), so it routed every net again over
its own wires. A scratch session on the same database cleared the guides of every net that kept its wires: track
assignment then ran on the ECO's nets alone (7,337 vertical wires), and the first pass counted no violation up to
20%. But the pass still sweeps the whole block: 20% took 28 min 41 s on 4 threads, and memory reached 35 GB, so it
was stopped at 37 GB. On this block an ECO's detailed route therefore costs about a full first pass in time and
memory. The flow now aims to close hold and slew before detailed routing, so that the closing database is the route
stage's (CLOSING_VARIANT = base) and needs no ECO route.

Not done
--------

The final stage (``make final``) ran from 18:05 to 18:21 and wrote 6_final.odb and the GDS. Sign-off of this rebuild did not run in this session; timing, DRC, LVS and
the own checks of the routed block are therefore not known yet.

The capture crossings tool row was tried again with an early run on this run's placed block (signoff 1.6d): it still
fails there, as before.

CI ran in a clean clone at commit b3a46af and passed in 38 min 47 s, with the tree step and global routing of this
run beside it on the same machine.
