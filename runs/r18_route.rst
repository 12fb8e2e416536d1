Run r18: full detailed route of run r17's global route
======================================================

Run r17's stages up to global routing (the single-width trunk, flow of commit 2cb4f78 and later, RTL of commit
372e2b2) were taken from the build folder by their keys, and only the route stage ran, with the router's normal
iterations (``make route``, ROUTE_VARS = DETAILED_ROUTE_END_ITERATION=64, 14 threads, nothing else heavy beside it).
It started at 04:09 at the beginning of a working session, with the final stages and ``make signoff`` queued behind
it. The machine was shut down during the sixth iteration, at about 5 hours 15 minutes, and its build folder went with
it: no routed database, log or marker report of this run remains. The figures below were read from the route log
while the run went on.

Iterations
----------

From the route log (``[INFO DRT-0199]`` and ``[INFO DRT-0267]`` at the end of each iteration):

========= ================ ============== ===============
Iteration Violations after Elapsed        Peak memory
========= ================ ============== ===============
0         33,262           1 h 09 min 07  41.7 GB
1         3,808            1 h 59 min 25  46.1 GB
2         2,467            1 h 12 min 44  not read
3         81               35 min 05      not read
4         15               8 min 38       not read
5         15 at 80%        cut off        -
========= ================ ============== ===============

The first iteration's violations by type, nearly all on M2 at the cells' pin access: end-of-line keep-out 8,199,
recheck 8,086, short 2,158 and end-of-line 1,235. Its wire was 744,994 um with 1,134,182 vias, and M7 carried
1,471 um. After the second iteration M2 held 1,128 end-of-line keep-out, 584 recheck, 231 end-of-line and 119
short markers, and M3 481 metal spacing markers.

Findings
--------

- **The route converges.** Against run r16 (run r15's tree with the double-width trunk), the third and fourth
  iterations took the count from 2,467 to 81 and 15, where run r16 stood at 2,611 after its third. The fifth
  and sixth iterations run on few markers and take minutes.
- **The trunk's Rect Only markers are gone.** No iteration reported a Rect Only marker; run r16 had 185, 156 and
  150 of them on the double-width trunk nets after its first three iterations.
- **A route from global routing takes over five hours here.** Iterations 0 to 4 took 5 hours 5 minutes on 14
  threads, the second iteration alone nearly two hours at 46 GB, on a 48 GB machine. With the final stages
  (about 12 minutes) and the sign-off run (about an hour) after it, the route and the sign-off do not fit in one
  working session, and a rebuild of the stages before it (about 1.5 hours) does not fit beside the route.

Not done
--------

The end of the route, the final stages, the sign-off run and the layout picture of this route: the machine's
shutdown ended them. Run r19 rebuilds the stages up to global routing from an empty build folder for the next
route.
