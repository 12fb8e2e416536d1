Run r20: rebuild, one routing pass and a sign-off run of the current flow
=========================================================================

The build folder was lost once more with its machine, so the stages up to global routing ran again from an empty
folder (flow of commit e51cf5b, unchanged since run r17 up to the route stage). A full route does not fit beside
that rebuild in one working session, so the route stage ran its first pass only and the final stages and a whole
sign-off run followed. This gives the first sign-off figures of the current grid, trees and repair margins on
extracted wires. The route's own settings for this run were given on make's command line and are part of its stage
key:

.. code-block:: text

   make route ROUTE_VARS="DETAILED_ROUTE_END_ITERATION=0 SKIP_ANTENNA_REPAIR_POST_DRT=1"

Antenna repair after the route was left out because on a one-pass route it would start another routing pass.

Rebuild
-------

Every figure repeated runs r17 and r19: the tree step's balancing rounds and 2,896 hold buffers (``worst slack max
15.5``, ``worst slack min 8.1``), global routing's 484 repair buffers, 1,689 hold buffers, 934,906 um of wire, M2 and
M3 at 38.76% and 35.13% of their share, no overflow, and setup +15.203 ps and hold +15.001 ps in its repair report.
This machine is slower than run r19's: the tree step took 21 min 39 s (17 min 17 s) and global routing 41 min 04 s
(33 min 05 s).

Capture crossings, tried again
------------------------------

The early run on this run's placed block (``signoff run signoff/oba.toml --early``, signoff 1.6d) still fails the
capture crossings item that signoff/pending holds as a tool row. It names the paths that the capture constraints'
one clock group covers and asks for a ``set_max_delay -ignore_clock_latency`` bound, which the specification does not
allow there as a second cross-domain exception:

.. code-block:: text

   OPEN  constrained  25 of 26 items passed, 914 s
           fail crossings/capture: clk_core to clk_fe: no bound on the paths to
           u_energy_fifo.u_read_pointer_sync.stage1_q[0]$_SDFF_PN0_/D, ...

Routing pass
------------

The pass started at 18:55 on 14 threads and took 1 h 25 min 16 s (run r19: 1 h 07 min 47 s), with a peak of 41.7 GB.
It left the same 33,262 violations as runs r18 and r19, most of them end-of-line keep-out, rechecks and shorts on
M2 at the cells' pin access:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33262.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    347      0    382      0     21      0      5      0
   EOL                  0   1235      0    172      0    140      0     22      0      5      0      1
   Metal Spacing      216    651      0   1819      0    738      0    302      0     14      0      1
   Recheck             33   8086      0   4680      0    934      0    114      0      4      0      0
   Short                0   2158     86    539     31    520     50    228      1     42      0      0
   eolKeepOut           0   8199      0    612      0    739      0    117      0     15      0      3
   Total wire length = 744994 um.

Final stages and sign-off
-------------------------

The final stages took about 12 minutes, and ``make signoff`` (hand-off views, ``signoff run --record -j 14``, own
checks) followed at 20:36. The sign-off run itself took 40 minutes on 14 jobs:

