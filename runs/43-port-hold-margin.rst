Run 43: the top's ECO rounds again, with hold margin on input port paths
=========================================================================

``make signoff`` in run 42's build folder at commit 592060f, started at
20:27 UTC with an empty HOME at ``nice -n 5``. The only change against run
42 is ``flow/scripts/eco_top.tcl``: its rounds hold input port paths to
20 ps instead of the 8 ps of every other path. So the partition and the
top up to its detailed route (``5_route.odb`` of run 42, RTL of c671310)
were taken by content, and the top was redone from its ECO rounds on.

Why: run 42's flat timing failed by 1.8 ps of hold at FF on three antenna
ingress ports that sign-off passed at +7.6 to +8.2 ps. Both read the same
constraints, whose port delays count from the register clock pin nearest
the mean clock arrival; flat timing takes the mean over both levels'
registers, and its reference pin came 9.4 ps earlier at FF than
sign-off's, which takes the top's own registers. The 12 ps added keep
both readings positive. The ingress paths had over 300 ps of setup
slack in sign-off, so a delay cell there costs nothing that binds.

Partition
---------

Signed off again on the same database::

    SIGNOFF PASS bfc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +31.4 ps, hold +12.5 ps, power 35.18 mW, as in runs 40 and 42.

Top layout
----------

=================  ===========  ==========================================
Stage              Ended (UTC)  Notes
=================  ===========  ==========================================
ECO round 1        20:47        38 delay cells (12 in run 42)
ECO round 2        21:07        6 delay cells (4 in run 42)
final step         21:54        six cells
=================  ===========  ==========================================

The rounds' own lines::

    [INFO FLW-0970] ECO round 1, start: worst setup -42.9 ps, worst hold 2.0 ps, 329 pins over 288 ps of slew.
    [INFO FLW-0977] Hold: 38 endpoints under 8.0 ps (input port paths 20.0 ps), 38 delay cells, 0 left.
    [INFO FLW-0979] ECO, after hold: worst setup 6.4 ps, worst hold 8.2 ps.
    [INFO FLW-0989] ECO route: 802 nets routed, 0 more freed after DRT-1231, 55 of the 46941 kept wires changed (5_4_eco_1_changed_nets.txt).
    [INFO FLW-0970] ECO round 2, start: worst setup 7.6 ps, worst hold 7.6 ps, 68 pins over 288 ps of slew.
    [INFO FLW-0977] Hold: 6 endpoints under 8.0 ps (input port paths 20.0 ps), 6 delay cells, 0 left.
    [INFO FLW-0989] ECO route: 676 nets routed, 0 more freed after DRT-1231, 28 of the 47077 kept wires changed (5_4_eco_2_changed_nets.txt).

