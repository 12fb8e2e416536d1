Run r02: first full-size placement at 1.125 GHz
===============================================

``make place`` (NUM_CORES = 4) on the RTL of commit ef5e1ee (SLICERS = 2, the detector and analysis units already
re-pipelined), through detailed placement with repair at the slow and fast corners, ideal clocks, scan flops in and
the uncertainties and 5% derates of the flow constraints. Figures are estimates in one respect: the fakeram views are
typical only (10% derate applied).

.. image:: r02_placement.png
   :width: 700

Drawn by scripts/layout_picture.py from 3_place.odb. Macros grey; cells coloured by unit: ingest orange, FIFOs yellow, detector green, frame store blue, estimator violet,
analysis red, stream cyan, register port olive. Grey cells are those whose names synthesis did not keep.

Before this run
---------------

The synthesized netlist, timed with ideal clocks and no wires (build/integ/paths.tcl), missed clk_core by up to
389 ps:

.. code-block:: text

   u_activity               1359  -389.0  u_activity.count[1] -> u_activity.histogram[1006]
   u_analysis.u_hypothesis   151  -119.3  g_slicer[0].u_slicer.scale_factor[1] -> product_q0[19]
   u_analysis.u_mer          104  -107.4  u_reader.u_equalizer.out_q[1] -> u_slicer.product_q1[17]
   u_frame_store              59  -111.1  fill_count[2] -> orphaned_count[31]
   u_estimator                75   -87.7  multiply4_product[0] -> group_power[0][23]

The detector's histogram and map write bytes fanned out to over 200 byte registers straight into their D pins, which
ABC cannot buffer; each channel now has its own write register. In the analysis units ABC had mapped every adder as a
ripple carry, so carry chains were cut to at most 12 bits a stage. Both changes kept every record bit-exact. A first
attempt to place the unfixed netlist was stopped in the floorplan's timing repair, which made no progress at -336 ps
over 450 iterations.

Result
------

.. code-block:: text

   3_3_place_gp     775 s    3_4_place_resized  372 s    3_5_place_dp  344 s
   Design area 32882 um^2 56% utilization.
   wns max -21.86    tns max -743.74
   Startpoint: u_frame_store.state[0][1]   Endpoint: u_frame_store.geometry[1][29]   Path Group: clk_core
   -21.86   slack (VIOLATED)
   Startpoint: u_ingest.u_segment.segment_channel[0]   Endpoint: u_ingest.lost_count[31]   Path Group: clk_fe
   124.81   slack (MET)

================================= ============= ===========
Figure                            Before        After
================================= ============= ===========
clk_core WNS (synthesized, ideal) -389 ps       +118 ps outside the frame store and estimator
clk_core WNS (placed)             not placed    -21.9 ps (target -44 ps)
clk_fe WNS (placed)               not placed    +124.8 ps (target -61 ps)
placed cells (taps excluded)                    98,046, of which 21,594 scan flops
Vt mix                                          89% RVT, 6% LVT, 4.7% SLVT
logic density below frame store                 46.5% (22,114 um2 region)
================================= ============= ===========

The worst path is the frame store's bank-state decode feeding the header registers through eleven levels of logic; it
and the estimator's power sum are the next RTL fixes. Placed timing is within 5% of the period in func; capture shares
the same paths at the same clocks. The floorplan check passes on this database (outline 342.954 x 171.450 um core,
2:1, 52.99% starting utilization, every macro rule, pin sides, layers, supply pins), and ``signoff --early`` on its
global placement passes lock, placement, sdc and exceptions; constrained fails only on the capture crossings, which
signoff/pending lists as a tool item.
