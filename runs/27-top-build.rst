Run 27: the top of the current RTL, against run 25's partition
==============================================================

``make top-grt TOP_PART_STAGE=`` in the project's build folder, from
synthesis, with the RTL of 401d3bb and the flow of commit d564b7d (hold at
global route only, SRAM inputs at 37 ps of margin), against run 25's
partition views, at the pinned eight threads. Its global route was stopped,
and the top runs again from the tree with commit 494d7bd.

Results so far
--------------

=====================================  ==========================
Figure                                 Run 27
=====================================  ==========================
Cells after synthesis                  34,090 (31,677 without
                                       buffers and ties)
Setup WNS at placement, SS, ideal      +61.9 ps
clocks
Cells after the tree                   35,968 (32,326 without
                                       buffers and ties)
Setup after the tree stage's repair    -72.7 ps, on ``SE`` pins
(flow, ``scan_en`` free)               from ``scan_en``
Hold pins without setup room for       532
their delay cell at global route
=====================================  ==========================

The tree stage now repairs setup only, so global route meets every hold
miss of the top at once, and the hold repair's first pass did not end: after
more than an hour it was stopped, and the repair was changed to read every
slack of a pass before it inserts any cell (commit 50a7d7b), since a slack
read after each insertion made the timer catch up first. With that change
the stage started again from the tree's database; its first pass had read
its slacks within about five minutes and was still inserting cells when
this record was written, 45 minutes later. ``insert_buffer`` itself costs
that time at the top's size, in an incremental global route.

Among the pins left without setup room are the inputs of the Gram-Schmidt
working memory, 34 to 77 ps short of hold at FF with 100 to 130 ps of setup
at SS, for example::

    Hold at u_gs_unit/u_work/u_macro/wd_in[255]: -76.7 ps, setup 117.6 ps, no room for HB4xp67_ASAP7_75t_R.
    Hold at u_gs_unit/u_work/u_macro/addr_in[0]: -39.1 ps, setup 128.2 ps, no room for HB4xp67_ASAP7_75t_R.

The tree stage also reported a link receiver's flop
(``u_egr_merge/g_receiver[3].packet_q[487]``) 80.5 ps late with no earlier
leaf near it.

A bulk try in a scratch copy of the same tree database, the resizer's own
``repair_timing -hold`` with ``HB1xp67`` alone, found 12,882 endpoints under
the 25 ps margin (run 15 had 563 pins at global route after the tree's
repair) and had worked through about 750 of them in its first five
minutes, with the worst at -186 ps on a scan link
(``u_wgt_tx/wgt_data[7]/SI``), when it was stopped; it was not given the
time to show whether it ends. Both tries were stopped, and the top's tree
stage repairs hold again (commit 494d7bd), as through run 26. Started again
from placement with that, the tree stage's repair went through 12,843 short
endpoints in 14 minutes (342 delay cells and 130 resized cells), leaving
-120.5 ps and -4.67 ns of hold at the scan link above, for global route.

What follows
------------

Why the new top has twenty times as many short hold endpoints at global
route is not yet known; the tree stage's repair hides it. The working
memory's inputs need their hold from
the clock side (the macro clocked later), since their data paths have no
room. Detailed route, the ECO rounds, the final step and sign-off were not
reached.
