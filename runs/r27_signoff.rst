Run r27: run r26 repeated at the release commit's flow, with run r26's views committed
=======================================================================================

Run r26's one ``make signoff`` call could not pass on its own: views/ held run r25's timing models, and
signoff/pending still held the two shift hold rows that run r26 closed. Commit 302be2f carries run r26's views and
takes those rows out, with the flow, constraints and RTL unchanged. Run r27 ran ``make signoff SIGNOFF_CORES=14``
at that commit in one call from an empty build folder in a clean clone, from 08:52; its sign-off run ended at 11:37, to show
that the flow repeats run r26 exactly and that one call then gives sign-off's verdict with nothing stale.

Repeat
------

The thread counts are pinned, and the tree step's database has the same checksum as run r26's (``4_1_cts
84e9817893f6a1e4260d`` in both logs). Global routing's database and the detailed route's are equal to run r26's too (``5_1_grt
fd191ad5393c75633c4a``, ``5_2_route 616f478aa7cac7215f0e``), and the route again ended clean after its seventh pass.
Global routing took 30 min 2 s (23 min 57 s in run r26) and detailed routing 41 min 31 s (37 min 23 s), the flow
reaching the final stage at 10:53, because the release run shared the machine at first.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN oba (not signed off): 29 passed; open: constrained; not applicable: frozen, antenna, levels,
   record

Every check passed but constrained, whose one failing item, the capture crossings, is the tool row of
signoff/pending (the pulse simulation stands in). slack passed 63 of 63 items, electrical 19 of 19 and rebuilt 7 of
7, the committed views being equal to this run's fresh build. This is the first run whose one ``make signoff`` call
ends with nothing failed outside the pending list.

Own checks: ``own checks: 11 passed, 1 open, 0 failed`` (clock_tree, the pending row), as in run r26.

The first 33 minutes of the run shared the machine with the release run on run r26's database (10 jobs), during
synthesis, placement and the tree step, which run on 4 and 14 threads.
