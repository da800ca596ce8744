Run 14: top with chains by leaf, a lighter spine and the routed views
=====================================================================

The top from synthesis to GDS with the partition of run 13. Synthesis, floorplan and placement ran with
four threads and the tree and global route with eight (commit ed8ef94 and
the RTL of 3b83704)::

    make top-grt NUM_CORES=8
    make top-route NUM_CORES=7
    make top-final top-final-report NUM_CORES=14

It carries every change that runs 10 and 12 pointed at:

* Scan chains are walked again by clock leaf once the tree is built. At run
  10's tree, three links in four joined flops on different leaves, and those
  links took 5,518 of the 5,786 hold buffers.
* Chain 19 ends on a leaf flop behind a second lock-up latch, so the root
  gate enable flops no longer drive ``scan_out[19]``.
* ``gs_unit`` registers the reset locally, which takes run 10's worst path
  (the reset synchronizer across the die to the early gate clones) away.
* ``egr_merge`` keeps its packet buffers in a packed array, so that their
  flops carry the RTL's register names (run 12's ``rtl`` check).
* The placement density is 0.55 in place of 0.62, because run 12's first
  routing pass left 18,626 of its 20,196 violations in the Gram-Schmidt end of
  the spine, which was packed to 54 to 71% of its rows.
* Every stage reads the routed partition views, so that the top is placed
  against the LEF that it is routed against.

A first attempt, on run 09's views, stopped in global route::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (222, 343) usage=3417 limit=3400

The edge lies in the spine at (126.5, 195.5) um. It stopped there again on a
second try from the same database, so the cause was not chance. Of the 361
nets with a wiring rule, 41 crossed that edge, all root nets of the merge's
gated subtrees, each with a double-spacing rule of its own. With the rules
of the gated subtrees cleared (the main tree keeps its own), the same
database routed with no overflow, and ``cts_top.tcl`` now clears them.

Results
-------

==================================  =======================  =======================
Figure                              Run 10                   Run 14
==================================  =======================  =======================
Cells placed, without taps          n/a                      42,179
Setup WNS slow, placed              +17.5 ps                 +22.6 ps
Scan links between leaves           6,520                    1,308
Instances named ``hold*``           5,786 (run 12)           1,757
Cells at global route, no taps      51,794                   48,624
Spine rows filled, Gram-Schmidt     54 to 71% (run 12)       50 to 67%
Partition pins ahead of the mean    224 to 246 ps            230 to 237 ps
Port registers from the mean        -446 to +83 ps           -12 to +82 ps
Overflow                            0                        0
Setup WNS slow, func                -97 ps (flow)            -51.2 ps
Setup TNS slow, func                -6.4 ns (flow)           -2.37 ns
Hold WNS slow and fast, func        -5.6 ps (flow, fast)     -16.1 ps, -18.0 ps
First detailed routing pass         20,196 in 31 min (14     18,667 in 25 min (7
                                    threads)                 threads)
==================================  =======================  =======================

Timing here is the global route estimate in ``func``, from a session of our
own on ``5_1_grt.odb`` with ``SIGNOFF_MODE=func``, one corner at a time.
The flow's own report times ``scan_en`` as free and puts its paths to the
clock gates' test enables first (-63.7 ps). The spine's fill is the cell
area in 20 um bands against the row area there, without taps.

The worst setup paths at global route::

    u_egr_merge/_8616_/ENA (ICGx1_ASAP7_75t_R)            -51.24  from m_axis_lyr_tready
    u_gs_unit/u_mac/shift_re[14]$_DFF_P_/D                -45.94
    u_gs_unit/u_mac/shift_re[11]$_DFF_P_/D                -43.05
    u_gs_unit/u_mac/ri_part[37]$_DFF_P_/D                 -30.89

The first is a port that reaches a merge clock gate's enable without a
register in between, and the gate is clocked early. The others are the
unit's MAC datapath.

The scan shift simulation of our own checks ran on a netlist written from
``5_1_grt.odb`` (physical-only cells left out, as the final stage does)
with run 13's partition netlist. All 21 chains shifted their patterns with no
bit wrong, chain 19 with its two lock-up latches included::

    scan_shift: chain 19, 2246 flops, 2246 inverting stages, 0 of 257 bits wrong
    scan_shift: PASS, 21 chains shifted 2503 cycles

Detailed route
--------------

The first pass's violations by layer, against run 10's::

    Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl        0      0      0      0    219      0    110      0     10      0      8      0
    EOL              0    945      0    220      0     68      0      7      0      1      0      1
    Metal Spacing  145    399      0    822      0     60      0     48      0      3      0      1
    Recheck         12   3309      0   2274      0    567      0     74      0      5      0      0
    Short            0   1599     72    584     12    111     18    102      1      7      1      7
    eolKeepOut       0   5751      0    724      0    319      0     39      0      7      0      3

Far fewer cells and a lighter spine took the count down by only 8%, and its
pattern on M2 and M3 is the same as before. Crowding alone therefore does
not explain it.

