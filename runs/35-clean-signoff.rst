Run 35: make signoff from a clean clone
=======================================

A clone of commit 8118e40 in an empty folder, with an empty HOME and an
empty build folder, and ``make signoff`` started there at 04:12:11 UTC with
the thread counts that the ``Makefile`` pins. At about 04:29, while the
partition was in its tree stage, the clone was pulled to 88a0641, which
changes only the top's final step (``final_top.tcl``: a setup aim of 12 ps
beyond its 2 ps limit, for at most four swaps), adds ``make release`` and
changes documents; no stage had read those files yet.

Attempt at 88a0641: the top stops in its tree stage
---------------------------------------------------

The partition was built to its views in 52 minutes (04:12 to 05:04) and
signed off (SIGNOFF PASS, 28 checks). The top, floorplanned with the
placement blockage over the SRS pairs' pin gap of commit ecda2ec, stopped in
the tree stage's legalization::

    [INFO DPL-0034] Detailed placement failed on the following 51 instances:
    [INFO DPL-0035]  delaybuf_199_clk
    [INFO DPL-0035]  clkbuf_3_2__f_u_gs_unit_u_core_gate_u_icg_clone_7_gclk
    ...
    [ERROR DPL-0036] Detailed placement failed.
    Error: cts.tcl, 53 Detailed placement failed in CTS: DPL-0036

The 51 cells are clock buffers and loads of the Gram-Schmidt unit's gated
clocks that the tree builder put on the core's north edge (y = 397.71 um),
over the Gram-Schmidt memory and the NE partition, with no free site within
the legalizer's reach (500 sites across, 100 rows up or down). The blockage
took 3,025 um2 of the spine (two gaps of 17.84 x 169.56 um): global
placement read 52.9% of the free area used, against 43.8% in run 31, and
ended with a wire-length estimate of 360 against 304 mm (both runs' global
placement stopped on the placer's divergence warning, GPL-0324, run 31 at
its 1,382nd iteration and this one at its 702nd). Run 31's placement had
5,904 cells inside those gaps: the floorplan check's ``macro_pins`` lists
only three names a memory, and the record of run 32 read that list as six
inverters. Commit 2d1fdc9 takes the blockage out again, and the
specification's die section says why (c55f554).

The rest of this attempt's steps failed for want of a top database; they
are not counted.

Attempt at 2d1fdc9
------------------

At 05:33:40 the clone was pulled to 2d1fdc9 and ``make signoff`` started
again in the same folder. The partition's stages were taken by content
("inputs unchanged, skipped"): their inputs are the same in 8118e40,
88a0641 and 2d1fdc9. The top was built from its outline on.

=================  ===========  ==========================================
Top stage          Ended (UTC)  Notes
=================  ===========  ==========================================
synthesis          05:05        in the first attempt (inputs unchanged)
floorplan          05:35        DEF-equal to run 31's
placement          05:47        global placement 8 minutes
tree               05:56        legalized with no failure
global route       06:15        20 minutes (49 in run 31)
detailed route     06:43        28 minutes, no violation
ECO, two rounds    07:42        round 1 route 36 minutes
final step         about 08:03  six threshold swaps, nine cells
=================  ===========  ==========================================

ECO stage (flow timing, with ``scan_en`` free)::

    [INFO FLW-0970] ECO round 1, start: worst setup -153.7 ps, worst hold -47.5 ps, 295 pins over 288 ps of slew.
    [INFO FLW-1034] Hold cells on failing setup paths: 48 made smaller or faster, 86 removed, 7 last steps undone.
    [INFO FLW-0977] Hold: 111 endpoints under 8.0 ps, 131 delay cells, 0 left.
    [INFO FLW-0978] 382 cells moved or changed, on 1222 nets; 1245 nets are left without wires.
    [INFO FLW-0989] ECO route: 1245 nets routed, 2 more freed after DRT-1231, 178 of the 46217 kept wires changed (5_4_eco_1_changed_nets.txt).
    [INFO FLW-0970] ECO round 2, start: worst setup -82.6 ps, worst hold -26.0 ps, 53 pins over 288 ps of slew.
    [INFO FLW-1034] Hold cells on failing setup paths: 1 made smaller or faster, 0 removed, 0 last steps undone.
    [INFO FLW-0972] Setup: 0 cells resized, 10 with pins swapped, 0 buffers added.
    [INFO FLW-0977] Hold: 2 endpoints under 8.0 ps, 2 delay cells, 0 left.

