Run 14: top with chains by leaf, a lighter spine and the routed views
=====================================================================

The top from synthesis to global route, and its detailed route started,
with the partition of run 13. Synthesis, floorplan and placement ran with
four threads and the tree and global route with eight (commit ed8ef94 and
the RTL of 3b83704)::

    make top-grt NUM_CORES=8
    make top-route NUM_CORES=7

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
partition's sign-off running beside it. Run 10's second pass had stood at
10% for over five minutes, and both earlier attempts were stopped there, so
the earlier records judged convergence too early. The route was still
running in its third pass when this record was written, and the GDS, the
final report and sign-off of this top are not run.
