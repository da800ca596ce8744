Run 25: partition hold repaired at global route with the smallest cell
======================================================================

The partition carried 3,682 hold buffers, almost all ``HB4xp67`` on scan
links, put in by the tree stage's repair against 20 ps on placement
parasitics. Routed, the median buffer had 59 ps of hold slack at FF (run
21), and the cells held the routed utilization at 55.3% against 53 +- 2.

Where the estimate is close
---------------------------

We timed run 13's partition twice at FF, in ``func``: on the global route's
parasitics (its own tree database, routed globally again) and on the routed
extraction, which the flow reads exactly as sign-off does (+14.87 ps worst,
sign-off +14.9). For each of the 8,791 endpoints, routed minus estimate:

=====================================  ========  ========  ========  ========
Endpoints (estimate at global route)   worst     1%        5%        median
=====================================  ========  ========  ========  ========
All                                    -36.5     -9.6      -5.5      -1.3
Scan inputs                            -36.5     -6.5      -3.1      -1.4
Data inputs                            -20.6     -10.4     -6.8      -1.5
Estimated under 30 ps                  -12.2     -6.4      -3.7      -0.6
SRAM and clock gate inputs             -19.0     -10.5     -4.1      +12.7
=====================================  ========  ========  ========  ========

The large misses all sit on endpoints with 45 ps or more to spare. Where hold
is close, the global route's estimate is within 12.2 ps of the routed figure.

Changes (commits 432237c and fe9848f)
-------------------------------------

* The tree stage repairs setup only (``cts_part.tcl``).
* ``grt_part.tcl`` repairs design rules and setup on the global route's
  parasitics in place of the stock incremental repair, then hold through
  ``flow/scripts/hold_repair.tcl``: every register, clock gate and macro
  input under the margin gets the smallest of ``HB1xp67`` to ``HB4xp67``
  whose delay covers its shortfall, or the largest and another pass, in up to
  four passes. The top's hold repair at global route uses the same procedure.
* ``HOLD_SLACK_MARGIN`` is 18 ps: 12 ps for the estimate and 6 ps for what
  flat timing at the top costs a block's internal paths.
* The taps and endcaps are created again in name order before the supply
  nets are connected (run 24).

``make part-abstract part-final-report`` at commit fe9848f, at eight threads;
synthesis, floorplan and placement ran again because the settings file
changed.

Results
-------

==================================  ======================  ========================
Figure                              Run 13                  Run 25
==================================  ======================  ========================
Hold cells                          3,682 (3,467 HB4xp67,   3,478 (2,441 HB1xp67,
                                    215 BUFx2)              215 HB2, 220 HB3,
                                                            602 HB4)
Hold passes at global route         n/a                     3,291, 186, 1 and 0
                                                            pins under 18 ps
Utilization, global route           55.3%                   54.5%
Utilization, routed (own check)     55.3%                   54.5%, passes
Cells (no taps or fillers)          29,519                  29,323
SLVT share                          22.0%                   22.1%
Detailed route, first pass          7,650                   7,598
Detailed route, end                 0                       0 (1 h 15 min)
Setup WNS SS, flow, no ``scan_en``  +27.8 ps                +33.8 ps
Hold WNS FF, flow                   +12.3 ps                +3.6 ps
Hold WNS SS, flow                   +34.2 ps                +30.7 ps
==================================  ======================  ========================

.. image:: img/25-part-route.png

The worst hold at FF is on a weight bank's write input::

    Startpoint: u_wgt_rd/bank_wdata[25]$_DFFE_PP_
    Endpoint: u_bank1/u_macro (rising edge-triggered flip-flop clocked by clk)
                                   3.6   slack (MET)

Sign-off
--------

``signoff run signoff/bfc_part.toml --record -j 4`` at commit f4264a1 (the
same partition files as fe9848f) took 27 minutes::

    FAIL  electrical   11 of 13 items passed, 334 s
            fail slew/func/SS: 2 pins over; worst u_window_a/hold_grt_33666557/Y 0.329 ns (at most 0.32),
            u_window_a/hold_grt_33696560/Y 0.3269 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 335 s
    PASS  drc          3 of 3 items passed, 1448 s
    SIGNOFF FAIL bfc_part (not signed off): 27 passed; failed: electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Setup is +33.8 ps at SS and hold +12.5 ps at FF (run 13: +27.8 and
+14.9), the die 18,603 um2 against the new goal of 18,700, power 34.7 mW at
TT, and IR drop, LVS and the DRC sample pass. The two slew misses are
``HB1xp67`` cells that drive the 37 um wire from the logic to a window
SRAM's write inputs (``wd_in[61]`` and ``wd_in[64]``). The mutant check
passed with three survivors (11, 26 and 27) on the bench of that commit;
26 is killed by a case added since.

Diagnosis and what follows
--------------------------

Most scan links within a leaf read under 18 ps at global route too, so the
count of hold cells fell only a little, but nine in ten of them are now the
smaller cells, and the utilization is inside its target. The margin was too
small for the SRAMs' write inputs, whose long M4 wires the estimate missed by
up to 19 ps on run 13 and by about 14 ps here. Those inputs now keep 12 ps
more (commit d564b7d). The slew misses come from the same place: the hold
cells sit near the old driver and drive the wire to the macro, so design
rules are repaired once more after hold (commit 9c787a0). Both changes need
the partition built again, which run 28 does from a clean clone.

Not run here: the partition's flat timing inside the top, which needs a top
built against these views.
