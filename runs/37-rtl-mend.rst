Run 37: make signoff after the top's three RTL mends
====================================================

A clone of commit 3f5cd31 in an empty folder, with an empty HOME and an
empty build folder. The partition was built there first (``make
part-abstract part-final-report``, 22:12 to 23:06 UTC), since the mends do
not touch it. The clone was then pulled to 29be421, which holds the top's
mended RTL (265d2ac, 0229782), the new tests and the regenerated vectors,
and ``make signoff`` was started at 23:07:09 UTC. The partition's stages
were taken by content ("inputs unchanged"), and the top was built from
synthesis on.

The RTL
-------

Three defects of ``bfc_top``, each with a test that fails on the RTL of
3f5cd31 and passes on 29be421:

==============================  ==================================================  =====================================================
Defect                          Mend                                                Test
==============================  ==================================================  =====================================================
Zero-forcing weights of groups  The back substitution keeps Y at 2^-b of Q's        ``tests/model/test_gs.py`` (correlated groups against
with two correlated layers      scale, b = t_max - t_min + 1 held to 1 to 4, in     pinv, 1.25% a group, 1% mean; up to 48% on the old
20 to 50% off pinv (Y words     ``model/gs.py`` and ``gs_unit`` together            model); the ``correlated`` case set at the end of
saturated)                                                                          ``test=srs_reset`` (fails on the old RTL with the new
                                                                                    vectors, ``expected fe6ffc530020ff91 got
                                                                                    fe5dfc490008ff93``)
Stream ports open one edge      ``tready``, ``srs_ready`` and ``tvalid`` are their  ``test=reset_clk``: eight resets in traffic, all three
after the internal reset        flops ANDed with ``port_rst_n``, the synchronized   ports high at edge 2 in 8 of 8, low at edge 3 (the old
                                reset without its test bypass                       RTL fails at edge 3)
A held strobe counted after     ``strobe_q`` and ``strobe_last_q`` follow the       ``test=strobe_cases``: ``SLOT_CYCLES`` reads 0 after a
reset                           input through reset                                 held strobe and one more (236 on the old RTL)
==============================  ==================================================  =====================================================

The top synthesizes to 35,026 cells, 32,532 without buffers and ties
(34,090 and 31,677 at 401d3bb); ``refresh_cycles`` stays 2,065.

Stages
------

=================  ===========  ==========================================
Top stage          Ended (UTC)  Notes
=================  ===========  ==========================================
synthesis          23:08
floorplan          23:10
placement          23:19        -26.6 ps at detailed placement (ideal clocks)
tree               23:30
global route       23:42        -80.3 ps (``scan_en`` free), 828 hold cells
detailed route     00:06        24 minutes, no violation
ECO, two rounds    00:51        round routes 16 and 24 minutes
final step         01:38        ten threshold swaps
=================  ===========  ==========================================

ECO stage (flow timing, with ``scan_en`` free)::

    [INFO FLW-0970] ECO round 1, start: worst setup -79.9 ps, worst hold -61.3 ps, 221 pins over 288 ps of slew.
    [INFO FLW-0978] 138 cells moved or changed, on 811 nets; 841 nets are left without wires.
    [INFO FLW-0970] ECO round 2, start: worst setup -82.5 ps, worst hold 3.6 ps, 26 pins over 288 ps of slew.
    [INFO FLW-0989] ECO route: 486 nets routed, 1 more freed after DRT-1231, 34 of the 47528 kept wires changed (5_4_eco_2_changed_nets.txt).

