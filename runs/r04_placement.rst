Run r04: placement with every unit re-pipelined
===============================================

``make place`` (NUM_CORES = 4) on the RTL of commit 372e2b2: r02's RTL plus the frame store, estimator, divider and
equalizer changes that cut every carry chain to 13 bits or fewer a cycle. Same flow, constraints and floorplan as r02;
the fakeram views are typical only (10% derate applied), so the figures are estimates in that respect.

.. image:: r04_placement.png
   :width: 700

Drawn by scripts/layout_picture.py from 3_place.odb; colours as in r02.

.. code-block:: text

   3_3_place_gp     674 s    3_4_place_resized  335 s    3_5_place_dp  372 s
   Design area 32774 um^2 56% utilization.
   tns max 0.00    wns max 0.00
   Endpoint: u_analysis.u_mer.u_reader.issued_coefficient[4]   Path Group: clk_core   39.45 slack (MET)
   Endpoint: u_ingest.u_decode.context_out[62]                 Path Group: clk_fe    151.82 slack (MET)
   Endpoint: reg_ack (output port)                             Path Group: clk_reg  2073.83 slack (MET)

================================= ============= =============
Figure                            r02           r04
================================= ============= =============
clk_core setup WNS, SS, placed    -21.9 ps      +39.5 ps
clk_fe setup WNS, SS, placed      +124.8 ps     +151.8 ps
TNS                               -743.7 ps     0
placed cells (taps excluded)      98,046        95,437
scan flops                        21,594        22,100
Vt mix (R / L / SL)               89 / 6 / 4.7% 91.5 / 5.1 / 3.4%
standard-cell area                15,757 um2    15,649 um2
logic density below the frame     46.5%         47.2%
store
================================= ============= =============

Setup now closes with margin at the slow corner in func, and capture times the same paths at the same clocks. The
worst clk_core path runs from the MER coefficient fetch's address logic into its issue register. Hold is not judged
before the clock trees exist. The floorplan check passes on this database, as it does on CI's global placement of the
same RTL.

Not run on this database: clock tree synthesis, routing, the insertion and skew script, hold at the fast corner,
power and IR drop, DRC and LVS.
