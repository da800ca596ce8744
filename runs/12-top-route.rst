Run 12: top through one routing pass to GDS, and its first sign-off run
======================================================================

The clock tree and global route of run 10, routed with a single detailed
routing pass and taken through fill, extraction and GDS, so that sign-off
could see the whole top for the first time, however dirty. It ran at commit
0924d4d with 14 threads::

    make top-route top-final top-final-report NUM_CORES=14 TOP_PART_PLACE_STAGE= TOP_PART_STAGE= \
      TOP_ROUTE_PASSES=DETAILED_ROUTE_END_ITERATION=0

``DETAILED_ROUTE_END_ITERATION=0`` stops the router after its first pass
(with 1 it also runs the second). The GDS merges the partition of run 09.

.. image:: img/12-top-route.png

Results
-------

=================================  =======================  ========================
Figure                             After global route       Routed, extracted
=================================  =======================  ========================
Setup WNS slow (flow)              -97 ps                   -81.2 ps
Setup TNS slow (flow)              -6.4 ns                  -7.6 ns
Hold WNS fast (flow)               -5.6 ps                  -29.6 ps
Hold TNS fast (flow)               -0.05 ns                 -1.13 ns
Detailed route violations          n/a                      20,196 (first pass only)
Cells without taps and fillers     51,794                   51,794
Flop clock slow, mean (min, max)   651.6 (200.6, 736.9)     607.2 (176.1, 705.9)
=================================  =======================  ========================

ORFS counts 55,438 instances at global route, which adds the 3,635 taps and
the 9 macros. Detailed route took 35 minutes, the final stages five.

Port registers beyond 45 ps of the mean on the routed database, from
``final_clock_arrivals.rpt``::

    -430.4  u_clk_ctrl/g_root[3].u_root_gate/en_q$_DFF_P_
     +49.9  u_slot_timer/strobe_q$_SDFF_PN0_
     +50.8  u_srs_store/srs_ready$_SDFF_PP0_
     +91.5  u_srs_store/port_valid$_SDFF_PN0_
     +94.4  u_clk_ctrl/stretch_q[3]$_SDFF_PN0_

Sign-off
--------

``signoff run signoff/bfc_top.toml --record -j 10`` on this database. The
findings below were read from its log as each check ended.

===========  =====================================================================
Check        Finding
===========  =====================================================================
structure    the lock-up latch ``scan_lockup_19_0`` is not listed under
             ``[[allow]]``; nine constant ``reg_rdata`` bits and the unread
             ``reg_addr[1:0]`` are not listed either
crossings    the shift-mode entry for the resets matches nothing, since shift
             mode is not searched
electrical   slew over 320 ps on 38 pins at SS (worst 378 ps at a ``u_srs_store``
             clock gate's ``SE``), 10 at TT and FF in ``u_gs_unit/u_mac``
slack        setup -271 ps at SS from the lock-up latch to the first root
             gate enable flop's ``SI``, 262 endpoints in all; hold -36 ps at
             ``s_axis_ant_tdata[28]`` to ``u_ing_steer/in_beat_q[28]``, 42 to
             100 endpoints by corner
macros       the top was made with the placed partition's LEF, whose
             blockages differ from the routed LEF's on 12 layers
clocks       port skew: the root gate enable flops drive ``scan_out[19]``
             430 ps ahead of the mean at SS, and four more port registers
             are over 45 ps; clock slew 62 ps against 60 at 10 pins at TT
rtl          1,558 of 9,186 registers' next states differ from the RTL,
             starting with ``u_egr_merge``'s receiver ``packet_q``, and 335
             registers of the final netlist have no partner; not analysed
drc          12 rules break, 521 shapes in the tool's list: M4.S.2 190,
             V4.S.1-2-3 138, M4.AUX.3 86, M4.S.1 56, M5.S.2 26 and seven
             more with 1 to 8 each, from the unfinished route
lvs          990 shorts, from the unfinished route
routing      spacing and cut shorts on M2 to V6, from the unfinished route
===========  =====================================================================

The run ended ``SIGNOFF FAIL`` with 18 checks passed: lock, placement,
size, design, grid, parasitics, corners, equiv, bench, coverage, exceptions,
constrained, sdc, gatesim, power, IR, mutants and goals. ``levels`` fails
because the partition's own run fails. The static drop is 0.73% of VDD
(5.1 mV) against the top's 2%, and power is 166.6 mW at TT, 159.1 mW of it in
the four partitions and five SRAMs. The drc check took 52 minutes of the
run. Its figures are in ``runs/signoff.csv``.

Own checks
----------

``make checks`` on the same databases. Flat timing, with both netlists and
their SPEFs and every partition copy flat in the top, fails::

    FAIL flat_timing func  SS setup WNS   -271.4 ps  TNS    -7898.7 ps
    FAIL flat_timing func  SS hold  WNS    -24.5 ps  TNS     -418.3 ps
    FAIL flat_timing func  FF hold  WNS    -25.5 ps  TNS    -1082.5 ps
    FAIL flat_timing shift SS hold  WNS     -0.6 ps  TNS       -0.6 ps

The four-state reset simulation passes on the RTL and on both synthesized
netlists. The scan shift simulation passes on both routed netlists: all 21
chains of the top, with the four partitions' chains in their copies, shift
without a wrong bit (2,503 cycles). The implementation figures fail on the
partition's utilization (55.4%, known) and on the top's escape channels,
where the tree left a root gate, its enable flop and a few buffers. Over the
whole design 20.3% of 171,158 cells are SLVT. The idle-power check passes:
with the workload's idle and load windows simulated on both routed netlists,
idle standard-cell power is 4.3 mW against 50.0 mW under load (8.7%, at most
15%). The cell counts fail: the top has 39,910 cells without buffers and ties
after synthesis and 40,601 routed, against the plan's 16,000, and the design
has 171,158 placed cells against about 124,000.

Causes and next steps
---------------------

* Routing. The first pass leaves 20,196 violations, 85% on M2 and M3, and
  the second does not move. The spine must be less crowded: fewer hold
  buffers (7,297 now) and a wider spine or lower placement density.
* The slew misses come from the top's global route stage, which skips the
  incremental repair (see the flow notes), so nothing repairs slew after
  the tree.
* The setup miss at the root gate enable flops' ``SI`` is a shift-only path
  that sign-off also times in ``func``. With ``scan_en`` held at 0 the scan
  input is never selected, which is the argument for a false path in
  ``func`` on those four pins, with that reason.
* The placed and routed partition LEFs must agree. The placed view's LEF
  should block the same area as the routed one, or the top should be
  floorplanned again once the routed views exist.
