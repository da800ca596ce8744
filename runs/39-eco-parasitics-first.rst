Run 39: the top's ECO rounds with the parasitics read first
============================================================

Run 37's build folder (a clean clone, partition built at 3f5cd31 and the
top at 29be421), pulled to 49b801f, with ``flow/scripts/hold_repair.tcl``
kept at its content of b5283d8. c448c63 changed only that file's header
comment, and the stamps count content, so the file was kept as it was in
order that the partition and the top's global route stay taken. ``make
signoff`` was started at 03:50 UTC with an empty HOME. The partition's
stages were taken by content, and its sign-off ran again; the top was redone
from its ECO rounds (``top-eco``), whose script had changed, on run 37's
routed database.

What changed
------------

- b5283d8: the ECO rounds (``eco_top.tcl``) and the final step
  (``final_top.tcl``) read the parasitics as sign-off does, before the SDC
  and again after it. Their SDC's port delays count from the clock pin
  nearest the mean extracted arrival; with the SDC first, the rounds had
  counted from the pin that the placement estimate chose at the tree, and
  passed the input port registers that run 37's sign-off failed by 12.1 ps
  of hold.
- 49b801f: the final step also repairs data slew over 305 ps by faster
  flavors, and the ECO revision's routed database is extracted and goes
  through the final step with its clock tree kept (data cells only).

Stages
------

=================  ===========  ==========================================
Top stage          Ended (UTC)  Notes
=================  ===========  ==========================================
ECO round 1        04:08        route 812 nets
ECO round 2        04:40        route 472 nets (28 minutes, beside run 40's
                                partition)
final step         05:03        three moves, four cells (22.5 minutes)
top sign-off       05:54        beside the own checks
=================  ===========  ==========================================

ECO rounds (flow timing, with ``scan_en`` free), against run 37's::

    run 37  [INFO FLW-0970] ECO round 1, start: worst setup -79.9 ps, worst hold -61.3 ps, 221 pins over 288 ps of slew.
    run 39  [INFO FLW-0970] ECO round 1, start: worst setup -34.5 ps, worst hold -61.3 ps, 221 pins over 288 ps of slew.
    run 39  [INFO FLW-0977] Hold: 14 endpoints under 8.0 ps, 21 delay cells, 0 left.
    run 39  [INFO FLW-0978] 127 cells moved or changed, on 800 nets; 812 nets are left without wires.
    run 39  [INFO FLW-0989] ECO route: 812 nets routed, 0 more freed after DRT-1231, 66 of the 47213 kept wires changed (5_4_eco_1_changed_nets.txt).
    run 39  [INFO FLW-0970] ECO round 2, start: worst setup -37.5 ps, worst hold 3.5 ps, 42 pins over 288 ps of slew.
    run 39  [INFO FLW-0977] Hold: 1 endpoints under 8.0 ps, 1 delay cells, 0 left.
    run 39  [INFO FLW-0989] ECO route: 472 nets routed, 1 more freed after DRT-1231, 33 of the 47555 kept wires changed (5_4_eco_2_changed_nets.txt).

Round 1 now gave eleven antenna port registers their own delay cells
(``u_ing_steer/in_beat_q[55]`` at -22.8 ps, ``[23]`` -10.4, ``[28]`` -8.6,
``[25]``, ``[42]``, ``[52]``, ``[24]``, ``[30]``, ``[20]``, ``[36]`` and
``in_valid_q``, one HB cell each in front of D, with 136 to 193 ps of setup
left there). The SRS port registers (``srs_data[31]`` and the others that
failed in run 37) were not under the 8 ps margin at either round's start,
so they took no cell here; in run 37 they were taken short by the final
step's clock swaps. In round 1, the flow timing read -1023.7 ps of setup
after the slew step, which split one scan enable net (``place5820``, 40
loads) before its new net had wires; round 2's extraction read -37.5 ps,
so the figure was of the unrouted split and was not traced further.

