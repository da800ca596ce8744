Run 26: the top with the retimed unit gates, to global route
============================================================

A trial of the RTL of commit 401d3bb (the Gram-Schmidt unit's gate decided
a cycle early, the pack's shift stage behind a gate of its own, the MAC with
three products, the sequential root, one Y operand row and the one-word
pack), to judge it at placement and global route before the top is built
against the new partition. A clean clone of 401d3bb ran ``make top-grt
TOP_PART_STAGE=`` against run 13's partition views, at eight threads, on a
machine shared with the partition's route.

Results
-------

=====================================  ==========================  ==========================
Figure                                 Run 15 (RTL c2a705f)        Run 26 (RTL 401d3bb)
=====================================  ==========================  ==========================
Cells after synthesis (no buffers,     39,961                      31,677
ties)
Setup WNS at placement, SS, ideal      +30.4 ps                    +70.3 ps
clocks
Hold cells put in by the tree stage    169                         5,895
Setup WNS after the tree stage's       -25.6 ps (merge gate        -100.1 ps (``SE`` pins
repair (flow, ``scan_en`` free)        enable)                     from ``scan_en``)
Hold cells at global route             not recorded                940, 99 pins left without
                                                                   setup room
Overflow at global route               0                           0 (499,413 um)
=====================================  ==========================  ==========================

The Gram-Schmidt unit's gate enable no longer binds: on the global-routed
database, timed in ``func`` at SS with placement parasitics, its enable flop
``u_gs_unit/core_enable_q`` has +228.9 ps at its input, and the unit's paths
are off the list. The worst paths there are the merge's gate enable from
``m_axis_lyr_tready`` (-53.1 ps, an estimate that the routed top met in runs
15 to 19) and two ingress port paths (-6.3 and -2.7 ps)::

    u_egr_merge/_8636_/ENA (ICGx1_ASAP7_75t_R) 1359.99 1413.12  -53.14 (VIOLATED)
    u_ing_steer/in_beat_q[42]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1548.65 1554.96   -6.32 (VIOLATED)
    u_srs_store/u_core_gate/u_icg/ENA (ICGx1_ASAP7_75t_R) 1168.92 1174.81   -5.89 (VIOLATED)

Diagnosis
---------

With setup no longer short on the unit's enables, the tree stage's hold
repair on placement parasitics ran unchecked and put 5,895 delay cells in,
where run 15's stopped at 169 because setup held it back. That is the
partition's problem of runs 13 and 21 again, so the top's tree stage now
repairs setup only and leaves hold to global route (commit f4264a1), as the
partition does since run 25. The setup misses that the tree stage's repair
chased are on ``SE`` pins, which the flow times with ``scan_en`` free and
sign-off holds constant in both modes.

Not run: detailed route and anything after it. The trial stopped at global
route by design; run 27 builds the top in full.
