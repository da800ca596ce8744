Run 30: ``make signoff`` from a clean clone
===========================================

The first whole sign-off run from a clean checkout: a clone of commit
e6af5f4 in a folder of its own, with an empty build folder, an empty
``HOME`` and nothing in the environment but ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE``, running ``make signoff`` at the pinned thread
counts (partition and top placement at eight, top routing at twelve). The
machine ran another top flow beside it at eight threads for the first 45
minutes (a trial, described below) and a CI run for eleven.

First pass, commit e6af5f4
--------------------------

Wall time 1 h 56 min (17:04:22 to 19:00:19 UTC). The partition went from
synthesis to its views in 50 minutes and signed off; the top was routed
41 minutes after its synthesis began, and its ECO stage stopped in its
first round::

    [INFO FLW-0970] ECO round 1, start: worst setup -70.9 ps, worst hold -49.6 ps, 390 pins over 288 ps of slew.
    [ERROR FLW-0981] Reclock: u_gs_unit/local_rst_n$_DFF_P_/CLK is not on clknet_leaf_52_clk_regs.

The ECO stage still moved one register to a leaf named on run 15's route,
and stopped, as written, on a route with other leaf names. The path that
move served, from ``local_rst_n`` to the Gram-Schmidt gate enables, has
been decided a cycle early since the RTL of 401d3bb, so the move was
dropped (commit a0b11b4) rather than rewritten as a query. Every step after
the ECO stage failed for want of the final top, as ``make signoff`` prints
it: the top's and the ECO revision's sign-off, flat timing, the top's scan
check, the floorplan figures, idle power, cell counts and the ECO
comparison. The own checks that need no top layout passed: reset X at RTL
and on the netlists, the partition's scan shift, and the RTL freeze.

=====================================  ==========================
Stage (first pass)                     Finished (UTC), took
=====================================  ==========================
Partition synthesis                    17:05:30, 1 min
Partition floorplan, placement         17:10:28, 5 min
Partition tree                         17:12:16, 2 min
Partition global route and hold        17:23:31, 11 min
Partition detailed route               17:51:14, 28 min
Partition final, views, reports        17:54:33, 3 min
Partition sign-off (beside the top)    18:25, 31 min at four jobs
Top synthesis, floorplan               17:57:03, 3 min
Top placement                          18:04:26, 7 min
Top tree                               18:12:53, 8 min
Top global route and hold              18:23:45, 11 min
Top detailed route                     18:45:12, 21 min
Top ECO round 1                        stopped at about 18:56
=====================================  ==========================

Partition
---------

=====================================  ==========================  ==========================
Figure                                 Run 28 (9c787a0)            Run 30 (e6af5f4)
=====================================  ==========================  ==========================
Delay cells at global route            3,724                       3,875
Detailed route, first pass and end     7,954, 0                    7,940, 0
Cells (final report)                   29,571                      29,722
Utilization, routed                    54.6%                       54.7% (sign-off 54.73%)
SLVT share                             21.9%                       21.8%
Setup WNS SS, flow, no ``scan_en``     +31.6 ps                    +32.3 ps
Hold WNS FF, flow                      +4.6 ps                     +12.2 ps
Sign-off setup SS, hold FF             +31.6 ps, +11.8 ps          +32.3 ps, +12.2 ps
Power at TT, IR drop                   35.2 mW, 0.20%              35.2 mW, 0.23%
Mutants, all and control               28 of 30, 19 of 20          28 of 30, 19 of 20
Sign-off verdict                       SIGNOFF PASS                SIGNOFF PASS
=====================================  ==========================  ==========================

The hold repair reads every slack of a pass before it edits anything since
commit 50a7d7b, after run 28, which accounts for the different count of
delay cells. ``signoff run signoff/bfc_part.toml --record -j 4`` passed
27 checks; lock, frozen, antenna, rebuilt, levels, faults and record were
not applicable (the clone's folder has no locked files beside it, so the
lock check compared nothing). ``runs/signoff.csv`` holds this run's
partition figures.

Top, to detailed route
----------------------

