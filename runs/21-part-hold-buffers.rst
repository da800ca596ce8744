Run 21: hold buffers of the routed partition
============================================

``make part-hold-report`` on run 13's routed partition (the database that
signed off), at commit 08e7e07 with ``flow/scripts/report_hold_buffers.tcl``
added. The script reads ``6_final.odb`` and its extracted parasitics with the
FF libraries alone and ``bfc_part.sdc`` in ``func``, and writes each hold
buffer's delay and the worst hold slack through it
(``hold_buffers_func.tsv``). On 20 of the HB4xp67 buffers it also swaps the
cell to HB1xp67 and times again. The question was why the partition carries
3,682 hold buffers, which keep its utilization at 55.3% against 53 +- 2.

Only ``func`` is timed. With ``scan_en`` held at 1, OpenSTA passes no edge
through the clock gates, so most of the shift paths would go unreported.
A probe with sign-off's own timing scripts on this database read the same
slack for every buffer in ``shift`` as in ``func``, since the scan inputs are
timed in both modes.

Results
-------

===========================================  ===================
Figure (FF, func)                            Value
===========================================  ===================
Hold buffers                                 3,682 (3,467 HB4xp67, 215 BUFx2)
HB4xp67 that drive a scan input              2,881
On no timed path                             4
Worst slack through a buffer                 +21.7 ps
Median slack through a buffer                +59.4 ps
Median delay of an HB4xp67                   38.2 ps
Slack lost by HB4xp67 to HB1xp67 (20 cells)  30.9 to 32.4 ps
HB4xp67 with at least 52 ps of slack         2,651
===========================================  ===================

Lines from ``6_hold_func.log``::

    hold buffer hold3076: HB4xp67 51.77 ps, HB1xp67 20.02 ps
    hold buffer hold3077: HB4xp67 51.77 ps, HB1xp67 20.59 ps
    hold buffer hold3079: HB4xp67 51.33 ps, HB1xp67 19.32 ps

And from the tree stage of run 13 (``4_1_cts.log``)::

    [INFO RSZ-0046] Found 3884 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3501 hold buffers.

Diagnosis
---------

The tree stage repairs hold against 20 ps on placement parasitics, and there
almost every scan link within a leaf read under 20 ps, so it got an
HB4xp67. Routed, the median link has 59 ps with its buffer, about 21 ps more
than the buffer's own delay. Most buffers are therefore worth their place
only on the placement estimate, and sign-off's worst hold at FF (+14.9 ps,
run 13) sits on a buffered scan input that the margin was meant for.

What would follow
-----------------

Swapping the 2,651 HB4xp67 cells with at least 52 ps to HB1xp67 costs each
about 32 ps and leaves at least 20 ps. It frees 0.044 um2 a cell, 116 um2
in all, which puts the routed utilization near 54.6% (an estimate from these
figures, not a layout). It needs an ECO on the routed partition: the swaps,
new fillers in the freed sites, and new routes for the touched nets. Through
coupling capacitance that changes the partition's views, and the top reads
them from its tree on, so the top would be built again from the tree. That
is not done in this state, and the utilization stays open.

Not run: SS and TT, where sign-off's worst hold was +34.2 and +23.9 ps
(run 13), and any layout with the swaps.
