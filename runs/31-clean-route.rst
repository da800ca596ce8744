Run 31: ``make signoff`` from a clean clone, to the top's route
================================================================

A second whole sign-off run from a clean checkout: a clone of commit
df0e505 in a folder of its own, with an empty build folder, an empty
``HOME`` and nothing in the environment but ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE``, running ``make signoff`` at the pinned
thread counts (partition and top placement at eight, top routing at
twelve), from 21:00:19 UTC. It was stopped at 23:13, right after the top's
detailed route, because the top's post-route ECO stage of that commit could
not close the setup misses that the route left (below); run 32 takes this
run's stages and goes on from the ECO stage with the change that this run's
databases called for.

Stages
------

=====================================  ==========================
Stage                                  Finished (UTC), took
=====================================  ==========================
Partition synthesis                    21:01:15, 1 min
Partition floorplan, placement         21:05:06, 4 min
Partition tree                         21:06:26, 1 min
Partition global route and hold        21:17:55, 11 min
Partition detailed route               21:41:58, 24 min
Partition final, views, reports        21:44:58, 3 min
Partition sign-off (beside the top)    about 22:25, at four jobs
Top synthesis, floorplan               21:47:03, 2 min
Top placement                          21:53:34, 6 min
Top tree                               22:00:06, 7 min
Top global route and hold              22:48:46, 49 min
Top detailed route                     23:12:47, 24 min
=====================================  ==========================

The top's global route stage took 49 minutes against 11 in run 30: its
per-pin hold repair (``hold_repair.tcl``) met 1,227 pins under their margin
in its first pass, against fewer in run 30, and ended with 1,290 delay
cells (850 in run 30), 53 pins left without setup room. The hook alone took
2,678 s.

Partition
---------

The partition's synthesis, placement, tree and global route gave the same
3,875 delay cells and the same 29,722 cells as run 30, but the routed
timing differs slightly (setup +33.2 ps against +32.3, hold +12.3 ps against
+12.2), so this route is not byte-identical to run 30's; why was not
examined, and the top, which reads the routed views, differs from run 30's
from its tree on.

``signoff run signoff/bfc_part.toml --record -j 4``: SIGNOFF PASS, 27
checks passed; lock, frozen, antenna, rebuilt, levels, faults and record not
applicable (the clone has no locked files beside it).

=====================================  ==========================
Figure (sign-off)                      Run 31
=====================================  ==========================
Setup WNS, ``func`` SS                 +33.2 ps
Hold WNS, ``func`` FF                  +12.3 ps
Placed cells, logic cells              29,722, 23,489
Utilization                            54.73%
Die                                    96.768 x 192.240 um, 18,603 um2
Power at TT, IR drop                   35.18 mW, 0.23% (1.6 mV)
Clock latency SS, skew                 338.3 ps, 45.7 ps
Port skew                              10.5 ps
Line and branch coverage               100%, 99.5%
Mutants, all and control               93.3%, 95.0%
Detailed route, first pass and end     7,912, 0
=====================================  ==========================

Top, to detailed route
----------------------

=====================================  ==========================
Figure                                 Run 31
=====================================  ==========================
Tree stage hold repair                 12,446 endpoints, 1,878 hold
                                       cells (``RSZ-0032``)
Global route: delay cells, pins left   1,290, 53
without setup room
Detailed route, first pass and end     15,422, 0
=====================================  ==========================

Timing of the routed top before its ECO stage, read in scratch sessions on
copies of the databases (not part of the flow): ``5_route.odb`` extracted
by ``extract_top.tcl``, sign-off's SDC in ``func`` with
``::clock_tree_built`` set, SS and FF loaded together. Worst setup -141.1
ps, TNS -7.39 ns, worst hold -51.6 ps (``u_srs_store/srs_ready``). The worst
setup paths end at the Gram-Schmidt working memory's write data, and each
ran through two delay cells in series just ahead of the memory pin::

    u_gs_unit/_09269_/Y (AO21x1_ASAP7_75t_SL)                      41.1 1403.8
    u_gs_unit/u_work/hold_grt_66915667/Y (HB4xp67_ASAP7_75t_R)    117.3 1521.1
    u_gs_unit/u_work/hold_grt_106616064/Y (HB4xp67_ASAP7_75t_R)   163.3 1684.4
    u_gs_unit/u_work/u_macro/wd_in[194] (fakeram7_64x256)         -118.6 slack (global route)

The global route's hold repair gives memory inputs a 37 ps margin, and it
took one HB4xp67 in each of two passes at pins that were 11 to 13 ps short
at FF. An HB4xp67 is about 39 ps at FF and 117 to 163 ps at SS here, three
to four times as slow, while the repair's setup room rule assumes three.
On the same pins the memory's clock comes about 30 ps before its register's
at SS and 40 to 70 ps after it at FF, so the memory's window for its data is
narrow at both corners.

What the tree stage's repair does to long paths was read on the tree
stage's database (placement parasitics): an HB4xp67 at
``u_srs_store/group_full[7]`` (138 ps at SS) lay on the path to a
Gram-Schmidt gate enable that missed setup by 24.9 ps, and the SRS memory's
address path held three HB4xp67. Moving loads that need no delay back to
the driver (a trial script, not kept) moved 14 loads of 9,364 hold cells
and changed no worst slack, since each load on those long paths has short
paths of its own.

The cure that was kept works on the routed top, in the ECO stage
(``eco_top.tcl``, commits 54c51c9 and ed5809b): each hold cell on a failing
setup path goes one size down at a time, HB4xp67 to HB1xp67 and then to a
BUFx2, while every load's hold slack, read after each swap, keeps the ECO's
8 ps margin, and goes altogether when its loads keep 13 ps without it. On
this run's routed and extracted top, in the scratch session above, that
took the worst setup from -141.1 to +5.5 ps and the TNS to 0 (105 cells
smaller or faster, 179 removed), before the ECO's hold step. On the
global-routed database the same step took -118.6 ps to -24.8 ps, the rest
being the merge's gate enable from ``m_axis_lyr_tready``, whose 99 um of
wire from the east pin run through the channel between partitions 1 and 3,
which has no rows; on the routed top, after the trim, that path is not
among the ten worst setup endpoints, the tenth of which has +12.8 ps.

Not run in this run: the top's ECO stage, final step and sign-off, the own
checks on the final top, the ECO revision and ``make handoff``.
