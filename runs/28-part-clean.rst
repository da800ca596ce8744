Run 28: the partition from a clean clone, with the SRAM hold margin
===================================================================

Run 25's sign-off failed only on slew at two delay cells in front of a
window SRAM's write inputs. Two changes answer it, and the partition was
built again from a clean clone of commit 9c787a0 with an empty build folder,
``make part-abstract part-final-report`` at the pinned eight threads, on a
machine shared with the top's flow:

* SRAM inputs are repaired against 30 ps of hold margin in place of 18
  (commit d564b7d), since run 13's global-route estimate of their long M4
  wires was up to 19 ps above the routed figure;
* design rules are repaired once more after the hold cells (commit
  9c787a0), so that a delay cell left driving a long wire gets a buffer.

Synthesis to views took 1 h 39 min (04:10 to 05:49), 55 min of it in
detailed route.

Repeatability
-------------

The clone's ``3_place.odb`` and ``4_cts.odb`` give the same DEF text as run
25's, which was built stage by stage in another folder. Both builds have the
taps and endcaps in name order (run 24); the settings that differ act only
from global route on. A clean build therefore repeats the partition through
the tree.

Results
-------

==================================  ========================  ========================
Figure                              Run 25                    Run 28
==================================  ========================  ========================
Hold cells                          3,478                     3,724 (2,677 HB1xp67,
                                                              173 HB2, 215 HB3, 659 HB4)
Cells (no taps or fillers)          29,323                    29,571
Utilization, routed (own check)     54.5%                     54.6%, passes
SLVT share                          22.1%                     21.9%
Detailed route, first pass          7,598                     7,954
Detailed route, end                 0                         0
Setup WNS SS, flow, no ``scan_en``  +33.8 ps                  +31.6 ps
Hold WNS FF, flow                   +3.6 ps                   +4.6 ps
Hold WNS SS, flow                   +30.7 ps                  +31.6 ps
==================================  ========================  ========================

The closest hold at FF is on the same SRAM input as in run 25
(``u_wgt_rd/bank_wdata[25]`` to ``u_bank1/u_macro``). That net feeds both
weight banks, and the global route read it above 30 ps, so the larger margin
did not reach it: its estimate is some 25 ps above the routed figure.

Sign-off
--------

``signoff run signoff/bfc_part.toml --record -j 4`` in the clone (commit
9c787a0), 31 minutes::

    PASS  electrical   13 of 13 items passed, 625 s
    PASS  slack        36 of 36 items passed, 627 s
    PASS  drc          3 of 3 items passed, 1731 s
    PASS  mutants      2 of 2 items passed, 1883 s
    SIGNOFF PASS bfc_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

Setup +31.6 ps at SS, hold +11.8 ps at FF, power 35.2 mW at TT, IR drop
0.20%, the die 18,603 um2 (goal 18,700), mutants 28 of 30 and 19 of 20,
coverage 100% of lines and 99.5% of branches. The lock check was not
applicable because the clone's folder has no locked files beside it; the
project's copies of the locked limits equal them (checked when they were
copied, commit 296e0a5). ``runs/signoff.csv`` holds this run's figures.

.. image:: img/28-part-route.png

Not run: the partition's flat timing inside the top, which needs a top
routed against these views; run 27's top is built against run 25's.