.. code-block:: text

   SIGNOFF FAIL oba (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir,
   parasitics, slack, clocks, electrical, rebuilt; open: routing, drc, lvs, constrained; not applicable: frozen,
   antenna, levels, record

Seven of the failures have one cause. The clock trunk's script named each buffer's output net like the buffer
(``clktrunk_3``, ``clktap_0``), which the database allows and Verilog doesn't. The netlist that sign-off writes
from the routed block declares each of these 33 names twice, so Yosys stopped on it and gatesim, equiv, rtl,
structure, crossings, power and ir did not run:

.. code-block:: text

   ERROR: Cannot add cell `\clktap_0' because a signal with the same name was already created at
   .../layout/final.v:71923.7-71923.15!

The own scan shift simulation stopped on the same netlist (``'clktrunk_2' has already been declared in this
scope``). The trunk has been in the flow since run r15, whose route never reached a netlist, so no earlier run
showed it. The flow now names the nets ``clktrunk_net_N`` and ``clktap_net_N`` (commit 9646935). That changes the
tree step's input, so the next rebuild starts there.

The other results of the run:

- Setup passes in every mode and corner, worst +16.0 ps.
- Hold misses at the fast corner by 2.8 ps on one endpoint in func and capture (``fe_valid`` to
  ``u_ingest.u_decode.input_valid``). In shift it misses by 12.4 ps at FF, 9.7 ps at TT and 0.5 ps at SS, from
  ``scan_in[50]`` and ``scan_in[24]`` to their chains' first flops (2 endpoints). Run r13 missed by 3.2 ps on 11
  endpoints in func.
- Clock slew passes, so its pending row is removed (run r13: 92.7 ps against 60).
- Slew: 17 pins at SS and TT, 26 at FF, over the 0.32 ns limit by up to 30 ps (``_120655_/A1``).
- Parasitics: the 33 trunk nets have no or partial parasitics.
- The kit deck found 444 markers of rules that a stock block does not break (run r13: 419), 193 of them at x 90 to
  150 um and y 0 to 40 um, 4% of the die. LVS traced 1,639 shorts (run r13: 1,597). Both come from the unfinished
  route.
- rebuilt: the committed views were run r13's. They are now this run's (``make views docs CLOSING_RUN=r20``).

Router markers against cell density
-----------------------------------

scripts/drc_bins.py on the routing pass's marker report (29,411 markers with a location, 10 um bins) shows the
markers rising with the bins' cell density, from 30 a bin at densities of 0.09 to 0.41 to 119 a bin above 0.62:

.. code-block:: text

   461 bins of 10 um with a fifth or more free of macros; median density 0.49
     density 0.09 to 0.41:   30.4 markers a bin
     density 0.41 to 0.54:   75.3 markers a bin
     density 0.54 to 0.61:   91.1 markers a bin
     density 0.62 to 0.89:  119.2 markers a bin
   bins with the most markers:
       435 markers  density 0.88  x 110-120 um  y 20-30 um
       289 markers  density 0.87  x 90-100 um  y 20-30 um
       279 markers  density 0.87  x 120-130 um  y 10-20 um

The placement's target density is 0.60, but the bins at x 90 to 150 um and y 0 to 40 um hold 0.75 to 0.88 once
the tree's and global routing's buffers are in. Run r12's trial at a target of 0.50 took the densest bin to 0.63
and shortened the first pass by a third, but left the M2 pin-access markers as they were.

Trial: the same database with the trunk nets renamed
----------------------------------------------------

scripts/trunk_net_trial.tcl renamed the 33 trunk nets of a copy of the final database as the flow now names them
(only names change; the GDS is the run's own), and the checks that had stopped, with parasitics, slack,
electrical and clocks, ran again on it (``signoff run --only ... -D final=COPY``):

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    18 of 18 items passed
   PASS  power        5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   10 of 19 items passed    the same 17 slew pins
   FAIL  slack        61 of 64 items passed    hold -2.8 ps at FF in func and capture; shift hold passes
   FAIL  ir           2 of 4 items passed      both drops pass; the failures are the pending rows left over
   PASS  rtl          6 of 6 items passed

The static drop is 1.85% on VDD (12.9 mV) and 2.71% on VSS (19.0 mV), against 3%, with the bumps as power sources
(run r13's grid: 5.33% and 9.32%; the grid trial of run r14 on run r13's block: 1.88% and 2.70%). The shift hold
misses of the recorded run came from the trunk nets that its extraction had missed. The own scan shift
simulation passed on the copy's netlist (``SCAN PASS: 52 chains``).

Clock trees on the routed block
-------------------------------

The own clock report (scripts/clock_report.tcl on the final stage's extracted parasitics) misses in three places:

.. code-block:: text

   func  slow clk_core registers 17121  insertion  460.0 ps (limit 350) MISS  skew  56.9 ps (limit 80) PASS
   func  slow clk_fe   registers  4285  insertion  302.7 ps (limit 350) PASS  skew  42.7 ps (limit 80) PASS
   func  slow clk_reg  registers   673  insertion  370.8 ps (limit 350) MISS  skew  82.7 ps (limit 80) MISS
   shift slow scan_clk registers 22073  insertion  579.1 ps (limit 350) MISS  skew 156.7 ps (limit 80) MISS
   func  fast clk_reg  registers   673  insertion  267.9 ps (limit 350) PASS  skew  80.5 ps (limit 80) MISS
   shift fast scan_clk registers 22073  insertion  395.0 ps (limit 350) MISS  skew 119.7 ps (limit 80) MISS

Shift skew was 77.7 ps at run r15's tree step on placement estimates; the routed wires double it, so the scan
legs' delay cells, sized on estimates, no longer balance the trees.

Tree step with the new trunk net names
--------------------------------------

The tree step ran again at the end of the session with commit 9646935 (``make cts``, 8 threads). It repeated every
figure of this run: 17 trunk buffers and 16 taps, the same two balancing rounds, 2,896 hold buffers, ``worst slack
max 15.5`` and ``worst slack min 8.1``. No instance of its database shares a name with a net (all instances
checked, 33 of them trunk buffers). Global routing of it (``make route-global``, 33 min 11 s) then repeated run r20's figures too: 484 repair buffers
in 147 nets, 1,689 hold buffers, 934,906 um of wire, no overflow, setup +15.203 ps and hold +15.001 ps in its
repair report. This global route, of the flow at commit fd25b5a, is the starting point of the next route.

Not done
--------

- The full detailed route, the ECO for the hold and slew misses, and a sign-off run of a finished route. The next
  session that finds this global route cached (or rebuilds it, now from the tree step because of the trunk nets'
  new names) routes to the fifth pass first.
- The recorded sign-off run's netlist checks ran on the trial copy only. A whole run of the flow with the new net
  names is still to come.
- The place of the 7 M4 spacing markers that runs r18 and r19 left was not read, because neither route wrote its
  report.