Round 1 put one HB1xp67 in front of the D pin of 31 ingress registers
``u_ing_steer/in_beat_q[*]`` (hold there 2.0 to 19.9 ps before, setup
160 to 187 ps in the round's estimate) and seven cells on other paths, as
in run 42; round 2 put one more in front of four ingress registers
(17.8 to 20.0 ps), of ``u_egr_merge/skid_valid_q`` and of a memory input. In round 2 the slew
repair split two BUFx24 nets, and the round's estimate, taken before the
new cells were legalized and routed, read -1086.5 ps of setup after it;
the extracted timing at the start of the final step read +7.8 ps, so the
figure was the unplaced estimate's.

The final step::

    [INFO FLW-0994] Threshold swaps, start: setup 7.8 ps, hold 9.0 ps, port register u_egr_merge/main_q[62]$_DFFE_PP_ 52.2 ps from the mean, clock pin slew at TT 58.9 ps, data slew 302.8 ps at hold15315/A.
    [WARNING FLW-0996] Threshold swaps: none of 33 helps setup at u_egr_merge/_8644_/ENA (8.0 ps).
    [INFO FLW-0998] Threshold swaps: 6 cells. End: setup 5.1 ps, hold 5.1 ps, port register u_egr_merge/main_q[5]$_DFFE_PP_ 43.4 ps from the mean, clock pin slew at TT 58.3 ps, data slew 302.8 ps at hold15315/A.

.. image:: img/43-top-final.png
   :width: 400

The routed top after the final step (the same floorplan as run 42).

Top sign-off
------------

``signoff run signoff/bfc_top.toml --record -j 6``::

    SIGNOFF PASS bfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ==========================================
Figure                              Sign-off
==================================  ==========================================
Setup, worst (``func`` SS)          +7.8 ps, ``m_axis_lyr_tready`` ->
                                    ``u_egr_merge/_8644_/ENA``
Hold, worst (FF)                    +5.1 ps, ``u_egr_merge/main_q[33]`` ->
                                    ``g_receiver[3].rx_word_q[72]/SI``
Port registers from the mean        43.4 ps at SS (limit 45.45), 17.8 ps
                                    at FF, ``u_egr_merge/main_q[5]``
``clk`` mean arrival, SS, TT, FF    637.8, 467.9, 374.5 ps
``cfg_clk`` mean arrival            225.2, 156.8, 119.2 ps
Clock pin slew at TT                58.3 ps (limit 60)
Data slew, worst                    302.8 ps at SS (limit 320)
Static IR drop at TT                VDD 1.00%, VSS 0.62% (limit 2%)
Power at TT over the workload       168.05 mW
Coverage, lines and branches        99.61%, 98.49%
Mutants caught, all and control     96.7%, 80.0%
Synthesized cells                   34,918
Wire length                         422,846 um
==================================  ==========================================

The five worst hold endpoints at FF, ``func``, from sign-off's table::

    +5.1 ps  u_egr_merge/main_q[33] -> u_egr_merge/g_receiver[3].rx_word_q[72]/SI
    +5.3 ps  u_gs_unit/u_load/slot_q[335] -> u_gs_unit/u_work/u_macro/wd_in[189]
    +5.6 ps  u_gs_unit/u_load/slot_q[335] -> u_gs_unit/u_work/u_macro/wd_in[190]
    +5.9 ps  u_gs_unit/u_load/slot_q[335] -> u_gs_unit/u_work/u_macro/wd_in[187]
    +6.1 ps  u_gs_unit/u_load/slot_q[335] -> u_gs_unit/u_work/u_macro/wd_in[191]

The worst input port path in sign-off is now ``s_axis_ant_tdata[6] ->
u_ing_steer/in_beat_q[6]`` at +17.9 ps at FF (run 42: +7.6 ps at
``in_beat_q[24]``), a little under the rounds' 20 ps. The final step,
whose swaps include clock buffers, came after the rounds; which change
took the 2 ps was not traced.

Own checks
----------

==================  ======  ==============================================
Check               Result  Figures
==================  ======  ==============================================
flat_timing         PASS    func SS setup +8.5, hold +19.8; func FF setup
                            +197.1, hold +5.1; shift SS +103.4 / +54.0;
                            shift FF +424.5 / +13.9 ps
floorplan_figures   FAIL    macro_pins on the top only, as in earlier
                            runs; SLVT share 19.4% of 166,046 cells
cell_counts         PASS    top 34,918 synthesized, 47,158 placed; design
                            166,046 placed (+18.9% over the plan)
idle_power          PASS    idle standard-cell power 9.1% of the load's
reset_x             PASS    RTL and netlist
rtl_freeze          PASS    31 files
scan_shift          PASS    partition 4 chains, top 21 chains
==================  ======  ==============================================

Flat timing's worst hold at FF is now inside the top: ``main_q[33] ->
rx_word_q[72]/SI`` at +5.1 ps, the same figure as sign-off's. The worst
input port path there is ``reg_addr[4] -> u_reg_if/access_word_q[2]`` at
+20.9 ps (``cfg_clk``).

ECO revision
------------

``make eco-design eco-layout eco-frozen`` on the base's final database
(22:42 to 23:02), then ``signoff run signoff/bfc_top_eco.toml --record -j
4`` (23:03 to 00:10)::

    [INFO FLW-1025] ECO: 66 cells added, 19 removed.
    [INFO FLW-0994] Threshold swaps, start: setup 5.1 ps, hold 3.7 ps, port register u_egr_merge/main_q[5]$_DFFE_PP_ 42.8 ps from the mean, ...
    [INFO FLW-0997] Threshold swap for hold at u_egr_merge/g_receiver[3].rx_word_q[72]$_DFF_P_/SI: u_egr_merge/main_q\[33\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R. There 3.7 -> 13.3 ps, ...
    [INFO FLW-0998] Threshold swaps: 1 cells. End: setup 5.1 ps, hold 5.3 ps, ...
    SIGNOFF PASS bfc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS eco_compare: 86 cells changed, macros in place, 208 nets rerouted, none beyond the window

The ECO revision's final step acted for the first time: one threshold swap
for hold. Its detailed route left 3 violations after its first passes and
0 at its end.

=================================  ==========================================
Figure                             ECO revision sign-off
=================================  ==========================================
Setup, worst (``func`` SS)         +5.7 ps, ``m_axis_lyr_tready`` ->
                                   ``u_egr_merge/_8644_/ENA``
Hold, worst (FF)                   +5.3 ps, ``u_gs_unit/u_load/slot_q[335]``
                                   -> ``u_work/u_macro/wd_in[189]``
Port registers from the mean       42.8 ps at SS (limit 45.45)
Clock pin slew at TT               58.3 ps
Power at TT over the workload      168.08 mW
Cells changed (eco_compare)        86: 66 added, 19 removed, 1 resized
Nets rerouted                      208: 178 touched, 30 within 70 um of a
                                   new cell, none beyond
=================================  ==========================================

DTX record and hand-off
-----------------------

``make dtx-power`` (``build/checks/dtx_power.txt``), sign-off's power over
the workload's DTX stretch: 170.571 mW for the base top and 170.594 mW for
the ECO revision (top standard cells 8.627 and 8.650 mW); in RTL
simulation the ECO revision gates partition 2 for 95,394 of 157,118 cycles
against the base's 95,232, and the other partitions alike in both.
``make handoff`` wrote 27 files; their checksums are in
``43-handoff.sha256``.

``make signoff`` ended at 00:21 UTC after 3 h 53 min, with 17 of its 18
steps passed and ``floorplan_figures`` failed (``macro_pins``, above).
