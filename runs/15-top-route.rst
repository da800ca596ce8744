Run 15: top with split leaves, buffered scan links and repair at global route
==============================================================================

The top from synthesis to GDS with the partition of run 13, at commit
17e51a3 (RTL of c2a705f)::

    make top-grt NUM_CORES=8
    make top-final-report NUM_CORES=12

Synthesis, floorplan, placement, the tree and global route ran with eight
threads, detailed routing and the final steps with twelve. The tree ran once
with an earlier order of ``cts_top.tcl`` and was stopped in global route;
global route ran four times before its hook held (see below). Only the last
attempt of each stage is the run.

It carries every change that run 14's sign-off pointed at:

* ``gs_unit`` keeps ``read_target_q`` in its binary code
  (``fsm_encoding = "none"``). Yosys had recoded it one-hot, and the ``rtl``
  check found no partner for its bits, nor then for the 1,060 registers that
  it selects.
* Leaves whose slowest clock pin estimates over 42 ps at the slow corner get
  a second buffer (99 split), for the 95 merge clock pins that reached 74 ps
  at TT.
* Scan links over 60 um get a buffer every 60 um in front of the scan input
  (11 links, 24 buffers), for the 562 ps of slew on run 14's longest links.
* Port registers are judged after the reorder, which picks each chain's
  last flop and so a ``scan_out`` driver. One late register
  (``m_axis_lyr_tlast``, 63 ps) moved to an on-time leaf 7 um away. At
  global route, ``u_clk_ctrl/stretch_q[3]`` (61 ps late, the tail of chain
  17) and ``u_slot_timer/strobe_q`` (54 ps) got clock buffers of their own,
  copied from ``wire7986``, a buffer up their branch.
* Repair margins of 20 ps for setup and 25 ps for hold, and repair again at
  global route (``grt_top.tcl``): setup by sizing, then delay cells in front
  of each input short of the hold margin where setup has room.

The trials of the global route hook, each stopped and mended:

1. ``repair_timing -hold`` stalled on ``u_gs_unit/refresh_count_q[1][11]/SI``
   at -64.4 ps, a scan input whose driver also feeds functional logic, and
   had added 312 buffers without moving its slack when it was stopped.
2. With clock buffers made by odb ahead of the repair, the resizer stopped
   with ``EST-0104`` (inconsistent parasitics state), and again with the
   edited nets routed before timing was read. The clock buffers now come
   last, and hold is mended by ``insert_buffer`` in front of each short pin.

Tree and global route
---------------------

From ``4_1_cts.log`` and ``5_1_grt.log``::

    [INFO FLW-0954] Clock leaves split: 99 over 42 ps at the slow corner.
    [INFO FLW-0946] Scan reorder: links between leaves 6559 before, 1420 after; 6 buffers removed.
    [INFO FLW-0950] Port register u_egr_merge/m_axis_lyr_tlast$_SDFFE_PN0P_, 62.8 ps late, moved to leaf clknet_leaf_43_clk_regs 7.4 um away.
    [INFO FLW-0952] Long scan links: 11 buffered with 24 buffers.
    [INFO RSZ-0032] Inserted 169 hold buffers.
    [INFO FLW-0959] Hold at global route: 563 pins took 684 delay cells, 345 left.
    [INFO FLW-0961] Port register u_clk_ctrl/stretch_q[3]$_SDFF_PN0_, 60.7 ps late, clocked beside wire7986, 117.9 um away.

The tree's hold repair (margin 25 ps) stopped with ``RSZ-0064`` after 169
buffers, leaving 3.35 ns of hold TNS in the flow's mode, mostly scan inputs.
Global route had no overflow, before and after the hook. Of the 345 pins
the hook left, 292 met hold but within the margin, and 53 missed it: 52
write data inputs of the Gram-Schmidt SRAM (``wd_in``) and
``u_srs_store/srs_ready``, whose setup slack (50 to 75 ps) leaves no room for
a delay cell. The SRAM asks for 50 ps of hold and 50 ps of setup on
``wd_in``.

Timing in ``func`` on the global route estimate, from a session of our own
on ``5_1_grt.odb`` with ``SIGNOFF_MODE=func``, one corner at a time:

==================================  =======================  =======================
Figure                              Slow                     Fast
==================================  =======================  =======================
Setup WNS                           -31.0 ps                 +207.1 ps
Setup TNS                           -0.07 ns                 0
Hold WNS                            +2.7 ps                  -35.8 ps
==================================  =======================  =======================

The worst setup endpoint is the merge's clock gate ``_8616_/ENA``, which
``m_axis_lyr_tready`` reaches without a register, then two Gram-Schmidt gate
clones (-12 ps). The MAC, run 14's worst at sign-off, is off the list. At
the fast corner 28 endpoints miss hold: the SRAM's ``wd_in`` bits,
``srs_ready`` (-26.1 ps) and ``u_slot_timer/count_q[19]/SI`` (-15.8 ps).

Detailed route and final
------------------------

The router finished clean after five passes, in 55 minutes at twelve
threads (run 14: six passes, 95 minutes at seven)::

    18,414   2,851   1,997   75   0

.. image:: img/15-top-route.png

From the flow's final report (``final_summary_slow.txt`` and
``final_summary_fast.txt``, ``report_final.tcl`` on the extracted
parasitics, functional clocks with ``scan_en`` free) and
``final_clock_arrivals.rpt``:

