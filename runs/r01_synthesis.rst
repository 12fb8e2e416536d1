Run r01: first synthesis and the slicer count
=============================================

The first full synthesis with the flow's settings (Yosys with read_slang at the slow corner, RVT first, clock gates
from enables, DFFHQx4 barred) at commit 7d0b3f9's RTL, once with SLICERS = 4 and once with SLICERS = 2. The unit
breakdown comes from a separate hierarchical Yosys run (``read_slang --keep-hierarchy``, ABC onto ASAP7 RVT, no clock
gating), so its total differs a little from the flow's.

.. code-block:: text

   1_synth (SLICERS = 4)   107999 cells   Chip area 31486.3 um2 (macros 16893.9)
   1_synth (SLICERS = 2)    98523 cells   Chip area 30294.1 um2
     20350  DFFHQNx1_ASAP7_75t_R
       607  ICGx2_ASAP7_75t_R

=================== ============== ========================================================
Unit                Cells (S = 2)  Plan's estimate at S = 4
=================== ============== ========================================================
u_analysis          40,545         13,000 (engine) + 5,000 (MER and attribution)
u_activity          18,951         5,000
u_estimator         12,815         7,000 with both equalizers (they sit in u_analysis here)
u_frame_store       10,373         3,000
u_ingest            9,785          8,000
two FIFOs           6,006          4,500 with the stream and clocking
u_reg_port, shadows 5,664          5,000
stream, status,     1,718
clocking
total               104,983        50,500
=================== ============== ========================================================

The logic is twice the plan's estimate. Most of the excess is storage and wide datapaths that the estimate did not
count: the detector's seven 32-bin histograms and seven 240-bit maps (about 4,800 flops), the two equalizers' four
14 x 16 products each (6,200 cells per copy), the frame store's 1,024 read-data flops and the FIFOs' eight-entry
register stages. One slicer is 3,500 cells, so the slicer count moves the total by a tenth at most.

Decision
--------

SLICERS = 2 comes nearest the planned 50,000 cells (98,523 against 107,999 at four). The workload run then takes
24,884 cycles a full bank, so bank_cycles x SLICERS is 49,768 against the 53,000 limit (at four slicers: 12,596 and
50,384). The locked cell ceiling is 100,000 placed cells and a synthesized netlist of at most 1.5 times that, so the
design stays inside the limits, but it is not the size the requirements plan for. Reducing the detector's storage
and sharing one equalizer between the engine and MER are the largest savings left; neither is done.

With SLICERS = 2 the flops split, by the units' own counts, into roughly 16,000 in clk_core, 3,300 in clk_fe and
900 in clk_reg (not yet counted on the netlist), so 52 scan chains
keep every chain under 450 flops in one domain.

After placement (runs r02 and r04) the count stayed near the synthesized one: 95,437 placed cells in r04 against
98,523 synthesized, with repair adding buffers and Vt swaps while global placement removed synthesis buffers. The
clock trees and hold repair are still to come, so the choice of two slicers stands.
