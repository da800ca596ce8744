Run 32: the top's ECO stage with the hold cell trim, on run 31's route
======================================================================

A clone of commit ed5809b in a folder of its own, with run 31's build
folder copied in (run 31 was stopped right after the top's detailed route),
and ``make signoff`` run there at 23:28:45 UTC in the same clean
environment as run 31. The stamps compare content, and no input of any
stage up to the top's route differs between df0e505 and ed5809b, so every
stage up to and including the top's route was taken from run 31 unchanged
(the log says "inputs unchanged, skipped" for each), and the top ran again
from its ECO stage with the hold cell trim (``eco_top.tcl``, step 2 of
"Post-route ECO" in the flow notes). The partition's sign-off ran again and
passed as in run 31. A first start at 54c51c9, without the trim's BUFx2
rung, was stopped in its first ECO round.

ECO stage
---------

Flow timing (``scan_en`` free, SS, TT and FF loaded together, each round
on its own extraction)::

    [INFO FLW-0970] ECO round 1, start: worst setup -141.1 ps, worst hold -51.6 ps, 460 pins over 288 ps of slew.
    [INFO FLW-1034] Hold cells on failing setup paths: 105 made smaller or faster, 179 removed, 7 last steps undone.
    [INFO FLW-0979] ECO, after hold cell trim: worst setup -46.3 ps, worst hold -51.6 ps.
    [INFO FLW-0977] Hold: 51 endpoints under 8.0 ps, 62 delay cells, 0 left.
    [INFO FLW-0978] 326 cells moved or changed, on 1092 nets; 1441 nets are left without wires.
    [INFO FLW-0989] ECO route: 1441 nets routed, 0 more freed after DRT-1231, 254 of the 45613 kept wires changed
    [INFO FLW-0970] ECO round 2, start: worst setup -52.0 ps, worst hold -16.0 ps, 121 pins over 288 ps of slew.
    [INFO FLW-1034] Hold cells on failing setup paths: 2 made smaller or faster, 1 removed, 1 last steps undone.
    [INFO FLW-0977] Hold: 4 endpoints under 8.0 ps, 5 delay cells, 0 left.
    [INFO FLW-0989] ECO route: 614 nets routed, 0 more freed after DRT-1231, 166 of the 46444 kept wires changed

The round-1 route took 953 s and the round-2 route 749 s, at twelve threads;
the whole stage 34 minutes. The flow's worst setup after the trim (-46 to
-52 ps) is on scan enable paths, which the flow times at 1.1 GHz with
``scan_en`` free and sign-off times in ``shift`` only. Between the rounds,
a scratch session on the round-1 database (sign-off's SDC in ``func``, SS
and FF) read -5.0 ps at ``u_gs_unit/u_work/u_macro/wd_in[148]``, behind an
``HB2xp67`` that the round's own hold step had put in (98.7 ps at SS, with
a 103 ps input slew), and -16.0 ps of hold at ``u_srs_store/srs_ready``;
round 2 closed both.

Sign-off of the top
-------------------

``signoff run signoff/bfc_top.toml --record -j 6``: SIGNOFF FAIL, 26 checks
passed, two failed, lock, frozen, antenna, rebuilt, faults and record not
applicable. The failures are slew only::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/FF: 42 pins over; worst u_egr_merge/g_receiver[1].packets_q[0]$_SDFF_PN0_/SE 0.3475 ns (at most 0.32)
        (18 pins at SS, 37 at TT, the same in shift)
    FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 78.208 ps (at most 60), u_clk_ctrl/u_rst_sync/q$_DFF_P_/CLK; 1 of 8371 pins over

The first is one scan enable net on a ``BUFx24`` (``place5299``, 114 loads),
which the ECO's slew step could not size up further (``FLW-0974``); the
second is the port register that the global route stage put on a clock
buffer of its own (``FLW-0961``, 143 um away), which the ECO's first round
moved to the midpoint and which still drove 71 um of clock wire.

=====================================  ==========================
Figure (sign-off)                      Run 32
=====================================  ==========================
Setup WNS, ``func`` SS                 +9.5 ps
Hold WNS, ``func`` FF                  +8.4 ps
Setup WNS, ``shift`` SS                +209.3 ps
Placed cells, logic cells, synthesis   46,480, 31,677, 34,090
Utilization (sign-off's figure)        87.6%
Die                                    102,763 um2
Power at TT, macros, IR drop           167.9 mW, 161.0 mW, 0.62%
Clock latency SS, port skew            672.6 ps, 41.8 ps
Wire length, router violations, DRC    417,706 um, 0, 0
Coverage, lines and branches           99.7%, 98.5%
Mutants, all and control               96.7%, 85.0%
=====================================  ==========================

Own checks on the final top (``make signoff``'s ``signoff-checks``):

=====================================  ==========================
Check                                  Result
=====================================  ==========================
flat_timing                            PASS: ``func`` SS setup +9.5 ps,
                                       FF hold +4.7 ps; ``shift`` SS
                                       setup +209.3 ps, FF hold +13.1 ps
reset_x (RTL, synthesis)               PASS
scan_shift (partition, top)            PASS
floorplan_figures                      FAIL: ``macro_pins``, six
                                       inverters in the pin channel
                                       between facing SRS memories
idle_power                             PASS: idle 8.8% of load
                                       (4.40 against 49.96 mW)
cell_counts                            PASS: top 31,677 logic cells
                                       synthesized (plan 31,677), 46,480
                                       placed; design 165,368 placed
                                       against 139,677 planned (+18.4%)
rtl_freeze                             PASS
=====================================  ==========================

The six inverters (``_40_``, ``_41_``, ``_47_``, ``_48_``, ``_51_``,
``_52_``, top-level glue) were already there on the placed database of
run 31 and stayed through the route; the floorplan left the gap between
each facing pair of SRS memories open to placement. Commit ecda2ec puts a
placement blockage over it: the top placed again with it, in the project's
build folder from run 32's synthesis, passes ``macro_pins`` on
``3_place.odb``, and run 32's placed database fails it. No top has been
routed with that floorplan yet.

What came next: commit a50d381 adds the two slew repairs to the ECO round
(a copy of a port register's own clock buffer beside its register when its
clock pin is over 54 ps, and a split of a net whose driver has no larger
size, for nets of the ``scan_en`` tree or whose loads all keep 100 ps of
setup), and run 33 runs the ECO stage again with them.