The final step started at -73.9 ps on the merge's clock gate enable
(``u_egr_merge/_8644_/ENA``, run 35's step started at -27.4 ps) and made
eight moves, ten cells, the last one for the Gram-Schmidt unit's gate
enable::

    [INFO FLW-0994] Threshold swaps, start: setup -73.9 ps, hold 8.2 ps, port register u_egr_merge/skid_q[56]$_DFFE_PP_ 29.3 ps from the mean, clock pin slew at TT 46.5 ps.
    [WARNING FLW-0996] Threshold swaps: none of 34 helps setup at u_egr_merge/_8644_/ENA (2.2 ps).
    [INFO FLW-0998] Threshold swaps: 10 cells. End: setup 2.2 ps, hold 6.1 ps, port register u_srs_store/ready_q$_SDFF_PP0_ 26.3 ps from the mean, clock pin slew at TT 46.5 ps.

Sign-off
--------

``signoff run signoff/bfc_part.toml --record -j 4``: **SIGNOFF PASS**, 28
checks (setup +35.8 ps at SS, hold +12.9 ps at FF, 29,722 cells, 54.7%).

``signoff run signoff/bfc_top.toml --record -j 6``: **SIGNOFF FAIL**, 28
checks passed and ``slack`` failed on hold at FF::

    FAIL  slack        34 of 36 items passed, 224 s
            fail hold/func/FF: -0.012091 ns (at least 0), srs_data[31] to u_srs_store/in_data[31]$_DFFE_PP_/D; 8 of 18544 endpoints miss, by 0.05374 ns in all
            fail hold/shift/FF: -0.012091 ns (at least 0), srs_data[31] to u_srs_store/in_data[31]$_DFFE_PP_/D; 8 of 18542 endpoints miss, by 0.05373 ns in all

The misses are at input port registers. The five that the hold report
lists are of the SRS port (``srs_data[31]`` -12.1 ps, ``[12]`` -11.9,
``[1]`` -5.4) and of the antenna port (``s_axis_ant_tdata[23]`` -7.6 ps,
``[28]`` -5.8); the other three were not listed. Their
input delays count from sign-off's reference pin, the clock pin nearest the
mean arrival (``u_gs_unit/u_pack/held_q[72]``). The SRS port registers hang
behind ten delay buffers of their own branch. The flow saw hold at +8.2 ps
before the final step and +6.1 ps after it, because its sessions choose a
different reference pin. The final step sources the SDC before it reads the
parasitics, so ``at_mean_arrival`` ranks the clock pins on unextracted
arrivals, with all three corners loaded, and took
``u_gs_unit/u_mac/tag_sum[15]`` (the pin in ``6_final.sdc``). Two probe
sessions on the final database at FF alone in ``func``, each of which read
the flow's ``6_final.sdc`` and then the project's SDC, showed it:

==========================================  =================================  ==================
Session                                     Reference pin chosen               Hold at
                                                                               ``srs_data[31]``
==========================================  =================================  ==================
SDC sourced after the parasitics            ``u_gs_unit/u_mac/a_re[3]``        -12.1 ps
(sign-off's figure)
SDC sourced before the parasitics           ``u_gs_unit/u_load/fill_q[3]``     -33.4 ps
==========================================  =================================  ==================

So the input ports' hold in the flow depends on which pin a session ranks
nearest the mean, and a session that sources the SDC ahead of the
parasitics judges them against another reference than sign-off does. Run
35 passed with the same scripts. The mend, not made in this run, is to
read the parasitics before the SDC in the final step's and the ECO rounds'
sessions, and to repair the input port registers' hold there.

=====================================  ===============================  ==============
Figure (sign-off)                      Top                              Partition
=====================================  ===============================  ==============
Setup WNS, ``func`` SS                 +5.7 ps, ``u_gs_unit/gen_k[2]``   +35.8 ps
                                       to the gate enable ``_13981_``
Hold WNS, FF                           **-12.1 ps**, ``srs_data[31]``    +12.9 ps
                                       to its port register
Port skew, clock slew                  26.2 ps, 46.5 ps at TT
Placed cells                           47,405                           29,722
Power at TT, IR drop                   168.0 mW, 0.99%                  35.18 mW
Wire length                            422,421 um                       152,625 um
Die                                    102,936 um2 (limit 106,000)      18,603 um2
=====================================  ===============================  ==============

Own checks
----------

==================  =====================================================
Check               Result
==================  =====================================================
flat_timing         FAIL: ``func`` SS setup +5.7 ps, hold -4.4 ps; FF
                    hold -17.5 ps (``srs_data[31]``, counted from a
                    partition's clock pin, the flat mean); ``shift``
                    passes (SS setup +146.9 ps, FF hold +8.0 ps)
reset_x             PASS (RTL and synthesis)
scan_shift          PASS (partition and top)
floorplan_figures   FAIL: ``macro_pins`` on the top, as in run 35; SLVT
                    21.8% partition, 12.7% top, 19.2% design
idle_power          PASS: 8.9% of load
cell_counts         PASS: 47,405 placed; design 166,293 against 139,677
                    planned (+19.1%)
rtl_freeze          PASS
==================  =====================================================

The ECO revision's layout started at 02:12 on this base and was stopped
in its route at 02:22, with the rest of ``make signoff`` (its sign-off,
comparison, DTX record and hand-off then failed for want of its database),
because the base fails sign-off and the final step was to run again with
its parasitics read first (run 38). The verdict list of this run therefore
ends with ``eco-layout``, ``signoff_bfc_top_eco`` and ``eco_compare`` failed
and no hand-off; those are not results of the ECO revision.

.. image:: img/37-top-final.png
   :width: 400

Run 37's routed top.
