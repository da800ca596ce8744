Run 22: both levels rebuilt from a clean checkout
=================================================

Two clean clones of commit 08e7e07, each with an empty build folder, at the
pinned thread counts (eight for the partition and for the top up to global
route, twelve from detailed route on). The partition ran ``make
part-abstract part-final-report``. The top ran ``make top-final
top-final-report`` against
the signed-off partition (run 13's results and stamps copied into its build
folder, so that only the top was rebuilt). Each stage's database was
compared with the signed-off one of main as DEF text: components, pins,
nets, rows and supply connections. The question was whether ``make
signoff`` from a clean checkout gives the databases that signed off.

Results
-------

================================  ======================  ======================
Stage                             Partition               Top
================================  ======================  ======================
Synthesis (``1_2_yosys.v``)       identical               identical
Floorplan                         identical               identical
Placement                         identical               identical
Clock tree                        identical               identical
Global route                      identical               identical
Detailed route, first pass        7,501 violations        18,280 violations
                                  (signed off: 7,650)     (signed off: 18,414)
Detailed route, end               0 violations,           0 violations,
                                  148,405 um, 273,302     458,180 um, 573,929
                                  vias (signed off:       vias (signed off:
                                  148,359 um, 273,356)    458,243 um, 574,296)
================================  ======================  ======================

The supply nets list their pins in another order in the rebuilt databases,
which is all that differed up to global route. The global route logs match
line for line except for run times.

The partition's rebuilt netlist has the same lines as the signed-off one in
another order, and its LEF is identical. Its Liberty views differ by up to
6.3 ps (SS) and 5.9 ps (FF), since the wires differ. The flow's final report
read, for the signed-off and the rebuilt partition:

====================================  ===========  =========
Figure (flow mode, extracted)         Signed off   Rebuilt
====================================  ===========  =========
Setup WNS, SS (``scan_en`` free)      -12.8 ps     -16.1 ps
Setup TNS, SS                         -123.4 ps    -177.9 ps
Hold WNS, SS                          +34.2 ps     +33.2 ps
Hold WNS, FF                          +12.3 ps     +10.5 ps
====================================  ===========  =========

Diagnosis
---------

Everything up to global route repeats exactly at a fixed thread count.
Detailed routing does not: with the same guides, the same settings and
eight threads, the router's first pass already ends with another count, and
so do the top's at twelve. A clean ``make signoff`` therefore gives a
different but equally routed layout, whose timing must be signed off again.
For the top this also means that the final step's swap list, which was
chosen on run 18's route, may not be the right one, although every cell it
names comes from the clock tree and so exists in the rebuilt top.

The rebuilt top went on through the ECO stage and the final step
(``make top-final`` then ``make top-final-report``). The ECO found the moved
clock pin's nets, the final step found all ten cells of its swap list, and
the flow's final report, which read the same +3.7 ps as sign-off on run
19's top, read this:

=========================================  ===================  ===================
Figure (flow's final report)               Signed off (run 19)  Rebuilt
=========================================  ===================  ===================
ECO start: setup, hold                     -10.3, -39.0 ps      -8.7, -38.5 ps
After round 1: setup, hold                 -0.8, -4.8 ps        -1.4, +0.8 ps
After round 2: setup, hold                 -8.3, +1.9 ps        -7.4, +2.8 ps
Final setup WNS, SS                        +3.7 ps              -4.8 ps
Final hold WNS, SS                         +13.8 ps             +9.1 ps
Final hold WNS, FF (flow, ``scan_en``      -3.5 ps              -0.9 ps
free)
=========================================  ===================  ===================

The rebuilt top's worst setup path is another one, inside the weight pack
(``u_gs_unit/u_pack/drop_q[0]`` to ``shifted_q[36]``), so the rebuilt top
would miss setup by 4.8 ps where the signed-off one passes by 3.7. Both
routes leave the top within a few ps of its limit, and which path binds
depends on the route.

The hand-off therefore comes from the signed-off databases (``make
handoff`` with their checksums), and the README says that the layout does
not repeat bit for bit. Not run: sign-off on either rebuilt level.
