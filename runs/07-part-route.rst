Run 07: partition routed
========================

``make part-abstract NUM_CORES=8``, then ``make part-final-report``, at
commit f7b307b (partition RTL unchanged since 0c039ad), from the placed
partition of run 02 with its scan chains now stitched, eight threads on a
shared machine. Timing is taken one corner a session on the extracted
parasitics (``6_final.spef``), with the clock propagated and the flow's own
mode, in which ``scan_en`` is free.

.. image:: img/07-part-route.png

Scan chains
-----------

``flow/scripts/scan_stitch.tcl`` stitched the four chains after global
placement:

=====  ======  ==========================
Chain  Flops   Wire, port to port (um)
=====  ======  ==========================
0      1,017   1,881
1      1,016   1,650
2      1,016   1,556
3      1,016   1,540
=====  ======  ==========================

``check_floorplan.py --chains`` passes them on ``3_place.odb`` (``4 chains of
1016 to 1017 own flops``) and fails a copy in which one scan input was moved
onto another link (``net ... reaches 0 scan inputs``).

Clock tree and hold
-------------------

The first tree repaired hold with ``BUFx2`` only and stopped at the repair
limit::

    [INFO RSZ-0032] Inserted 5595 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Almost every scan input missed hold (4,315 endpoints), because neighbours on
a chain sit on different leaves. With the ``HB`` delay cells freed for the
repair after the tree and the limit raised to 40%, it closed with
3,943 buffers at +20.0 ps, the margin.

The first routed database then failed sign-off's clock-pin slew limit at the
typical corner::

    fail slew/func/TT: 104.99 ps (at most 60), u_wgt_rd/read_valid$_SDFF_PN0_/CLK; 9 of 4065 pins over

Both weight banks had been hung on ``clknet_leaf_23_clk_regs`` and both windows
on ``clknet_leaf_2_clk_regs``, whose drivers stand 26 to 54 um from the SRAMs'
clock pins. The wire to the SRAMs slowed the edge at the five and four flops
of those leaves. We now give each SRAM a ``BUFx12`` of its own from the net
above that leaf and reran from the clock tree.

Figures
-------

=================================  ======================  ======================
Figure                             First route             Second route
=================================  ======================  ======================
Hold buffers after the tree        3,943                   3,764
Overflow after global route        0                       0
Wire after global route (um)       191,986                 191,763
DRC after detailed route           0 (7,187 at first)      0 (7,182 at first)
Detailed route run time            63 min 43 s             64 min 6 s
Cells (no taps or fillers)         29,820                  29,703
Utilization                        55.4%                   55.4%
SLVT share                         21.7%                   21.9%
Setup WNS slow, functional         +30.1 ps                +28.1 ps
Setup WNS slow, with ``scan_en``   -12.9 ps                -16.2 ps
Setup TNS slow, with ``scan_en``   -0.14 ns                -0.22 ns
Setup WNS fast                     +135.9 ps               +137.5 ps
Hold WNS slow                      +38.1 ps                +37.2 ps
Hold WNS fast                      +7.0 ps                 -1.0 ps
Flop clock slow, mean (min, max)   340.7 (319.8, 376.7)    339.6 (318.4, 367.0)
Flop clock fast, mean (min, max)   186.9 (172.6, 213.5)    186.5 (172.0, 201.3)
SRAM clock slow, mean              395.1                   376.9
Sign-off clock-pin slew (TT)       105 ps at 9 flops       met
=================================  ======================  ======================

Clock figures are in ps. The second route is the one left in the results
folder, and the first is kept in ``build/flow/keep/run1``.

The setup miss with ``scan_en`` is at the clock gates' test enables
(``u_win_rd/_5290_`` and the like), which the flow times at the functional
period. Sign-off holds ``scan_en`` in ``func`` and shifts at 5 ns, so those
paths do not exist there.

Global route (the second run) had no overflow on any layer::

    Layer    Resource   Demand   Usage (%)   Overflow
    M2         335679    74945      22.33%          0
    M3         446866   113691      25.44%          0
    M4         339600    29558       8.70%          0
    M5         389981    18814       4.82%          0
    M6         299362    16245       5.43%          0

The worst setup paths at the slow corner are the clock gates' test enables
in the flow's own mode, and the worst hold path at the fast corner is an
SRAM write-data input::

    -16.2  scan_en                            u_win_rd/_5290_ (clock gate SE)
     28.1  worst functional setup path, slow
     -1.0  u_wgt_rd/bank_wdata[7]$_DFFE_PP_   u_bank1/u_macro (wd_in[7]), fast
      2.0  u_wgt_rd/bank_wdata[6]$_DFFE_PP_   u_bank1/u_macro (wd_in[6]), fast

Sign-off
--------

``signoff run signoff/bfc_part.toml`` on the second route ended
``SIGNOFF FAIL`` with 23 checks passed (drc, lvs, routing, clocks, equiv,
gatesim, power and ir among them) and these failed:

===========  =====================================================================
Check        Finding
===========  =====================================================================
slack        hold at FF, 1 of 8,698 endpoints, -0.96 ps,
             ``u_wgt_rd/bank_wdata[7]`` to ``u_bank1/u_macro/wd_in[7]``
electrical   slew at SS, 14 ``SE`` pins in ``u_out_fmt`` at up to 325.3 ps against 320
structure    the three ``[[allow]]`` entries for ``wgt_data[125]`` to ``[127]`` match nothing
rtl          4 of 4,130 registers differ (``u_mac_sum.delay_tag[29]`` to ``[32]``),
             6 RTL registers without a partner
record       ``runs/signoff.csv`` has no row for ``bfc_part``
===========  =====================================================================

The hold miss follows the global route's repair, which left +20 ps at that
pin on estimated parasitics, and the slew miss is on the ``scan_en`` tree,
which is repaired to Liberty's limit with no margin. Both stay in the
pending list until an ECO on the routed database mends them.

The rtl finding comes from four lanes. Every lane's sample then lies inside
the window, so ``tag_first`` is always 1 once loaded and ``vector_last`` is
never read, and synthesis folds both away. The four ``delay_tag`` bits behind
``tag_first`` then had no partner to compare with. They are listed under
``[[retimed]]`` with that reason, and the unread-input entries, which the
routed netlist no longer needs, are gone. ``--only rtl,structure`` then
passed both (rtl 7 of 7 items, 201 of 12,937 compare points on 20,000 random
cycles).

The whole run again, with ``--record`` at commit 24c66d5 and the two misses
on the pending list, ended ``SIGNOFF OPEN bfc_part (not signed off): 25
passed; open: slack, electrical``. It wrote the partition's rows of
``runs/signoff.csv``. Some of its figures:

=========================  ===============================================
Item                       Figure
=========================  ===============================================
setup slack (worst mode)   +0.028 ns
hold slack (FF)            -0.000964 ns, open
IR drop                    VDD 0.23%, VSS 0.20% (at most 1%)
power, workload at TT      34.69 mW, 100% of pins annotated
drc, lvs                   passed (258 rules)
gatesim                    synthesized and final netlists pass from three
                           random starts and from all ones
=========================  ===============================================

The project's scan shift simulation (``scripts/checks/scan_shift.py``)
pushed a pattern through all four chains of ``6_final.v`` and read it back
with no wrong bit. Not checked here: flat timing of the four copies in the
top.
