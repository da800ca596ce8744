Run 10: top clock tree and global route, second attempt
=======================================================

The top from synthesis to global route, with the partition of run 09 and
the RTL of 27a9f5b (the root gate module). Synthesis and placement ran at
commit 9cf3cf6 with six threads, the tree and global route at 331c432 with
eight.
Synthesis, floorplan and placement read the views of the placed partition and
the tree read its routed views (``make top-report NUM_CORES=6`` and
``make top-grt NUM_CORES=8``, with the partition stages left out on the
command line, since the partition's own runs held its lock).
Three changes since run 08 came from its findings:

* The root gates' enable flops now sit with their gates in ``root_gate``, so
  synthesis no longer merges them with the leaf register ``open_q``.
* The Gram-Schmidt unit's clock gate is split into 16 clones of at most 128
  sinks each before the tree is built (1,615 sinks, since most of the unit's
  4,131 flops sit behind fine-grained gates).
* Late port registers are no longer moved up their tree, and the resets are
  left out of the port-register set.

Two trees were built. The first still moved late port registers up, and that
made one leaf 220 ps late: the flops of the reset synchronizer and the
register port's request synchronizer sat there, 910 ps into the clock, and
hold repair stopped at -71 ps. It also stopped in its report, which looked
for the enable flops under their old name. The second tree is the one kept.

Clock tree
----------

From ``4_clock_arrivals.rpt`` (ps)::

    clk registers                 slow      fast
      mean arrival               651.6     384.8
      min, max arrival    200.6, 736.9  116.7, 444.7
    u_part0/clk                  405.6  -246.0   235.7  -149.1
    u_part1/clk                  427.8  -223.8   248.7  -136.1
    root gate enable flops       about 200  -450
    u_gs_unit/u_work SRAM        640.7   -10.9   393.5    +8.7
    port registers: 255
      slow  offset from the mean -445.6 to +83.2 ps, worst u_clk_ctrl/g_root[3].u_root_gate/en_q$_DFF_P_
      fast  offset from the mean -263.2 to +59.3 ps

The partition pins now lead the mean by 224 to 246 ps against the 248.8 ps
of insertion in the routed views. The earliest port registers are the four
enable flops, which end chain 19 and so drive ``scan_out[19]``. The latest
are 83 ps late, against the 45 ps rule.

Figures
-------

==========================  =========================  =========================
Figure                      Run 08 (global route)      Run 10 (global route)
==========================  =========================  =========================
Setup WNS (slow)            -247 ps                    -97 ps
Setup TNS                   -15.3 ns                   -6.4 ns
Hold WNS (fast)             -145 ps                    -5.6 ps
Hold buffers (tree)         about 8,000                7,297
Cells                       55,838                     55,438
Overflow                    0                          0
Wire (um)                   531,222                    533,246
Stage time, tree            13.3 min                   19.4 min
Stage time, global route    21.1 min                   15.0 min
==========================  =========================  =========================

Global route has no overflow on any layer; M3 is the busiest at 37.5%.

The worst setup endpoints are the enables of the Gram-Schmidt gate clones.
The path starts at the reset synchronizer in ``clk_ctrl`` at the south edge,
runs through the reset stretcher's bypass mux to ``gs_unit``'s clear near the
north end of the spine, and reaches a clone whose clock comes 364 ps into the
tree::

    849.8  u_clk_ctrl/u_rst_sync/q$_DFF_P_/CLK     (leaf 57, 159 ps on one buffer)
    954.1  u_clk_ctrl/_245_/Y                      core_rst_n
   1121.3  u_gs_unit/place6127/Y
   1298.0  u_gs_unit_u_core_gate_u_icg_clone_15/ENA
   1184.9  required                                 slack -113.1 (estimate after the tree)

The clones did not shorten this path, since its launch flop is late and its
wire crosses the die. Two causes remain. Leaf 57 is fed by a 158 um wire
from a buffer that the builder placed at the far end of its loads, and the
reset reaches the unit gate combinationally. A local reset register in
``gs_unit`` would take the wire out of the path, at the cost of one cycle of
reset latency in the unit. That is an RTL change and waits for the next pass.

Detailed route
--------------

Two detailed routes of this database were stopped. The first, at ten
threads with the landing checks running beside it and at most 30 passes
(commit 97bf462), ended its first pass after 44 minutes with 20,196
violations, the same count as run 08's. Its second pass then stood at 10%
for over seven minutes, as run 08's had. The second, at 14 threads on an
otherwise idle machine, ended the first pass after 31 minutes with the same
20,196 violations, and was meant to stop there with
``TOP_ROUTE_PASSES=DETAILED_ROUTE_END_ITERATION=1``. That setting lets the
router run its second pass as well, which was stopped after five minutes at
10%.

The first pass's violations by layer::

    Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl        0      0      0      0    228      0    196      0     17      0     23      0
    EOL              0    907      0    236      0    102      0     15      0      1      0      2
    Metal Spacing  159    424      0   1101      0    283      0    261      0     26      0     41
    Recheck         14   3452      0   2306      0    565      0     91      0      6      0      0
    Short            0   1579     83    608      6    233     33    140      4     39      1      7
    eolKeepOut       0   5646      0    822      0    428      0    102      0      3      0      6

About 85% of them are on M2 and M3. The top's 51,794 cells without taps,
7,297 of them hold buffers, stand in the spine and the channels. The partition had 7,182
violations after its first pass in run 07, at 29,703 cells, and then
converged. We take it that the spine needs less crowding before the top can
be routed clean; where the violations sit was not looked at.

Not run in this record: a complete detailed route, GDS and sign-off of the top.
