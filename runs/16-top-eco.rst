Run 16: post-route ECO on run 15's top
======================================

Run 15's routed top (``5_route.odb``, flow 17e51a3, RTL c2a705f) through
the new ``top-eco`` stage, then the final report and GDS again, at commit
9aa05c8::

    make top-final-report NUM_CORES=12

Nothing before the route was run again; the stamps of every earlier stage
of both levels matched. The stage ran twice. The first try kept the other
nets' wires and let the detailed router route the changed ones; its first
pass had 720,151 violations at 40% (run 15's first pass: 3,847) and was
stopped after eight minutes. The stage now removes every signal wire and
routes the whole top again from the guides; that is the run.

The edits
---------

From ``5_4_eco.log``. Timing is the stage's own, on its extraction with
sign-off's rules and cut resistances, in the flow's mode (``scan_en`` and
``test_mode`` free) at the slow, typical and fast corners together::

    [INFO FLW-0970] ECO start: worst setup -10.3 ps, worst hold -39.0 ps, 449 pins over 288 ps of slew.
    [INFO FLW-0971] Clock buffer clkbuf_port_0, 79.0 um from its register, moved to 129.1 108.3.
    [INFO FLW-0971] Clock buffer clkbuf_port_1, 117.7 um from its register, moved to 125.7 86.9.
    [INFO FLW-0972] Setup: 2 cells resized.
    [INFO FLW-0979] ECO, after setup: worst setup -3.1 ps, worst hold -39.0 ps.
    [INFO FLW-0977] Hold: 90 endpoints under 8.0 ps, 98 delay cells, 0 left.
    [INFO FLW-0979] ECO, after hold: worst setup -3.1 ps, worst hold -19.6 ps.
    [INFO FLW-0978] 310 cells moved or changed, on 1137 nets.

The start figures equal sign-off's on run 15 where they can be compared
(hold -12.1 ps at ``srs_ready`` at SS, read alone). The worst hold left
after the edits, -19.6 ps, is ``scan_en`` to scan enable pins, which both
sign-off modes hold static and the stage leaves alone.

* Slew: 121 drivers took a larger size of their own kind: 107 ``u_wgt_tx``
  inverters of the weight nets (``INVx2`` or ``INVx3`` to ``INVx3`` up to
  ``INVx11``, 73 of them to ``INVx4`` or ``INVx5``), seven ``BUFx2``
  placement buffers, four wire and placement buffers to ``BUFx24`` and
  three other inverters. ``wire2231`` stayed at 322.9 ps as ``BUFx24``,
  the least slew of its sizes.
* Hold: 98 delay cells (48 ``HB1xp67``, 31 ``HB2xp67``, 10 ``HB3xp67``,
  9 ``HB4xp67``) on 90 endpoints. 34 of them serve the Gram-Schmidt
  SRAM's write data: 8 in front of the SRAM pin and 26 in front of a gate
  further back, where the pin itself had no setup room for them. ``srs_ready`` took four ``HB4xp67`` on four
  of its short paths (``_4958_/A1``, ``_4958_/B``, ``_4958_/C``,
  ``_4894_/A1``), the most the stage gives one endpoint in a round, and
  ``port_valid`` an ``HB4xp67`` and an ``HB1xp67``.
* Detailed placement moved the changed cells by 9.1 um at most.

Detailed route and final
------------------------

The router finished clean after seven passes, 58 minutes at twelve
threads after 5.5 minutes of pin access (run 15: 55 minutes in all)::

    18,224   2,777   2,151   76   10   7   0

.. image:: img/16-top-eco.png

After the route the stage extracted and timed the top again::

    [INFO FLW-0970] ECO round 1: worst setup -4.0 ps, worst hold -12.9 ps, 75 pins over 288 ps of slew.

From the flow's final report (``report_final.tcl``, one corner at a time,
functional clocks with ``scan_en`` free) and ``final_clock_arrivals.rpt``:

==================================  =======================  =======================
Figure                              Slow                     Fast
==================================  =======================  =======================
Setup WNS, TNS                      -4.0 ps, -12 ps          +208.1 ps, 0
Hold WNS, TNS                       +17.6 ps, 0              -12.9 ps, -30 ps
Port registers from the mean        -17.3 to +45.0 ps        -14.6 to +37.2 ps
Partition pins ahead of the mean    250 to 255 ps            146 to 151 ps
==================================  =======================  =======================

