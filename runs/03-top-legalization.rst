Run 03: top-level legalization failures
========================================

The first three top placements (flow at commits 69cb732 and after, before
``cut_rows.tcl``) stopped in detailed placement. Each took about 13 minutes
of global placement at 4 threads before failing, so we read each failed
database before changing anything.

First failure: port buffers in the channels
--------------------------------------------

Global placement puts every port buffer next to its pin. The ingress and
egress pins sit on the west and east edges inside the 12 um channels between
partitions, which are placement blockages with no legal row, and the nearest
row at the spine edge is about 100 um away, beyond the legalizer's reach::

    [INFO DPL-0034] Detailed placement failed on the following 96 instances:
    [INFO DPL-0035]  input251
    [INFO DPL-0035]  output367
    [INFO DPL-0035]  u_egr_merge/_8650__42
    [ERROR DPL-0036] Detailed placement failed.

Reading the failed database showed ``input199`` at x = 1.3 um and
``output338`` at x = 260.4 um, inside the channels, and a repair buffer at
(2.0, 207.2) um, on top of ``u_part2``. The fix is ``clear_blockages.tcl``,
run before detailed placement: every movable cell found in a blockage or over
a macro is moved to that box's spine side first. The port buffers then stand
at the spine's edge, where the plan puts the port registers, with up to
100 um of wire to their pins through the channel.

Second failure: taps in blocked rows
------------------------------------

With the cells moved, legalization succeeded (0 failures of 45,570 cells),
and the placement check then failed on fixed cells::

    [INFO FLW-0908] Moved 202 cells off blockages and macros toward the spine.
    Total Placement Failures:          0
     TAP_TAPCELL_ROW_747_5710
     PHY_EDGE_ROW_9_2_Left_36
    [ERROR DPL-0033] detailed placement checks failed.

``TAP_TAPCELL_ROW_747_5710`` sits at (200.7, 202.8) um, inside the east
channel, and ``PHY_EDGE_ROW_9_2_Left_36`` at (99.9, 3.5) um, inside the
escape strip between ``u_part0``'s pin edge and the SRS macros. The rows ran
through the blockages, so tap insertion filled them. The fix is
``cut_rows.tcl``, which cuts the rows under every hard placement blockage
before taps go in, so the channels and escape strips carry no cell at all.

==========================  ==========================  ======================
Attempt                     Stopped at                  Cause
==========================  ==========================  ======================
1                           DPL-0036, 96 cells          port buffers in channels
2                           DPL-0036, 93 cells          cells over partitions
3                           DPL-0033, 105 fixed cells   taps in blocked rows
==========================  ==========================  ======================