The top read the routed partition views of this run from its synthesis on.

=====================================  ==========================
Figure                                 Run 30
=====================================  ==========================
Tree stage: endpoints under the 25 ps  12,839; worst -157.7 ps,
hold margin (flow, ``scan_en`` free)   TNS -60.5 ns
Tree stage: hold cells                 1,902 (140 resized), left
                                       -48.3 ps, TNS -0.41 ns
Global route: delay cells, pins left   850, 76
without setup room
Global route overflow                  0
Detailed route, first pass and end     14,764, 0
ECO round 1 start (routed, extracted)  setup -70.9 ps, hold
                                       -49.6 ps, 390 pins over
                                       288 ps of slew
=====================================  ==========================

On the global-routed database (sign-off's SDC with ``::clock_tree_built``
set, global-route parasitics, ``func`` at SS), the worst setup endpoints are
the Gram-Schmidt working memory's write data and address (-31.5 ps at
``u_gs_unit/u_work/u_macro/wd_in[212]``, twenty pins below zero) and the
merge's gate enable from ``m_axis_lyr_tready`` (-22.1 ps); the ``SE`` pins
that follow are not timed by sign-off, which holds ``scan_en``. The address
path starts with a hold delay cell::

    u_gs_unit/cur_op[7]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)     76.5  777.0
    u_gs_unit/hold8529/Y (HB4xp67_ASAP7_75t_R)                   130.0  907.5
    ... eleven levels of the engine's address decode and the port arbitration

The tree stage's hold repair put a 130 ps (SS) delay cell at the output of
``cur_op[7]``, which feeds both the short paths into the memory, where the
memory's 50 ps hold requirement at every corner binds, and the long decode.
Hold at FF on that database is worst at ``u_srs_store/srs_ready`` (-42.8 ps)
and ``u_clk_ctrl/stretch_q[3]`` (-16.0 ps), both port registers that the
tree stage left late (FLW 949), and at the working memory's write data
(-0.1 ps).

The trial beside it
-------------------

Before the clean run's top started, the project's build folder built the
top to global route against the partition's placed views
(``TOP_EARLY_VIEWS=place`` with those views copied where the tree stage
reads the routed ones), to see its paths an hour earlier. That was not a
fair model: a placed view has no clock tree, so the top's tree put twelve
delay buffers ahead of its register tree to meet it, 7,790 hold cells went
in at the tree stage, and the merge's outputs read -483 ps. It was stopped
at global route and its figures are not used. Placed views serve synthesis,
floorplan and placement only, as ``mk/top.mk`` says.

Second pass, commit a0b11b4
---------------------------

``git pull`` in the same clone and ``make signoff`` again, at 19:07 UTC.
The stamps compare content, so every stage up to the top's detailed route
was taken from the first pass unchanged and the top ran again from its ECO
stage.

Both ECO rounds ran and routed only the nets they touched (858 nets and
100 changed kept wires in round 1, 159 and 28 in round 2, each round with
DRT-1231 on one or two untouched nets, which were freed and routed again)::

    [INFO FLW-0970] ECO round 1, start: worst setup -70.9 ps, worst hold -49.6 ps, 390 pins over 288 ps of slew.
    [INFO FLW-0979] ECO, after hold: worst setup -70.9 ps, worst hold -6.1 ps.
    [INFO FLW-0970] ECO round 2, start: worst setup -68.1 ps, worst hold -14.5 ps, 71 pins over 288 ps of slew.
    [INFO FLW-0979] ECO, after hold: worst setup -68.1 ps, worst hold 10.0 ps.

The setup step (sizing and swaps, no buffers) did not move the worst setup
slack in either round, which is as the flow times it, with ``scan_en``
free; which endpoint that is, and whether sign-off, which holds
``scan_en``, sees it, was not yet read. This record was written at 20:15
UTC, while the second pass was in the top's final step; the top's sign-off,
the own checks on the final top, the ECO revision and the hand-off views of
this pass were not finished then, and no figure of theirs is in this
record or in the README.

Not run in this run: flat timing, the top's and the ECO revision's
sign-off, ``make handoff``.