The worst setup endpoints are still the Gram-Schmidt gate clones 10, 13
and 14 from ``u_gs_unit/local_rst_n`` (-4.0, -2.8, -2.1 ps), whose path
spends 55 ps in two long wires of the reset's buffer tree, and one SRAM
write data bit, ``wd_in[114]``, behind the two ``HB1xp67`` that the stage
put in front of the same gate pin (-3.1 ps). At the fast corner
``srs_ready`` misses by 12.9 ps from ``group_full[1]``, a short path that
the four cells did not cover, and the three flops that
``u_clk_ctrl/stretch_q[3]`` feeds miss by 4.0 to 5.3 ps: its own clock
buffer, which the stage moved to the middle of its wire, now clocks it
100 ps ahead of them (sign-off's FF report). The stage times its edits
on the parasitics extracted before them, in which a moved cell keeps its
old wires, so it did not see this. ``port_valid`` is now the latest port register at
+45.0 ps at the slow corner, on the limit; the full reroute changed the
clock wires too.

The routed top has 55,204 cells without taps and fillers (run 15:
55,106), 14.4% of them SLVT, on a die of 263.304 x 398.790 um.

Sign-off
--------

A whole run, started as soon as the GDS was written and recorded into
``runs/signoff.csv``::

    signoff run signoff/bfc_top.toml --record -j 6 --out build/signoff-top16

It took 100 minutes, the DRC deck last (5,986 s into the run), with our
own checks and the ECO stage of ccc113b beside it. The verdict::

    SIGNOFF FAIL bfc_top (not signed off): 23 passed; failed: routing, drc, lvs, clocks, electrical; open: slack

``electrical`` and ``clocks`` failed only on their pending rows: no data pin
is over 320 ps at any corner, the worst clock pin is 49.1 ps at TT
(``u_egr_merge/g_receiver[3].packet_q[421]``), and every port register is
within 45.45 ps of the mean (``port_valid`` the latest, +45.0 ps at SS).
The rows are gone. What remains::

    OPEN  slack    setup/func/SS: -0.004007 ns, u_gs_unit/local_rst_n$_DFF_P_/QN to u_gs_unit_u_core_gate_u_icg_clone_10/ENA; 4 of 19847 endpoints miss, by 0.01202 ns in all
                   hold/func/FF: -0.01286 ns, u_srs_store/group_full[1]$_SDFF_PP0_/QN to u_srs_store/srs_ready$_SDFF_PP0_/D; 4 of 19844 endpoints miss, by 0.02642 ns in all
                   hold/shift/FF: the same
    FAIL  routing  rules/Min_Area/M2: 11427; rules/Corner_Spacing/M2 to M6: 596, 3448, 1031, 32, 1; end of line and spacing rules on M3 and M4: 32
                   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  drc      rule/V1.M2.EN.2: 39165; rule/M3.S.6: 2884; rule/M2.S.6: 577; rule/V1.S.3: 19; rule/M4.S.2: 6
                   gds/wires: 17 wires, vias or pins of the database are missing from the GDS: on M2 at 139.656 8.685 um, on M2 at 128.814 54.423 um and 15 more
    FAIL  lvs      gds/wires: the same 17

The stage had extracted the routed top for its closing summary before it
wrote ``6_1_fill.odb``, and OpenRCX's extraction drops the router's patches
from the database; the router had ended with no violation. ccc113b writes
the database first. The 17 missing shapes lie at scan flop pins, where the
new route ends a wire with a 3 nm M2 piece with no end extension
(``net11447``: ``M1 ( 129951 54423 ) VIA12 ( 128820 * ) ( 128817 * 0 )``).
Run 15's route of the same net had such a piece too, and passed. Whether
the missing shapes come from the dropped patches is not known yet.

Passed: lock, placement, size, design, structure, grid, parasitics,
corners, crossings, power (166.8 mW at TT), constrained, sdc, bench (16
runs), macros, IR drop (0.71% on VDD, 0.73% on VSS, at ``u_part3``),
coverage (99.6% of lines, 98.4% of branches), equiv, gatesim, rtl, mutants
(28 of 30, 17 of 20), exceptions, levels and goals.

Our own checks (``make checks``, on the same databases)::

    FAIL flat_timing func  SS setup WNS  -4.0 ps, FF hold -12.9 ps; shift FF hold -5.3 ps
    PASS reset_x_rtl, reset_x_synth, scan_shift_part, scan_shift_top
    FAIL floorplan_figures  partition utilization 55.3% (known); the top meets all nine of its targets
    PASS idle_power         idle standard-cell power 8.9% of load (4.45 against 50.06 mW), at most 15%
    FAIL cell_counts        top 39,961 synthesized and 40,656 routed without buffers and ties against 16,000; design 173,280 against 124,000

What this run points at:

* The database must be written before any extraction in the ECO stage
  (done in ccc113b).
* ``srs_ready`` needs more than four delay cells in a round, or one cell
  nearer the launch side of its ``group_full`` paths.
* A moved clock buffer changes the arrival at its register; the stage
  should time its clock moves on fresh parasitics before it mends hold,
  or leave the buffer where it stands and split its wire instead.
* The remaining setup path, the Gram-Schmidt reset to its gate clones,
  needs its two long wires buffered, which the stage's sizing-only repair
  does not do.