==================================  =======================  =======================
Figure                              Slow                     Fast
==================================  =======================  =======================
Setup WNS, TNS                      -9.6 ps, -26 ps          +204.8 ps, 0
Hold WNS, TNS                       -12.1 ps, -21 ps         -36.8 ps, -298 ps
Port registers from the mean        -16.4 to +41.3 ps        -14.3 to +34.0 ps
Partition pins ahead of the mean    250 to 255 ps            146 to 151 ps
==================================  =======================  =======================

The routed top has 55,106 cells without taps and fillers (run 14: 48,624),
14.4% of them SLVT, 13,004 buffers and 4,741 inverters; run 14's figure
counted the same way. No port register is beyond 45 ps of the mean at either
corner; the latest is ``u_srs_store/port_valid`` at +41.3 ps.

Sign-off
--------

A whole run, started as soon as the GDS was written and recorded into
``runs/signoff.csv``::

    signoff run signoff/bfc_top.toml --record -j 6 --out build/signoff-top15

It took about 95 minutes, the DRC deck finishing last (5,460 s into the
run), with CI's dry run and our own checks beside it. The verdict::

    SIGNOFF FAIL bfc_top (not signed off): 23 passed; failed: rtl, drc, clocks, levels; open: slack, electrical

``rtl``, ``drc`` and the port skew items of ``clocks`` failed only on their
pending rows, since nothing fails under them any more: the registers match
the RTL, the deck found no violation (258 rules on 216 of the die's 1,080
windows, the deck's sample), and every port register is within 45 ps of the
mean. The rows are gone. ``levels`` failed because the partition's report
predates c2a705f: ``rtl/top/gs_unit.sv`` is among the files that the
partition's run reads, although the partition does not use it. A whole
partition run afterwards (``signoff run signoff/bfc_part.toml -j 8``) ended
SIGNOFF PASS again, its recorded figures unchanged, and ``levels`` then
passed on its own (``--only levels --out build/signoff-top15-levels``).
What remains::

    OPEN  slack        setup/func/SS: -0.009624 ns, u_gs_unit/local_rst_n$_DFF_P_/QN to u_gs_unit_u_core_gate_u_icg_clone_10/ENA; 3 of 19847 endpoints miss, by 0.02598 ns in all
                       hold/func/SS: -0.012115 ns, u_srs_store/group_full[13]$_SDFF_PP0_/QN to u_srs_store/srs_ready$_SDFF_PP0_/D; 2 of 19844 endpoints
                       hold/func/TT: -0.027601 ns, same path; 6 endpoints
                       hold/func/FF: -0.036775 ns, u_srs_store/group_full[19]$_SDFF_PP0_/QN to u_srs_store/srs_ready$_SDFF_PP0_/D; 24 endpoints
    OPEN  electrical   slew/func/SS: 30 pins over; worst u_srs_store/_4979_/ENA 0.4233 ns (at most 0.32), u_srs_store/_4708_/B 0.4047 ns
    FAIL  clocks       slew/func/TT: 82.527 ps (at most 60), u_clk_ctrl/stretch_q[3]$_SDFF_PN0_/CLK; 1 of 9033 pins over

The worst five hold paths at FF end at ``srs_ready``, ``port_valid`` (from
the ``srs_valid`` input) and three ``wd_in`` bits of the Gram-Schmidt SRAM.
The slew misses at SS are ``wgt_tx`` outputs (320 to 400 ps), a few
``srs_store`` nets and four placement buffers; TT and FF pass. The shift
mode has the same misses.

Passed: lock, placement, size, design, structure, grid, parasitics,
corners, crossings, power (166.8 mW at TT, all pins annotated), constrained,
sdc, bench (16 runs), macros, IR drop (0.71% on VDD, 0.73% on VSS, at
``u_part3``), coverage (99.6% of lines, 98.4% of branches), equiv, gatesim,
mutants (28 of 30, 17 of 20), LVS (metal traced to the pins; the kit has no
LVS deck), routing, exceptions and goals.

Our own checks (``make checks``, on the same databases)::

    FAIL flat_timing func  SS setup WNS  -9.6 ps, SS hold -12.1 ps, FF hold -36.8 ps
    FAIL flat_timing shift FF hold  WNS -17.8 ps (u_slot_timer/strobe_q to u_slot_timer/count_q[19], a scan link)
    PASS reset_x_rtl, reset_x_synth
    PASS scan_shift_part, scan_shift_top (21 chains shifted 2,503 cycles, PASS)
    FAIL floorplan_figures  partition utilization 55.3% (known); the top meets all nine of its targets
    PASS idle_power         idle standard-cell power 8.9% of load (4.46 against 50.06 mW), at most 15%
    FAIL cell_counts        top 39,961 synthesized and 40,656 routed without buffers and ties against 16,000; design 173,182 against 124,000

The shift miss in flat timing comes from the late-register step of
``grt_top.tcl``: it runs after hold repair, so the earlier clock that it
gave ``strobe_q`` was not repaired for hold on the next flop of its chain.

What this run points at:

* Hold: the delay cells go in front of the endpoint pin, where they cost
  setup on every path into it. ``srs_ready`` and the SRAM's write data need
  the delay on their short paths only, or a clock arrival that moves the
  window.
* Slew: the top repairs no slew after placement. A repair of the long
  ``wgt_tx`` nets in the global route hook, with buffers kept in the spine,
  or a post-route ECO.
* The clock buffer of a late register should stand near the register, or
  drive it through a second buffer, so that its edge stays under 60 ps.
* The late-register step should run before hold repair, which needs its
  odb edits to go through the resizer (``insert_buffer -load_pins_on_diff_nets``).