The final step, which times as sign-off does (``scan_en`` and
``test_mode`` held), started at -27.4 ps on the SRS store's clock gate
enable (``u_srs_store/u_core_gate/u_icg/ENA``) and made six moves (figures
in ps: the target's slack, then the worst setup and hold)::

    ICGx1 of u_srs_store/u_core_gate R -> SL                      target -27.4 -> -7.4, setup -27.4 -> -7.4, hold 8.2 -> 5.1
    clkbuf_0_clk L -> R                                          target -7.4 -> 3.7, setup -7.4 -> 3.7, hold 5.1 -> 8.2
    clkbuf_1_0_0_clk L -> SL, three buffers behind it L -> R     target 3.7 -> 4.1, setup 3.7 -> 3.9, hold 8.2 -> 7.2
    delaybuf_150_clk L -> SL (merge gate _8636_)                 target 3.9 -> 4.4, setup 3.9 -> 4.2, hold 7.2 -> 7.2
    clkbuf_1_0_0_clk SL -> L                                     target 4.2 -> 10.5, setup 4.2 -> 4.4, hold 7.2 -> 5.6
    ICGx1 u_egr_merge/_8636_ R -> SL                             target 4.4 -> 32.5, setup 4.4 -> 8.5, hold 5.6 -> 5.6
    [INFO FLW-0998] Threshold swaps: 9 cells. End: setup 8.5 ps, hold 5.6 ps, port register u_egr_merge/g_receiver[3].packet_q[570]$_DFFE_PP_ 41.0 ps from the mean, clock pin slew at TT 51.5 ps.

The last four moves were aim swaps (setup already over 2 ps), so the step
stopped at +8.5 ps with its four aim swaps spent.

Sign-off
--------

``signoff run signoff/bfc_top.toml --record -j 6``: **SIGNOFF PASS**, 29
checks passed (``lock`` among them); frozen, antenna, rebuilt, faults and
record not applicable. ``signoff run signoff/bfc_part.toml --record -j 4``:
**SIGNOFF PASS**, 28 checks.

=====================================  ==============================  ==============
Figure (sign-off)                      Top                             Partition
=====================================  ==============================  ==============
Setup WNS, ``func`` SS                 +8.5 ps, ``u_gs_unit/next_op``  +32.7 ps
                                       to the memory's ``wd_in[210]``
Hold WNS, FF                           +5.6 ps, ``local_rst_n`` to     +12.9 ps
                                       ``refresh_max[8]``
Setup WNS, ``shift`` SS                +133.3 ps
Port skew (SS, TT, FF; limit 45.45)    41.0, 27.4, 21.9 ps
Clock slew, worst pin at TT            51.5 ps (limit 60)
Data slew, worst                       316.8 ps at SS (limit 320)
Placed cells, logic cells              46,867, 31,677                  29,722, 23,489
Power at TT, IR drop                   168.3 mW, 0.86%                 35.18 mW, 0.23%
Wire length                            417,620 um                      152,610 um
Coverage, lines and branches           99.7%, 98.5%                    100%, 99.5%
Mutants, all and control               96.7%, 85.0%                    93.3%, 95.0%
=====================================  ==============================  ==============

Own checks
----------

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
flat_timing                            PASS: ``func`` SS setup +8.5 ps, FF hold
                                       +5.6 ps; ``shift`` SS setup +133.3 ps,
                                       FF hold +15.2 ps
reset_x (RTL, synthesis)               PASS
scan_shift (partition, top)            PASS
floorplan_figures                      FAIL: ``macro_pins`` (the SRS pairs' pin
                                       gaps hold the top's logic); SLVT 21.8%
                                       partition, 14.4% top, 19.7% design
idle_power                             PASS: 9.4% of load
cell_counts                            PASS: 46,867 placed; design 165,755
                                       against 139,677 planned (+18.7%)
rtl_freeze                             PASS: 31 files
=====================================  ==========================================

ECO revision
------------

The second attempt's ``make eco-design eco-layout eco-frozen`` stopped in
the ECO layout::

    [INFO FLW-1013] ECO: u_ing_steer/muted_part_q\[1\]$_DFFE_PP_ on leaf clknet_1_0__leaf_u_ing_steer\/_1429_ of u_ing_steer/_1429_, its buffer 23.0 um away.
    Error: eco_layout.tcl, 438 invalid command name "NULL"

While it looked for a leaf for ``muted_pending_q``, the walk down the clock
nets met ``clkload5``, a ``BUFx12`` dummy load that the tree builder left on
``clknet_3_6__leaf_clk_regs`` with its output open (run 33's top has two
such buffers elsewhere). Commit 34aefe8 ends the walk at an open output. The
``make signoff`` of 2d1fdc9 was stopped at 08:50 after its top sign-off,
the clone pulled to 34aefe8, and the ECO part of ``make signoff`` (the
commands of ``signoff-eco`` and ``handoff`` in ``mk/checks.mk``, by a script
in the same clean environment, into the same verdict list) run from 08:50.

ECO layout, 08:51 to 09:16 UTC (25 minutes)::

    [INFO FLW-1008] ECO: 54 gates and 4 registers added, 8 register inputs changed, 16 cells without loads removed.
    [INFO FLW-1011] ECO: port register u_ing_steer/in_muted_last_q$_DFF_P_ (s_axis_ant_tlast) beside u_ing_steer/in_beat_q\[4\]$_DFF_P_, on its own copy of clkbuf_leaf_2_clk_regs, 24.1 um away.
    [INFO FLW-1015] ECO: u_ing_steer/in_muted_last_q$_DFF_P_ spliced into chain 16 at place 99, behind u_ing_steer/in_beat_q\[4\]$_DFF_P_ and ahead of u_ing_steer/in_beat_q\[11\]$_DFF_P_, 2082 flops now.
    [INFO FLW-1015] ECO: u_ing_steer/muted_pending_q$_SDFFE_PN0P_ spliced into chain 17 at place 171, behind bank_active_q\[0\]$_SDFF_PN0_ and ahead of u_egr_merge/g_receiver\[0\].rx_word_q\[47\]$_DFF_P_, 2082 flops now.
    [INFO FLW-1027] ECO: u_clk_ctrl/_247_/Y has -103.5 ps of setup at SS, its 4 new loads moved to a buffer of their own.
    [INFO FLW-1027] ECO: u_clk_ctrl/_246_/Y has -85.7 ps of setup at SS, its 5 new loads moved to a buffer of their own.
    [INFO FLW-1022] ECO: 155 nets touched, 87 of them had wires.
    [INFO FLW-1025] ECO: 66 cells added, 16 removed.

``signoff run signoff/bfc_top_eco.toml --record -j 4``: ``frozen``,
``equiv``, ``lvs``, ``routing``, ``clocks`` and the others that had ended
by 09:40 passed, and two checks failed::

    FAIL  electrical   7 of 13 items passed, 350 s
            fail slew/func/SS: 1 pins over; worst u_srs_store/_4979_/SE 0.3283 ns (at most 0.32)
            fail slew/func/FF: 10 pins over; worst u_srs_store/_4979_/SE 0.335 ns (at most 0.32), u_ing_steer/store_q[1][2]$_DFFE_PP_/SE 0.323 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 357 s
            fail setup/func/SS: -0.006215 ns (at least 0), u_clk_ctrl/stretch_q[3]$_SDFF_PN0_/QN to u_srs_store/u_core_gate/u_icg/ENA; 1 of 18538 endpoints miss, by 0.006215 ns in all

The setup miss is the base's SRS store clock gate enable, which the final
step had brought to a few ps with its swaps: its path runs through
``u_clk_ctrl/_246_`` and ``_247_`` (``INVx11``), which the ECO also gives
new loads behind an isolation buffer, and the path arrives 6.2 ps after the
gate's setup time. The slew misses are all at scan enable pins, among them
the new port register ``in_muted_last_q``'s own (320.3 ps); in the base no
pin read over 285 ps at FF, so the new flops' scan enable loads and wires
are the likely cause (which nets they share was not traced). The ECO layout repairs neither after its route; the base's final
step (threshold swaps) and its slew repairs do not run on the ECO variant.

The sign-off ended **SIGNOFF FAIL** (28 checks passed; ``slack`` and
``electrical`` failed as above). With ``--record`` it wrote the ECO
revision's figures into the clone's ``runs/signoff.csv``; the committed file
keeps run 34's rows for the ECO revision, since this run did not sign off.

``eco_compare.py``::

    eco_compare: 66 cells added, 16 removed, 0 resized, 0 moved, 82 of at most 300
    eco_compare: 171 nets touched by the ECO, 212 rerouted: 171 touched, 41 within 70 um of a new cell, 0 beyond
    PASS eco_compare: 82 cells changed, macros in place, 212 nets rerouted, none beyond the window

``make dtx-power`` (power over the DTX stretch; the ECO figure is that of a
revision that did not sign off)::

    figure                                           base          eco     eco-base
    power_mw                                      170.815      170.841        0.026
    top standard cells (total less macros)          8.869        8.895        0.026
    partition 2 gated cycles                        95232        95394          162   of 157118 (60.61% and 60.71%)

``make handoff`` built the 27 views; ``runs/35-handoff.sha256`` is its
checksum list (written by ``make handoff``). The ECO views in it are of the
revision that failed sign-off.

The ECO part ended at 10:21:53 UTC. Verdicts of the whole run: 16 of 18
steps passed; ``floorplan_figures`` (``macro_pins``) and
``signoff_bfc_top_eco`` failed.

Release runs
------------

The three ``signoff run ... --release -j 4`` commands of ``make release``
were run one at a time in the clone, in the same clean environment, each as
soon as its configuration's sign-off had recorded, into
``build/signoff/release_*``: the partition's (08:42 to 09:03 UTC) and the
top's (08:50 to 09:52) ended **SIGNOFF PASS** (29 and 30 checks,
``record`` among them). The ECO revision's was not run, since its sign-off
failed.

Repeatability
-------------

This partition and run 31's were built from the same inputs in two clean
clones. Their DEF files, written from each stage's database, are equal
through global route (``2_floorplan``, ``3_place``, ``4_cts`` and
``5_1_grt``) and differ after detailed route (``6_final``: 611,812 lines of
``diff``). The databases themselves differ from the first floorplan step on
(1,035 bytes in ``2_1_floorplan.odb``, 6,275 after the tap step, 30,646
after the power grid), although a dump of both read the same instances,
masters, pin and port ids, net pin order, special wires, blockages and
strings; what the differing bytes hold was not found. The routing guides
(``route.guide``) are equal. Run 24 found that the router repeats on one
database, so the differing bytes are the likely reason why the two routes
differ; that was not shown. The partition's figures came out within 0.6 ps
and the same cell count (29,722 cells, 54.7% routed; sign-off setup
+32.7 ps against +33.2 ps, hold +12.9 ps against +12.3 ps).

The top's floorplan database is also DEF-equal to run 31's, but its global
placement is not (96,080 lines of ``diff``): the top places against the
partition's timing views, which follow the partition's route.

.. image:: img/35-top-final.png
   :width: 400

Run 35's routed top.