The second pass then took the count to 2,579 in 35 minutes, with CI and the
partition's sign-off running beside it, and the router finished clean
after six passes::

    18,667   2,579   1,890   90   5   0

It took 1 hour 35 minutes at seven threads. Run 10's second pass had stood at
10% for over five minutes, and both earlier attempts were stopped there, so
the earlier records judged convergence too early. ``make top-final
top-final-report NUM_CORES=14`` then filled, extracted and streamed the top
with the partition's GDS merged in.

.. image:: img/14-top-route.png

==================================  =======================  =======================
Figure (flow's final report)        Slow                     Fast
==================================  =======================  =======================
Setup WNS, ``scan_en`` free         -50.2 ps                 +227.7 ps
Setup WNS without ``scan_en``       -27.4 ps                 +227.7 ps
Setup TNS without ``scan_en``       -1.12 ns                 0
Hold WNS                            -33.4 ps                 -30.1 ps
Port registers from the mean        -24.8 to +72.1 ps        -1.2 to +54.3 ps
Partition pins ahead of the mean    240 to 247 ps            146 to 152 ps
==================================  =======================  =======================

The routed top has 48,624 cells without taps and fillers, 17.2% of them
SLVT. Routing cost hold about 12 ps at the fast corner against the global
route estimate.

Sign-off
--------

Two sign-off runs of our choosing, each into a folder of its own, since a
whole run of the top takes over an hour with its DRC deck (52 minutes in
run 12). The first left out the bench, coverage and mutants, which CI runs
on the same RTL, as well as ``rtl`` and ``drc``. The second ran ``rtl`` alone::

    signoff run signoff/bfc_top.toml --only lock,design,size,equiv,gatesim,structure,crossings,placement,macros,grid,routing,lvs,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels -j 6 --out build/signoff-top14
    signoff run signoff/bfc_top.toml --only rtl -j 2 --out build/signoff-top14-rtl

The structure, crossings, macros, routing, LVS and levels checks now pass.
They failed only on their pending rows, which are gone. The misses that
remain::

    OPEN  slack        setup/func/SS: -0.027422 ns, u_gs_unit/u_mac/a_re[2]$_DFF_P_/QN to u_gs_unit/u_mac/ri_part[37]$_DFF_P_/D; 104 of 19851 endpoints miss, by 1.118 ns in all
                       hold/func/SS: -0.033409 ns, u_srs_store/group_full[0]$_SDFF_PP0_/QN to u_srs_store/srs_ready$_SDFF_PP0_/D; 24 endpoints
                       hold/func/FF: -0.030147 ns, u_srs_store/group_full[9]$_SDFF_PP0_/QN to u_srs_store/srs_ready$_SDFF_PP0_/D; 84 endpoints
    OPEN  clocks       port_skew/func/SS/clk: 0.072068 ns, u_clk_ctrl/stretch_q[3]$_SDFF_PN0_/CLK; 2 of 213 port registers over
                       slew/func/TT: 74.34 ps (at most 60), u_egr_merge/g_receiver[0].packet_q[307]$_DFFE_PP_/CLK; 95 of 9035 pins over
    OPEN  electrical   slew/func/SS: 38 pins over; worst u_egr_merge/g_receiver[0].rx_word_q[40]$_DFF_P_/SI 0.5621 ns
    OPEN  rtl          registers: 1060 of 9189 registers' next states differ from the RTL: u_gs_unit.read_target_q[1], ...

What they point at:

* Setup is now 27 ps short, all in the Gram-Schmidt MAC, and the setup
  check into the enable flops' scan input is gone from ``func``.
* Hold misses on short paths inside ``srs_store``. The flow repaired hold to
  a 10 ps margin on estimated parasitics, and routing took about 40 ps.
* The clock slew misses sit on the merge's gated trees, whose double-spacing
  rule the flow now clears so that global route runs. Those trees need a
  buffer more, or the rule back on their longest nets.
* The worst data slew is on scan inputs. The reorder joins one leaf's last
  flop to the next leaf's first, and a few of those links are long
  unbuffered wires that no later stage repairs, since the top's global
  route skips repair.
* ``rtl`` no longer starts at the merge's packet buffers. Its first
  registers are ``u_gs_unit.read_target_q``, whose bits do not pair up
  between RTL and netlist. That was not analysed.

Power is 166.6 mW at TT and the static drop passes. Our own checks on the
routed top (run one by one, not through ``make checks``, into a folder of
their own)::

    FAIL flat_timing        func SS setup -27.4 ps, func SS hold -33.4 ps, func FF hold -30.1 ps, shift FF hold -7.7 ps
    PASS scan_shift_top     21 chains, 25,293 scan flops, 0 bits wrong
    FAIL floorplan_figures  partition utilization 55.3%; top macro_pins: root gates, enable flops and a few cells in the escape channels
    FAIL cell_counts        top 40,431 routed without buffers and ties against 16,000; design 166,700 against 124,000

Not run on this top: DRC, the bench, coverage and mutants in sign-off (CI
ran the last three at c073e51), the idle power check and the reset X check,
and the whole run that alone could sign it off.