The final step started at hold +8.2 ps, and setup -28.7 ps at the merge's
clock gate enable, and met its aim in three moves::

    [INFO FLW-0994] Threshold swaps, start: setup -28.7 ps, hold 8.2 ps, port register u_egr_merge/skid_q[56]$_DFFE_PP_ 29.3 ps from the mean, clock pin slew at TT 46.5 ps, data slew 294.2 ps at u_gs_unit/_10685_/A.
    [INFO FLW-0998] Threshold swaps: 4 cells. End: setup 12.1 ps, hold 8.2 ps, port register u_srs_store/ready_q$_SDFF_PP0_ 27.9 ps from the mean, clock pin slew at TT 46.5 ps, data slew 294.2 ps at u_gs_unit/_10685_/A.

Its moves: the merge's gate ``_8644_`` to SLVT with its buffer to RVT
(-28.7 to -0.6 ps), ``delaybuf_62_clk`` LVT to RVT (+5.5 ps), and
``clkbuf_leaf_4_clk`` LVT to SLVT for the Gram-Schmidt MAC's
``addend_op[0]`` (+12.1 ps). The worst data slew (294.2 ps) was under the
step's 305 ps repair bar, so no slew move was made.

Sign-off
--------

``signoff run signoff/bfc_part.toml --record -j 4``: **SIGNOFF PASS**, 28
checks, the same database and figures as run 37 (setup +35.8 ps at SS,
hold +12.9 ps at FF).

``signoff run signoff/bfc_top.toml --record -j 6``: **SIGNOFF PASS**, 29
checks passed, not applicable: frozen, antenna, rebuilt, faults, record.

=====================================  ===============================  ==============
Figure (sign-off)                      Top                              Partition
=====================================  ===============================  ==============
Setup WNS, ``func`` SS                 +4.5 ps, ``m_axis_lyr_tready``   +35.8 ps
                                       to the merge's gate enable
                                       ``u_egr_merge/_8644_``
Hold WNS, FF                           +8.2 ps,                         +12.9 ps
                                       ``u_srs_store/group_full[28]``
                                       to ``ready_q``
Input port hold at FF, ``clk``         +11.1 ps,
                                       ``s_axis_ant_tdata[8]``
Port skew, clock slew                  27.9 ps at FF, 46.5 ps at TT     10.3 ps
Data slew                              294.3 ps at FF
                                       (``u_gs_unit/_10685_/A``)
Placed cells                           47,418                           29,722
Power at TT, IR drop                   168.0 mW, 0.99%                  35.18 mW, 0.23%
Wire length                            422,414 um
Die                                    102,936 um2 (limit 106,000)      18,603 um2
Coverage, mutants (all, control)       99.6% / 98.5%, 96.7% / 80.0%
DRC                                    0 judged markers (208 of 1,040
                                       windows)
=====================================  ===============================  ==============

The setup WNS is an input port path. The final step read +12.1 ps as its
worst, and sign-off +4.5 ps, on the path from ``m_axis_lyr_tready`` to the
merge's gate enable. Sign-off times one corner a session, and its SDC picks
a reference pin at each: ``u_gs_unit/next_op[3]`` at SS,
``u_ing_steer/store_read_q[1]`` at TT and ``u_ing_steer/head_part_q[3]`` at
FF (the ``effective.sdc`` of each). The final step loads three corners in
one session, and the SDC then sets one reference pin for all three, so its
port paths at SS count from a pin whose SS arrival differs from sign-off's
reference. That gap is not repaired by any step; the +10 ps aim is missed
at sign-off.

Own checks
----------

==================  =====================================================
Check               Result
==================  =====================================================
flat_timing         PASS: ``func`` SS setup +12.1 ps, hold +21.4 ps; FF
                    hold +6.4 ps; ``shift`` SS setup +146.3 ps, FF hold
                    +23.6 ps
reset_x             PASS (RTL and synthesis)
scan_shift          PASS (partition and top)
floorplan_figures   FAIL: ``macro_pins`` on the top, as in runs 35 and 37;
                    SLVT share 21.8% partition, 12.7% top, 19.2% design
