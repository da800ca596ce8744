Run 23: a small edit routed on the signed-off top, other wires kept
====================================================================

A trial for the ECO revision, which must add about 60 gates on the routed
top without moving the rest. Every round of the ECO stage routes the whole
top again, because run 16's first try, which kept the other nets' wires,
reached 720,151 violations at 40% of the router's first pass. That try had
extracted parasitics in the same session before routing, and extraction
drops the router's patches. This trial leaves extraction out.

On a copy of run 19's ``6_final.odb``, one OpenROAD session at three
threads, started by ORFS's ``run`` target with the top's settings of commit
1563fd0:
fillers removed, ``global_route -start_incremental``, a ``BUFx2`` put by
``insert_buffer`` in front of one load of each of 40 nets of ``u_clk_ctrl``,
the 40 new cells legalized with every other cell locked (largest move
4.9 um), ``global_connect``, the wires of the 80 touched nets destroyed,
``global_route -end_incremental``, and ``detailed_route`` with the other
55,717 nets' wires in place. The script stayed in the scratch folder and is
not part of the flow.

Results
-------

====================================  ==================  ======================
Figure                                Run 16, first try   This trial
====================================  ==================  ======================
Nets rerouted                         the changed ones    80
Extraction before routing             in the session      none
Pin access                            not recorded        16.5 min (3 threads)
Violations in the first pass          720,151 at 40%      165 at its end
Router's first pass                   stopped             36.8 min (3 threads)
Second pass                           not reached         149 at 40%, stopped
====================================  ==================  ======================

From the log::

    Completing 100% with 149 violations.
    [INFO DRT-0199]   Number of violations = 165.
    Viol/Layer          M1     M2     M3     V3     M4     V4     M5
    Metal Spacing       15     32      4      0      0      0      0
    Short                0     19     11      0      4      0      2
    eolKeepOut           0     30      9      0      6      0      0

The trial was stopped in the second pass. The rebuild of run 22 was running
beside it, and the two sessions held 43 GB of the machine's 47.

Diagnosis
---------

Without extraction in the session, the router keeps the other wires and
meets 165 violations around the new cells, not hundreds of thousands, which
supports run 16's explanation. But each pass still walks the whole top (37
minutes at three threads, against 48 minutes for the whole first route at
twelve), and we did not see the count reach zero or measure how many of the
kept wires the router changed. For the ECO revision that means: extract in
a session of its own, route with the other wires kept, run at twelve
threads, and judge the result by the count of changed nets as well as by the
violations.
