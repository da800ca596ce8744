Run 34: the ECO revision on run 33's base signs off
===================================================

A copy of run 33's folder (clone of a50d381 with run 33's build), with
``flow/scripts/eco_layout.tcl`` of commit d6820c2 copied in: the isolation
buffer that keeps the ECO's new loads off a base driver is a ``BUFx12f``
when they lie over 50 um from it. From 02:57 UTC the ECO revision's make
steps and checks ran as ``make signoff``'s ECO part runs them (a script
running, in order, ``make eco-design eco-layout eco-frozen``, ``signoff run
signoff/bfc_top_eco.toml --record -j 6``, ``eco_compare.py``, then
``make dtx-power`` beside ``make handoff``), in the same clean environment.
The base top is run 33's, which signed off.

ECO layout
----------

19 minutes (02:57 to 03:16), 13 of them in the detailed route of the
touched nets, at twelve threads::

    [INFO FLW-1027] ECO: u_clk_ctrl/_247_/Y has -108.5 ps of setup at SS, its 4 new loads moved to a buffer of their own.
    [INFO FLW-1027] ECO: u_clk_ctrl/_246_/Y has -41.2 ps of setup at SS, its 5 new loads moved to a buffer of their own.
    [INFO FLW-1025] ECO: 64 cells added, 16 removed.

The cones of the changed registers gave 64 new cells (among them four flops,
``u_ing_steer/in_muted_last_q``, ``muted_part_q[0]``, ``muted_part_q[1]``
and ``muted_pending_q``, a port clock buffer and the two isolation buffers),
and 16 base gates that the new cones left without loads were removed; 153
nets were touched, 87 of which had wires. The flops were spliced into scan
chain 16 at places 58, 227 and 228 (2,081 to 2,084 flops) and chain 17 at
place 165 (2,081 to 2,082), each behind a flop of its own leaf; none went
into chain 19, behind whose first lock-up latch DR-16 forbids them. ``make eco-frozen`` wrote sign-off's
``[frozen]`` table from this record: the 16 removed cells under placement,
the four registers and one clock buffer under the clock tree.

Checks
------

``signoff run signoff/bfc_top_eco.toml --record -j 6``: **SIGNOFF PASS**,
29 checks passed (``frozen`` among them); lock, antenna, rebuilt, faults
and record not applicable.

=====================================  ==========================
Figure (sign-off)                      Run 34, ECO revision
=====================================  ==========================
Setup WNS, ``func`` SS                 +8.3 ps
Hold WNS, FF                           +7.5 ps
Clock slew, port skew                  49.8 ps, 42.1 ps
Placed cells                           46,538
Power at TT, IR drop                   168.0 mW, 0.62%
=====================================  ==========================

``eco_compare.py`` (the base's and the ECO's routed databases)::

    PASS eco_compare: 80 cells changed, macros in place, 223 nets rerouted, none beyond the window

Cell-DTX record
---------------

``make dtx-power`` (the workload run with ``+dtx``; sign-off's power check
over its DTX stretch on run 33's base top and on this ECO revision, and the
RTL bench of each revision with the gate-closing check bound in), from
``build/checks/dtx_power.txt``::

    Cell-DTX record: workload run with +dtx, window dtx_start_ns to dtx_end_ns
    figure                                           base          eco     eco-base
    power_mw                                      170.462      170.483        0.021
    internal_power_mw                               7.099        7.110        0.011
    switching_power_mw                              2.871        2.882        0.010
    leakage_power_mw                                0.773        0.773        0.000
    clock_power_mw                                  4.026        4.040        0.014
    sequential_power_mw                             2.554        2.559        0.004
    combinational_power_mw                          1.936        1.939        0.003
    macro_power_mw                                161.946      161.946       -0.000
    workload_ns                                142977.370   142977.370        0.000
    top standard cells (total less macros)          8.516        8.537        0.021
    partition 0 gated cycles                        89266        89266            0   of 157118 (56.81% and 56.81%)
    partition 1 gated cycles                        89467        89467            0   of 157118 (56.94% and 56.94%)
    partition 2 gated cycles                        95232        95394          162   of 157118 (60.61% and 60.71%)
    partition 3 gated cycles                        96567        96567            0   of 157118 (61.46% and 61.46%)
    partition cycles gated, all four               58.96%       58.98%
    RTL window 142977.4 ns (base), 142977.4 ns (eco)

Over the stretch, 142,977 ns with every other symbol muted, the ECO
revision's top drew 0.021 mW more than the base's (170.483 against
170.462 mW, 8.537 against 8.516 mW of the top's own standard cells): its
64 cells cost more than its own saving in the top. Its saving lies in
partition 2, which it gates for 162 more of the stretch's 157,118 cycles,
about 81 a muted symbol against the specification's estimate of 32; that
the SRS weight rows sent during the muted stretch add closings is likely
but was not checked. Sign-off counts each partition at its own run's power
(35.18 mW), so that saving is not in these figures; at the partition's
35.18 mW, 162 of 157,118 cycles would be about 0.036 mW if the gated clock
took all of it, an upper bound by reasoning, not a measurement. The
specification's expected saving (under 0.1% of a symbol) stands as an
estimate.

Hand-off
--------

``make handoff`` built the views of the partition, the base top (run 33)
and this ECO revision into ``build/handoff/bfc_part``, ``base`` and
``eco``: GDS, LEF, Liberty at SS, TT and FF, the routed netlist, SPEF and
the SDC of ``func`` and ``shift``, nine files each, with one checksum list
of all 27, committed as ``runs/34-handoff.sha256`` (written by ``make
handoff``). The partition's views are the same files for both revisions.
``signoff run --release`` was not run on any configuration.
