Run 36: run 33's top with the final step's setup aim
====================================================

A clone of commit 2d1fdc9 in a folder of its own, with run 33's build folder
copied in (the partition of run 31, built from a clean clone of df0e505, and
run 33's top through its ECO stage), and ``make signoff`` run there from
05:36 UTC at low priority (``nice 5``), in the same clean environment as
runs 31 to 33, beside run 35. Commit 2d1fdc9 takes the SRS pin-gap blockage
out again (run 35), so every flow input up to and including the top's ECO
stage equals that of a50d381 (run 33), and make took those stages by
content ("inputs unchanged, skipped"). The top's final step ran again, since
``final_top.tcl`` now aims at 12 ps of setup beyond its 2 ps limit
(88a0641), for at most four swaps. This run shows what that step does to a
signed-off top; it is not a build from a clean checkout.

Final step
----------

``top-final`` at twelve threads (05:34 to 05:49 UTC)::

    [INFO FLW-0994] Threshold swaps, start: setup 8.3 ps, hold 7.9 ps, port register u_srs_store/port_valid$_SDFF_PN0_ 41.6 ps from the mean, clock pin slew at TT 49.8 ps.
    [INFO FLW-0997] Threshold swap for setup at u_gs_unit/u_work/u_macro/wd_in[101]: delaybuf_82_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R. There 8.3 -> 16.5 ps, worst setup 8.3 -> 16.5 ps, hold 7.9 -> 6.3 ps, port register 41.6 -> 40.0 ps from the mean, clock pin slew at TT 49.8 -> 49.8 ps (77 tried).
    [INFO FLW-0998] Threshold swaps: 1 cells. End: setup 16.5 ps, hold 6.3 ps, port register u_srs_store/port_valid$_SDFF_PN0_ 40.0 ps from the mean, clock pin slew at TT 49.8 ps.

``delaybuf_82_clk`` is a delay buffer on the Gram-Schmidt memory's clock
branch: at RVT it clocks the memory later, which gives its write data
(``u_gs_unit/cycle_q[2]`` to ``wd_in[101]``) 8.2 ps more and takes 1.6 ps
of hold from ``result_row_q[31]`` to ``wd_in[31]``. A scratch run of the
same step on the same database (at four threads, before 88a0641 landed)
made the same swap, and ``signoff run --only slack`` on it read setup
+16.504 ps and hold +6.332 ps, the step's own figures.

Sign-off
--------

``signoff run signoff/bfc_top.toml --record -j 6``: **SIGNOFF PASS**, 29
checks passed, ``lock`` among them (the clone's folder had the locked files
beside it); frozen, antenna, rebuilt, faults and record not applicable. The
partition's sign-off of this run: SIGNOFF PASS, 28 checks.

=====================================  ======================  ==================
Figure (sign-off)                      Run 36                  Run 33
=====================================  ======================  ==================
Setup WNS, ``func`` SS                 +16.5 ps                +8.3 ps
Hold WNS, ``func`` and ``shift`` FF    +6.3 ps                 +7.9 ps
Port skew (SS, TT, FF; limit 45.45)    37.9, 39.3, 40.0 ps     41.6 ps
Clock slew, worst pin at TT            49.8 ps                 49.8 ps
Data slew, worst                       306 ps at FF (320)      within limit
Power at TT                            167.96 mW               168.0 mW
=====================================  ======================  ==================

Own checks: flat timing passes (``func`` SS setup +16.5 ps, FF hold
+4.1 ps; ``shift`` SS setup +209.2 ps, FF hold +12.8 ps), and so do reset X
(RTL and synthesis), scan shift (partition and top), idle power (8.8% of
load), cell counts and the RTL freeze. The floorplan check fails
``macro_pins`` as in run 33: the 5,904 cells in the SRS pairs' pin gap (run
35's record).

ECO revision
------------

``make eco-design eco-layout eco-frozen`` on this base (06:44 to 07:22 UTC,
38 minutes on a machine shared with run 35's ECO route): the same 64 cells
added and 16 removed as in run 34, the four new flops spliced into chains 16
and 17 at the places of run 34.

``signoff run signoff/bfc_top_eco.toml --record -j 4``: **SIGNOFF PASS**,
30 checks passed (``lock`` and ``frozen`` among them): setup +16.5 ps at SS
and hold +6.3 ps at FF on the paths of the base, port skew 40.4 ps, clock
slew 49.8 ps at TT, 167.98 mW at TT. ``eco_compare.py``::

    PASS eco_compare: 80 cells changed, macros in place, 223 nets rerouted, none beyond the window

``make dtx-power``: 170.461 mW base and 170.482 mW ECO over the DTX stretch
(top standard cells 8.515 and 8.536 mW), partition 2 gated for 162 more of
157,118 cycles in RTL simulation, as in run 34. ``make handoff`` built the
27 views of partition, base and ECO top.

``make signoff`` ended at 08:38:43 UTC (3 h 05 min from its start, with
every stage to the top's ECO taken by content): 17 of 18 steps passed, and
``floorplan_figures`` failed on ``macro_pins``.

Release runs
------------

``make release`` in the same folder (09:33 to about 10:45 UTC, beside run
35's ECO part): **SIGNOFF PASS** on all three configurations, the
partition with 29 checks, the base top with 30 and the ECO top with 31
(``record`` among them).
