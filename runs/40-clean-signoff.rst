Run 40: make signoff from a clean clone of the current flow
============================================================

A clone of commit c448c63 in an empty folder, with an empty HOME and an
empty build folder, ``make signoff`` at low priority (``nice -n 10``) from
03:51 UTC, beside run 39. The clone was pulled to 49b801f at about 04:07,
while the partition was being built; that commit changes only the top's
final step and the ECO revision's layout target, which the partition does
not use, so the run is a clean build of 49b801f. Unlike run 39, the
partition was built afresh from synthesis, and the top from synthesis on
the new partition's views.

Stages
------

=================  ===========  ==========================================
Stage              Ended (UTC)  Notes
=================  ===========  ==========================================
partition          05:04        views written (73 minutes, beside run 39)
top synthesis      05:06
top placement      05:20
top tree           05:31
top global route   05:41
top detailed       06:16        35 minutes
route
ECO, two rounds    06:56        27 and 5 delay cells
final step         07:35        four moves, five cells
=================  ===========  ==========================================

The partition signed off (``signoff run signoff/bfc_part.toml --record -j
4``, **SIGNOFF PASS**, 28 checks): setup +31.4 ps at SS, hold +12.5 ps at
FF, 29,722 placed cells, 54.7% routed, port skew 8.5 ps, the same cell count
as runs 31, 35 and 37 and a different route.

ECO rounds (flow timing, with ``scan_en`` free)::

    [INFO FLW-0970] ECO round 1, start: worst setup -73.6 ps, worst hold -52.6 ps, 206 pins over 288 ps of slew.
    [INFO FLW-0977] Hold: 20 endpoints under 8.0 ps, 27 delay cells, 0 left.
    [INFO FLW-0970] ECO round 2, start: worst setup -62.7 ps, worst hold -5.4 ps, 40 pins over 288 ps of slew.
    [INFO FLW-0977] Hold: 4 endpoints under 8.0 ps, 5 delay cells, 0 left.

Round 1's delay cells went to the SRS store's ``ready_q`` (eight), to the
slot timer and to a few antenna port registers.

The final step started with a port register over its limit, and gave up on
setup before it repaired that register::

    [INFO FLW-0994] Threshold swaps, start: setup -20.1 ps, hold 8.3 ps, port register u_reg_if/u_req_sync/q$_DFF_P_ 49.8 ps from the mean, clock pin slew at TT 56.0 ps, data slew 289.1 ps at hold11448/A.
    [INFO FLW-0997] Threshold swap for setup at u_egr_merge/_8644_/ENA: u_egr_merge/_8644_ ICGx1_ASAP7_75t_R -> ICGx1_ASAP7_75t_L, clkbuf_0_u_egr_merge\/_5666_ BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R. There -20.1 -> -4.1 ps, ...
    [WARNING FLW-0996] Threshold swaps: none of 41 helps setup at u_egr_merge/_8644_/ENA (-4.1 ps).
    [INFO FLW-0998] Threshold swaps: 5 cells. End: setup -4.1 ps, hold 7.7 ps, port register u_reg_if/u_req_sync/q$_DFF_P_ 44.5 ps from the mean, clock pin slew at TT 56.0 ps, data slew 289.1 ps at hold11448/A.

Three clock buffer moves then took the port register from 49.8 to 44.5 ps,
but the search did not look at setup again. Commit 2d81e62 has it search a
kind once more after a move of another kind; in run 41 that second search
found no helping move either.

Top sign-off
------------

``signoff run signoff/bfc_top.toml --record -j 6``: ``slack`` failed on one
endpoint, all other checks that had ended passed::

    FAIL  slack        35 of 36 items passed, 286 s
            fail setup/func/SS: -0.000814 ns (at least 0), m_axis_lyr_tready to u_egr_merge/_8644_/ENA; 1 of 18547 endpoints miss, by 0.000814 ns in all

The run ended **SIGNOFF FAIL** (28 checks passed, ``slack`` failed; not
applicable: frozen, antenna, rebuilt, faults, record). Hold, port skew,
slew, DRC sample, LVS, equivalence, mutants and coverage passed: hold
+7.7 ps at FF, 47,541 placed cells, 168.1 mW, 424,097 um of wire.

The path is also run 39's worst, and the final step's first target in runs
37 to 40: the input ``m_axis_lyr_tready``, with the specification's 410 ps input budget
counted from the reference register's clock pin, through four SLVT cells
(about 75 ps, and some 95 ps of port wire) to the enable of the merge's
clock gate. The gate sits high in its gated tree and is clocked about
260 ps ahead of the mean register arrival at SS (run 39's sign-off path:
468 ps against 728 ps), so the path has about 170 ps, and needs about as
much. The flow's final step read -4.1 ps here, and sign-off -0.8 ps.

Flat timing (own check) passed: ``func`` SS setup +10.6 ps, hold +7.7 ps,
FF hold +8.3 ps; ``shift`` SS setup +137.3 ps, FF hold +12.7 ps.
``floorplan_figures`` failed on ``macro_pins``, as in every run of this
floorplan.

The ECO part of the run (ECO layout on this failing base, its sign-off, the
DTX record and the hand-off) was still running when this record was
written.
