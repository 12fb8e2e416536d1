Run r12: larger clock gates and a lower placement density, judged at the first routing pass
============================================================================================

A trial of two fixes for run r11's routing markers, in a build folder of its own from synthesis to the first pass of
detailed routing, with the flow of commit 2447d57 and two settings on make's command line (not committed):

- ``OBA_CLOCK_GATE_MIN_FLOPS=16`` (4 in the flow): synthesis gives a clock gate only to an enable that serves 16
  registers or more. Run r11's tree builder put a root buffer and two or more branch buffers under each of its 621
  gates, whose median drives 8 flops; about 950 of its 3,009 BUFx24 clock buffers sat in u_activity's dense area,
  where the router left the most markers.
- ``PLACE_DENSITY=0.50`` (0.60 in the flow): run r11's densest 10 um bins held 0.80 to 0.89 of their free area in
  cells, and the router's markers rose with bin density.

Commands: ``make route-global BUILD=build/exp12 NUM_CORES=4 LATE_CORES=4 OBA_CLOCK_GATE_MIN_FLOPS=16
PLACE_DENSITY=0.50``, then ``make orfs-do-5_2_route BUILD=build/exp12 NUM_CORES=10 DETAILED_ROUTE_END_ITERATION=0``
with the same two settings.

=================================== ================== ==================
Figure                              r11                r12
=================================== ================== ==================
synthesized cells                   99,333             107,562
synthesized area (um2, with SRAMs)  30,735             31,465
core area (um2; outline at 53%)     58,799             60,094
design clock gates                  621                140
BUFx24 clock buffers                3,009              1,659
hold buffers at the tree            4,020              3,886
setup / hold after the tree (ps)    +0.7 / +0.2        +1.1 / +6.5
standard-cell area at global route  17,817             17,819
densest 10 um bin                   0.89               0.63
bins over 0.70                      30                 0
global-route wire                   956,834 um         1,015,450 um
M2 / M3 use at global route         39.3% / 35.5%      44.0% / 39.5%
setup / hold after global route     +0.6 / +10.0       +0.96 / +10.0
=================================== ================== ==================

Clock insertion and skew on ``4_cts.odb`` at the slow corner (scripts/clock_report.tcl, placement estimates):
clk_core 461.0 / 85.9 ps (r11: 487.7 / 98.6), clk_fe 369.3 / 59.0 ps (349.1 / 38.2), clk_reg 441.8 / 102.1 ps
(421.8 / 77.7), shift skew 171.5 ps (196.9).

The enable multiplexers that replace the small gates cost as much area as the clock buffers they save, and the
outline, sized from the synthesized area, grew by 2.2%. The placement spreads: no bin is over 0.70, but the wire is
6% longer and M2 and M3 carry more of it.

First detailed-routing pass
---------------------------

The first pass (``DETAILED_ROUTE_END_ITERATION=0``) took 40.5 minutes on 10 threads (run r11: 62 minutes on 14) and
left 29,911 violations against run r11's 32,577, 8% fewer; the M2 pin-access markers stayed as they were (end-of-line
keep-out 8,376 against 8,151), and M4 to M7 lost about half of theirs:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29911.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    224      0    190      0      4      0     28      0
   EOL                  0   1179      0    134      0     54      0      7      0     18      0      1
   Metal Spacing      222    635      0   1300      0    356      0    104      0     83      0     11
   Recheck             30   7436      0   4099      0    865      0    237      0    118      0     46
   Short                0   2336     65    377     19    243     34    108      2     46      6     20
   eolKeepOut           0   8376      0    543      0    290      0     48      0     10      0      7
   Total wire length = 806799 um.

scripts/drc_bins.py on the router's report (27,080 markers): the densest fifth of the bins (0.50 to 0.63) now holds
77 markers a bin (run r11: 116), and the worst bins are no longer the densest: they lie at x 250 to 310 um, y 30 to
70 um (density 0.41 to 0.44, up to 229 markers), west of the east column of SRAMs, whose pins all face west on M4.

Outcome
-------

Larger clock gates and a lower density take the density-driven markers away and shorten the first pass by a third,
but leave most of the markers, which are M2 pin access everywhere and a crowd in front of the east SRAMs' pins. They
cost 6% more wire, a core 2.2% larger and clk_fe and clk_reg trees 20 ps slower. Neither setting is in the flow yet:
the next routed pass should judge them together with a wider channel in front of the east column, and run the router
to convergence.
