Run r19: rebuild to global routing on a new machine
===================================================

Run r18's build folder was lost with its machine, so the stages up to global routing ran again from an empty build
folder on the replacement machine, with the flow of commit 7d643dd (no flow or RTL change since run r17) and
``make route-global`` at the pinned thread counts (4 up to placement, 8 for the tree and global routing). The
detailed route of run r18's length followed at once.

Stage times
-----------

From the ORFS logs (``Elapsed time``):

=============================== ============
Stage                           Elapsed
=============================== ============
synthesis                       5 min 56
floorplan, macros, taps, grid   3 min 00
global placement                10 min 05
resizing, detailed placement    3 min 23
clock tree                      17 min 17
global routing with repair      33 min 05
whole rebuild                   73 min
=============================== ============

Run r17 took 20 minutes for the tree step and 37 for global routing on the machine before.

Results
-------

Every figure that run r17 recorded came out the same: the tree step's balancing rounds (``scan leg of clk_fe
needs WC 247.3, BC 176.7 ps: 16 cells``, outside its goal by WC -19.9 and BC 18.5 ps), its 2,896 hold buffers and
``worst slack max 15.5``, ``worst slack min 8.1``; global routing's 484 repair buffers in 147 nets, 1,689 hold
buffers, 934,906 um of wire, the same use per layer (M2 38.76%, M3 35.13%) and no overflow; and its repair report:

.. code-block:: text

       final |       0 |      52 |       15 |      0 |     1 |    +0.0% |   15.203 |    -2461.7 |        0.0 |      0 | ...real_1\[7\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1689 hold buffers.

The flow repeats exactly on another machine of the same kind at the pinned thread counts, so a route of this global
route starts from run r17's database.