idle_power          PASS: idle standard cells 8.9% of load
cell_counts         PASS: top 35,026 synthesized (32,532 logic), 47,418
                    placed; design 166,306 placed (+19.1% on the plan)
rtl_freeze          PASS: 31 files equal their frozen checksums
==================  =====================================================

ECO revision
------------

``make eco-design eco-layout eco-frozen`` (the netlist patch was taken by
content: the base's synthesis is unchanged), 05:44 to 06:07 UTC::

    [INFO FLW-1008] ECO: 53 gates and 4 registers added, 8 register inputs changed, 13 cells without loads removed.
    [INFO FLW-1011] ECO: port register u_ing_steer/in_muted_last_q$_DFF_P_ (s_axis_ant_tlast) beside u_ing_steer/in_beat_q\[2\]$_DFF_P_, on its own copy of clkbuf_leaf_5_clk_regs, 23.5 um away.
    [INFO FLW-1027] ECO: u_clk_ctrl/_249_/Y has -37.8 ps of setup at SS, its 5 new loads moved to a buffer of their own.
    [INFO FLW-1027] ECO: u_clk_ctrl/_248_/Y has -10.8 ps of setup at SS, its 4 new loads moved to a buffer of their own.
    [INFO FLW-1025] ECO: 65 cells added, 13 removed.

Its final step (new in 49b801f, clock tree kept) found nothing to do below
its margins, and no faster flavor of a data cell on the one path under its
+12 ps aim::

    [INFO FLW-0994] Threshold swaps, start: setup 7.7 ps, hold 9.5 ps, port register u_srs_store/ready_q$_SDFF_PP0_ 27.7 ps from the mean, clock pin slew at TT 46.5 ps, data slew 294.2 ps at u_gs_unit/_10685_/A.
    [WARNING FLW-0996] Threshold swaps: none of 0 helps setup at u_egr_merge/_8644_/ENA (7.7 ps).
    [INFO FLW-0995] Threshold swaps: none made, the database stays as it came.

So the step did not change this ECO database; run 35's misses (setup at the
SRS store's gate enable, slew at scan enable pins) did not recur on this
base, and the step's repairs of them were not exercised here.

``signoff run signoff/bfc_top_eco.toml --record -j 4``: **SIGNOFF PASS**,
30 checks passed (``frozen`` among them: ports, pins, outline, placement and
clock tree unchanged but for the listed cells), not applicable: antenna,
rebuilt, faults, record. Setup +6.2 ps at SS (``m_axis_lyr_tready`` to the
merge's gate enable), hold +9.5 ps at FF, port skew 27.7 ps, data slew
294.3 ps at FF, IR drop 0.99%, 168 mW, coverage 99.6% / 98.5%, mutants
96.7% / 80.0%.

``eco_compare.py``::

    eco_compare: 65 cells added, 13 removed, 0 resized, 0 moved, 78 of at most 300
    eco_compare: 171 nets touched by the ECO, 230 rerouted: 171 touched, 59 within 70 um of a new cell, 0 beyond
    PASS eco_compare: 78 cells changed, macros in place, 230 nets rerouted, none beyond the window

DTX record and hand-off
-----------------------

``make dtx-power`` (sign-off's power over the workload's DTX stretch, each
partition at its own run's power)::

    figure                                           base          eco     eco-base
    power_mw                                      170.512      170.534        0.022
    top standard cells (total less macros)          8.564        8.586        0.022
    partition 2 gated cycles                        95232        95394          162   of 157118 (60.61% and 60.71%)

``make handoff`` wrote the 27 views of the partition, the base top and the
ECO top; their checksums are ``39-handoff.sha256`` beside this record (the
hand-off's own ``SHA256SUMS``, copied unchanged).

Whole run
---------

``make signoff`` ended at 07:22:52 UTC (3 h 33 min from 03:49:47, with the
partition and the top up to its route taken from run 37's folder). 18 steps,
17 passed; ``floorplan_figures`` failed on the top's ``macro_pins``, as in
runs 35 and 37. With ``--record``, the three sign-offs wrote their figures
into the clone's ``runs/signoff.csv``, which is committed with this record.
