Runs
====

One row per run that decided something. Figures are the flow's own reports at the stage reached: WNS and TNS for
clk_core at the slow corner with 5% derate (ps), hold WNS at the fast corner (ps), global-route overflow, DRC count,
and the standard-cell area (um2, macros excluded). A dash means the stage was not reached. The DRC figures of r09,
r11, r12, r13 and r15 are the detailed router's violation count after its first iteration, r16's after its
third, r18's after its fifth, r19's after its eleventh and r20's after its first; none of those is a finished route.
r21's route was stopped in its second pass (its trial of small clock gates without buffers is in its record). r22's is
the route stage's finished route (the router's fifth pass, as the flow asks), with its timing read by the ECO's edit session before repair (own extraction, flow constraints, worst over both corners). r11's,
r13's and r20's timing is sign-off's (extracted, slow corner for setup, fast for hold; r13's shift hold is -15.0, r20's -12.4 on trunk nets that its extraction missed); r12's is
the flow's after global-route repair, r15's is an OpenROAD session per corner on the global-route parasitics, r17's is the tree step's repair report and r19's and r23's global routing's repair report (r23's DRC figure is its finished route, clean after the seventh pass). r24's to r27's timing is sign-off's on their closing databases (the route stage's, clean after the seventh, fifth, seventh and seventh pass, with the flavour ECO); r25, r26 and r27 each ran as one ``make signoff`` call from an empty build folder, r25's hold figure is shift's at SS (func and capture: +5.7 at FF), and r26, the release run, has its worst hold at FF in every mode. r28's to r30's timing is sign-off's as well;
r30 ran from the clock tree step on r29's placement. Each
run has its record beside this file.

===== =================================== ============ ========== ============ ========= ========== ====== ===========
Run   What                                Stage        WNS        TNS          Hold WNS  Overflow   DRC    Cell area
===== =================================== ============ ========== ============ ========= ========== ====== ===========
r01   First synthesis, SLICERS 4 and 2    synthesis    -          -            -         -          -      13,400
r02   First placement at 1.125 GHz        placement    -21.9      -743.7       -         -          -      15,757
r03   Mutants with the stress run         bench        -          -            -         -          -      -
r04   Placement, every unit re-pipelined  placement    +39.5      0            -         -          -      15,649
r05   Scan chains on a copy of r04        placement    -          -            -         -          -      -
r06   First clock trees on a copy of r04  CTS          -12.6      -164         +9.6      -          -      +2.4% on r04
r07   Scan and clock trees in the flow    CTS          +1.0       0            +9.0      -          -      +2.1% on r04
r08   Tree builder trials on r07's copy   CTS          -          -            -         -          -      -
r09   Routing of r07 (not finished)       global route +0.06      0            +10.0     0          35,856 17,483
r10   Chains grouped by clock net         CTS          +0.2       0            +9.2      -          -      +1.2% on r04
r11   r10 with t10's tree, to GDS         sign-off     -10.3      -27.5        -6.6      0          32,577 17,586
r12   Larger clock gates, density 0.50    DRT pass 0   +0.96      0            +10.0     0          29,911 17,819
r13   Grid M6/M7, port bufs, margins      sign-off     +0.8       0            -3.2      0          32,115 17,619
r14   Trials on r13's databases           trials       -          -            -         -          -      -
r15   Bump mesh, trunk, tree balancing    DRT pass 0   +14.2      0            +4.1      0          33,403 17,741
r16   Full route of r15, stopped          DRT pass 2   -          -            -         0          2,611  17,741
r17   Trunk at single width, on r15       CTS + GRT    +15.5      0            +8.1      0          -      -
r18   Full route of r17, cut off          DRT pass 5   -          -            -         0          15     -
r19   Rebuild of r17, routed, cut off     DRT pass 11  +15.2      0            +15.0     0          7      -
r20   Rebuild, one pass, to sign-off      sign-off     +16.0      0            -2.8      0          33,262 17,759
r21   Full route stopped; gate trial      DRT pass 1   -          -            -         0          -      -
r22   Small gates bare, routed in full    DRT pass 5   +18.8      0            -7.5      0          12     -
r23   Stacked macros apart, fanout cap    DRT pass 7   +15.1      0            +15.0     0          0      -
r24   Rebuild from empty, flavour ECO     sign-off     +24.1      0            +4.2      0          0      17,200
r25   Release run, clk_reg leaf balance   sign-off     +29.9      0            -10.0     0          0      17,193
r26   Release run, scan_in hold margin    sign-off     +34.2      0            +5.2      0          0      17,197
r27   r26 repeated at 302be2f             sign-off     +34.2      0            +5.2      0          0      17,197
r28   Four design mends, from empty       sign-off     +33.2      0            +7.0      0          0      17,237
r29   Bank reuse, SE slew, clk_reg leaf   sign-off     +9.0       0            +2.8      0          0      17,280
r30   Padding trim, scan legs retuned     sign-off     +13.6      0            +3.6      0          0      17,276
===== =================================== ============ ========== ============ ========= ========== ====== ===========
