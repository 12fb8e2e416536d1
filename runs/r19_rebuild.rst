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

Detailed route
--------------

The route stage followed at 10:57 on 14 threads (``make route``, the same settings as run r18). From its log
(``[INFO DRT-0199]`` and ``[INFO DRT-0267]``):

========= ================ ============== ===============
Iteration Violations after Elapsed        Peak memory
========= ================ ============== ===============
0         33,262           1 h 07 min 47  42.2 GB
1         3,808            1 h 39 min 02  45.0 GB
2         2,467            57 min 29      45.0 GB
3         81               33 min 11      45.0 GB
4         15               7 min 11       45.0 GB
5         15               5 min 59       45.0 GB
6         7                31 min 10      45.0 GB
7         7                5 min 08       45.0 GB
8         7                2 min 36       45.0 GB
10        7                5 min 16       45.0 GB
11        7                3 min 36       45.0 GB
========= ================ ============== ===============

The counts repeat run r18's exactly up to its last figure (15 after iteration 4). The seven markers left from
iteration 6 on are all metal spacing on M4:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7.
   Viol/Layer          M4
   Metal Spacing        7

The count has not fallen for five iterations (the router skipped iterations 9 and 12 to 14), so by the rule for
this route it is not converging to zero. The run was still in iteration 15 at 16:21, 5 hours 24 minutes after it
started, when the working session had to end; the stop ended it, and no routed database was written. The second
iteration took 20 minutes less than in run r18. The kernel's major page faults stayed near 3,600 for the whole
run, so the second iteration's length does not come from memory pressure at 45 GB of 48.

What follows from it: the route has to stop by itself with these seven M4 spacing markers left (a lower end
iteration, for example 8, which this run reached at 4 hours 52 minutes) and the markers are then mended by the
ECO on the routed database, or their cause found first. Their places were not read: the router writes its marker
report at the end of the stage only.
