Run 33: the top's ECO stage with slew repairs; both levels sign off
===================================================================

A clone of commit a50d381 in a folder of its own, with run 31's build folder
copied in, and ``make signoff`` run there at 00:39:56 UTC in the same clean
environment as runs 31 and 32. As in run 32, every stage up to and including
the top's route was taken from run 31 by content ("inputs unchanged,
skipped"), so the partition and the top to its route are run 31's, built
from a clean clone of df0e505, whose flow inputs to that point are those of
a50d381. The top ran again from its ECO stage with the slew repairs of
a50d381. Two files were copied into the clone's tree from later commits
while it ran, both read only after the top's sign-off: ``eco_layout.tcl`` of
16a6bc9 (the ECO revision's DRT-1231 retry) and ``scripts/dtx_record.py`` of
a1af9c5.

ECO stage
---------

Flow timing (``scan_en`` free; the worst setup there is on scan enable
paths, which sign-off times in ``shift`` only)::

    [INFO FLW-0970] ECO round 1, start: worst setup -141.1 ps, worst hold -51.6 ps, 460 pins over 288 ps of slew.
    [INFO FLW-1034] Hold cells on failing setup paths: 105 made smaller or faster, 179 removed, 7 last steps undone.
    [INFO FLW-1037] Port clock buffer clkbuf_port_2: 86.5 ps at u_clk_ctrl/u_rst_sync/q$_DFF_P_/CLK, a copy eco_clkrep_1_1 now drives it.
    [INFO FLW-1036] Slew: place5299 BUFx24_ASAP7_75t_SL drives 114 loads, the farther 57 now behind eco_split_1_016288.
    [INFO FLW-0977] Hold: 52 endpoints under 8.0 ps, 66 delay cells, 0 left.
    [INFO FLW-0978] 392 cells moved or changed, on 1273 nets; 1626 nets are left without wires.
    [INFO FLW-0989] ECO route: 1626 nets routed, 1 more freed after DRT-1231, 271 of the 45434 kept wires changed
    [INFO FLW-0970] ECO round 2, start: worst setup -49.0 ps, worst hold -16.0 ps, 91 pins over 288 ps of slew.
    [INFO FLW-1034] Hold cells on failing setup paths: 5 made smaller or faster, 2 removed, 2 last steps undone.
    [INFO FLW-0977] Hold: 4 endpoints under 8.0 ps, 5 delay cells, 0 left.
    [INFO FLW-0989] ECO route: 1027 nets routed, 0 more freed after DRT-1231, 173 of the 46041 kept wires changed

Round 2 also split five weight nets of ``u_wgt_tx`` (an ``INVx13`` with
four partition pins each, two of them now behind a ``BUFx12f``), whose
loads all kept 100 ps of setup. The round-1 session printed a worst setup
of -1146.9 ps after its slew step; round 2, on the routed and extracted
database, started at -49.0 ps, and a scratch session with the same edits on
run 32's final top (SS, TT and FF, on-chip variation) read -52.2 ps
throughout, so the figure is taken as the timer's reading of the moved
clock buffer and new nets before extraction; its path was not printed.
The stage took 67 minutes (round-1 route 1,281 s and, after DRT-1231 at
``u_gs_unit/u_pack/raw_q[130]``'s SE, 1,126 s more; round 2 916 s), on a
machine shared with run 32's ECO layout and a CI dry run.

Sign-off
--------

``signoff run signoff/bfc_top.toml --record -j 6``: **SIGNOFF PASS**, 28
checks passed; lock, frozen, antenna, rebuilt, faults and record not
applicable (the clone has no locked files beside it). The partition's
sign-off of this run: SIGNOFF PASS, as in run 31.

=====================================  ==========================
Figure (sign-off)                      Run 33
=====================================  ==========================
Setup WNS, ``func`` SS                 +8.3 ps
Hold WNS, ``func`` and ``shift`` FF    +7.9 ps
Setup WNS, ``shift`` SS                +209.2 ps
Clock slew (worst pin)                 49.8 ps (limit 60)
Placed cells, logic cells, synthesis   46,490, 31,677, 34,090
Die                                    257.688 x 398.790 um, 102,763 um2
Power at TT, macros, IR drop           168.0 mW, 161.0 mW, 0.62%
Clock latency SS, port skew            672.8 ps, 41.6 ps (limit 45)
Wire length, router violations, DRC    417,677 um, 0, 0
Coverage, lines and branches           99.7%, 98.5%
Mutants, all and control               96.7%, 85.0%
=====================================  ==========================

Own checks on the final top:

=====================================  ==========================
Check                                  Result
=====================================  ==========================
flat_timing                            PASS: ``func`` SS setup +8.3 ps,
                                       FF hold +4.1 ps; ``shift`` SS
                                       setup +209.2 ps, FF hold +12.8 ps
reset_x (RTL, synthesis)               PASS
scan_shift (partition, top)            PASS
floorplan_figures                      FAIL: ``macro_pins``, the six
                                       inverters of run 31's placement
                                       (fixed by ecda2ec, not in this
                                       run); SLVT 14.4% top, 19.7% design
idle_power                             PASS: 8.8% of load
cell_counts                            PASS: 46,490 placed; design
                                       165,378 against 139,677 planned
rtl_freeze                             PASS
=====================================  ==========================

ECO revision
------------

``make eco-design eco-layout eco-frozen`` on this base (02:13 to 02:31 UTC,
18 minutes, 12 of them in the detailed route): 64 cells
added and 16 removed, 153 nets touched (87 of them had wires), 8 ECO
endpoints, and the four new flops spliced into scan chains 16 and 17 beside
flops of their own leaves (chain 16 from 2,081 to 2,084 flops, chain 17 from
2,081 to 2,082). The route needed no DRT-1231 retry.

``signoff run signoff/bfc_top_eco.toml --record -j 4`` was stopped at 03:05
UTC, after 25 checks had ended, to free the machine for run 34: 24 passed
(among them ``frozen``, ``slack``, ``equiv``, ``lvs``, ``clocks``,
``routing``, ``bench``, ``gatesim`` and ``power``), and one failed::

    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 4 pins over; worst u_clk_ctrl/eco_433_/B 0.36 ns (at most 0.32), u_clk_ctrl/eco_423_/B 0.3587 ns (at most 0.32)

The four pins are the loads of ``eco_isolate_0``, a ``BUFx2`` that the ECO
layout puts beside a base driver with under 100 ps of setup to keep the new
loads off its net; it stood at y = 14.6 um, beside its driver, and its loads
in ``clk_ctrl``'s region at y = 150 to 161 um, 146 um of wire. Commit d6820c2
makes that buffer a ``BUFx12f`` when its loads lie over 50 um away, and run
34 builds the ECO revision again with it. The comparison check, the DTX
record and the hand-off of this run were not run.

.. image:: img/33-top-final.png
   :width: 400

Run 33's routed top: the four partitions, the SRS memories in the south of
the spine and the Gram-Schmidt memory in the north.
