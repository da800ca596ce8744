Integration notes
=================

``bfc_top`` combines one carrier, so the gateway places one copy per carrier.
Each copy is a hard macro of 257.688 x 398.79 um (runs 31 and 32) with a single
supply, its ports on three edges and its own clock tree. The ports and
registers are specified in :doc:`interface`, and the design behind them in
:doc:`spec`. A figure below that names a run or the testbench is measured,
and the others are planned.

Placement and supply
--------------------

=========  =======================================================================
Edge       Ports
=========  =======================================================================
west       antenna ingress (``s_axis_ant_*``), at the mouth of a 12 um channel
east       layer egress (``m_axis_lyr_*``), at the mouth of a 12 um channel
south      SRS port, ``slot_strobe``, register port, clocks, resets, scan ports
north      none
=========  =======================================================================

The block routes on M1 to M7. Its supply pins are the M7 straps that run over
the whole block, and the chip's grid must land on them from M8. The block's
static IR drop is held to 3% of the supply at its M7 pins, so the chip's own
grid adds to that.

Clocks
------

``clk`` runs at 1.1 GHz and ``cfg_clk`` at 100 MHz. They are asynchronous to
each other and need no fixed phase. All ports except the register port are
timed in ``clk``, and the register port is timed in ``cfg_clk`` only. The
block is constrained with the budgets outside its ports given in the timing
plan of :doc:`spec`, with a ``BUFx2_ASAP7_75t_R`` driving each input and 10 fF on
each output. The Liberty model gives the resulting arcs from the clock pins.

In shift mode both clocks run at 200 MHz. The block gates its own partitions
and units, so the chip never needs to stop ``clk`` to save power. With the
carrier idle, keep ``clk`` and the slot strobe running and the block drops to
its idle power by itself.

Resets and sequencing
---------------------

``rst_n`` (in ``clk``) and ``cfg_rst_n`` (in ``cfg_clk``) are active low and
synchronized inside, and either may be asserted alone at any time. Each must
stay low for at least two cycles of its running clock, because it is sampled
by a two-flop synchronizer and a shorter pulse can be missed. The block then
holds its own reset for at least 8 more ``clk`` cycles. A port that accepts
transfers stays closed until the reset behind it has ended, so the chip does
not need to count cycles after release.

At power-up:

1. Start ``clk`` and ``cfg_clk``, with ``test_mode`` and ``scan_en`` at 0.
2. Hold ``rst_n`` and ``cfg_rst_n`` low for at least two cycles of each clock,
   then release them in any order.
3. Start the register sequence below. ``s_axis_ant_tready`` rises once the
   internal reset has ended, and the antenna stream may start at any time.
   Until the first weight swap the output samples are zero, although packets
   leave for all subcarriers received.

A ``rst_n`` alone clears the weights and the register file, so software must
repeat the whole register sequence after it. A ``cfg_rst_n`` alone leaves the
data path and the registers untouched. The requester must lower ``reg_req``
while ``cfg_rst_n`` is low.

Register sequence
-----------------

1. Read ``ID`` (0x4246_4301) to check the register port.
2. Write ``CTRL.OUT_SHIFT`` while the carrier is idle, because a window being
   combined may use either the old or the new value.
3. Write 1 to ``SRS_CTRL.START``. ``srs_ready`` then rises, and the next beat
   accepted is beat 0 of a set. Later sets follow without another write.
   Writing ``START`` again restarts the set at beat 0, which is how software
   puts the SRS source and the block back in step.
4. Send the set of 2,240 beats. ``GS_STATUS`` counts the groups written and
   sets ``SET_READY`` after the last one, at most 77,000 ``clk`` cycles (70 us,
   two symbols) after the last beat if the previous set has already swapped.
5. The next ``slot_strobe`` sets ``SWAP_ARMED``. The new weights take effect
   from the first symbol that starts a new slot after that strobe, which is
   symbol 0, or the first symbol received when symbol 0 is muted. That is
   normally the slot that the strobe begins, and the four partitions swap
   from the same symbol. ``WEIGHTS_VALID`` then rises, ``SWAP_COUNT`` counts up, and
   ``GS_STATUS`` [19:16] shows the new bank of each partition.
6. ``REFRESH_MAX`` holds the worst cycles of any group since it was last
   written, against the specification's 2,200.

For example, if the last SRS beat of a set arrives in symbol 3 of a slot, the
set is ready within two symbols, the strobe of the next slot arms the swap, and
its symbol 0 is the first on the new weights. If that strobe comes late,
after the slot's first symbol has started, the slot keeps the old weights and
the swap takes place at the first symbol of the slot after.

Stream interfaces
-----------------

The antenna source must keep the beat order of :doc:`interface` and must be
able to buffer the stalls at each symbol boundary. With 4 lanes per partition
(fixed after the first synthesis, run 01), ``s_axis_ant_tready`` goes low
twice per symbol boundary at line rate. Partition 0's stall comes first and
is the longer, up to 631 cycles by the plan and 595 in the testbench's
workload run (``ready_low_max``). After about 768 cycles of ``tready`` high,
partition 1 stalls for about 384 cycles more. A source at line rate builds up
about 420 beats (about 30 kbit of ``tdata`` and ``tuser``), 398 in that run
(``source_backlog_max``). We recommend a 512-beat buffer. The block accepts
a beat every cycle when it is not stalled, so the backlog drains about 2,400
cycles after the first stall ends.

The egress sink takes 13,104 beats a symbol, a third of the cycles on average,
and up to one beat in two while all four partitions combine. It may hold
``m_axis_lyr_tready`` low at any time. A long hold stalls the partitions and
then the ingress, and loses no data.

``slot_strobe`` is a one-cycle pulse in ``clk`` every 0.5 ms, timed like the
other ``clk`` inputs.

Scan
----

=================  =====  ================================================================
Port               Width  Use
=================  =====  ================================================================
``scan_en``        1      shift enable, 0 in function
``test_mode``      1      1 in every test mode, bypasses the reset synchronizers
``scan_in``        21     chains 0 to 15 the partitions (partition p on 4p to 4p+3), 16 to
                          19 the top's ``clk`` flops, 20 its ``cfg_clk`` flops
``scan_out``       21     numbered alike
=================  =====  ================================================================

In shift, ``scan_en`` and ``test_mode`` are 1, both clocks run at 200 MHz and
all clock gates in the block are open. Chains 0 to 19 shift on ``clk`` and
chain 20 on ``cfg_clk``. The scan flops have an inverted output only, so a
chain may invert its pattern. With ``test_mode`` at 1 the reset pins act
without synchronizers, so the tester controls them like other inputs. Hold
them high while shifting. The block leaves the tester 1 ns of the 5 ns shift
period outside each scan port. Chain lengths are in the run records.

Hand-off views
--------------

Both revisions are handed over, the base revision and the ECO revision that
reads ``s_axis_ant_tuser[20]``. They have the same ports and outline. The
ECO revision is made from the base's routed top by ``make eco-layout``
(the flow notes' section "ECO revision"): it adds about 60 cells in the
spine, among them a port register beside the ingress slice and an input
buffer on each of ``s_axis_ant_tlast`` and ``s_axis_ant_tuser[20]``, which
the base leaves unconnected, and it leaves the partitions and pins as they
are. Its views land in ``build/flow/results/asap7/bfc_top/eco``, and
``signoff/bfc_top_eco.toml`` signs it off.

Choose the base revision unless the chip's cell-DTX profile is used. The
ECO revision differs at the ports only in that it reads
``s_axis_ant_tuser[20]`` and ``s_axis_ant_tlast`` (the base leaves both
unread): after a symbol whose last beat carried the muted bit, partition 2
closes its gate as soon as it drains instead of after the hang. The data at
the ports is the base's, and only the timing of ``s_axis_ant_tready`` and the
interleaving of egress packets can differ (:doc:`interface`, section "ECO
revision"). Under this interface the saving is that of partition 2 alone
(:doc:`spec`, section "ECO revision"); the cell-DTX power record of both
revisions is in the run records. The partition is the same database in
both revisions, so its views serve both.

``make handoff`` builds the views of the partition and of both revisions
from the databases in the build folder, in ``build/handoff/bfc_part``,
``build/handoff/base`` and ``build/handoff/eco``, with one ``SHA256SUMS``
list over all of them. Each folder holds the files below (``bfc_part.*`` in
the first, ``bfc_top.*`` in the other two, since both revisions are the cell
``bfc_top``). Every view is rebuilt by ``make handoff`` from a clean
checkout through the flow; the run records name the run whose databases a
hand-off was built from.

=============================================  ===================================================
File                                           Content
=============================================  ===================================================
``CELL.gds``                                   layout; the top's with the four partitions merged in
``CELL.lef``                                   abstract: the top's of 257.688 x 398.79 um with
                                               signal pins on M4 and M5, supply pins on M7 and
                                               blockages on M1 to M7
``CELL_slow.lib``, ``_typ``, ``_fast``         timing model of the ports at SS, TT and FF
``CELL.v``                                     routed netlist
``CELL.spef``                                  extracted parasitics
``CELL_func.sdc``, ``CELL_shift.sdc``          the block's constraints in each mode
=============================================  ===================================================

Figures for the chip
--------------------

From run 44's sign-off (``make signoff`` from a clean clone of commit
2b55444, the RTL of the freeze at c671310), for the base revision. The ECO
revision's sign-off, on the same base, read setup +16.1 ps, hold
+6.8 ps and 168.02 mW (run 44).

=====================================  ======================  ======================
Figure                                 Top (``bfc_top``)       Partition (``bfc_part``)
=====================================  ======================  ======================
``clk`` mean arrival at the port       645.8, 472.4, 376.7 ps  338.6, 240.0, 186.0 ps
registers from the clock pin, SS, TT,
FF
``cfg_clk`` mean arrival, SS, TT, FF   231.5, 160.7, 122.0 ps  (no ``cfg_clk``)
Port registers from that mean, worst   36.9 ps (limit 45.45)   10.6 ps
Static IR drop at TT, VDD and VSS      0.62%, 0.62% at its M7  0.23%, 0.20% at its
                                       pins                    M6 pins
Power at TT over the workload          168.00 mW, the four     35.18 mW
                                       partitions and the
                                       SRAMs included
Idle standard-cell power               9.0% of the load        (not measured alone)
                                       figure
=====================================  ======================  ======================

The top's IR figure is its own grid's, with each partition counted at its
pins; a partition's own drop (0.23%) comes on top of it inside the
partition, 0.9% in all against the 3% that the chip may plan for. Every
view is rebuilt from a clean checkout by ``make signoff``, whose last step
is ``make handoff``; run alone, ``make handoff`` remakes only what changed.

The partition is the same database in both revisions, and its sign-off
(run 44, SIGNOFF PASS) stands for both. The partition views of run 44's
hand-off had these SHA-256 checksums (``runs/44-handoff.sha256``, written by
``make handoff``, lists all 27 files); a rebuild gives others where the
route differs (runs 31, 35, 37, 40 and 44)::

    d2d684d586cad12700cf5b8096cd35cf09e7b64f956dc578411025cbf7916ecb  bfc_part/bfc_part.gds
    fa8da2d847900fe2f193f56482447b6693c318a49e92c212e2ce94f63f174bef  bfc_part/bfc_part.lef
    d9fbd1928dcd894c335ce4c2cc7f9763c4c99f4fea84ebc5be9224e7c42cb962  bfc_part/bfc_part_slow.lib
    382520c820e2a0aebc112a44f1fa6f48cb2adb374d29752465cf7b7c239a0384  bfc_part/bfc_part_typ.lib
    dcc0c7a6017f5287e4667154cef1830a725765b4936c3062055c64fa97e63b76  bfc_part/bfc_part_fast.lib
    8da23944da0e219115ca1fadcff875af157ee4899464db1fe231fdfc775688a4  bfc_part/bfc_part.v
    d4af76674d30f5ee4f03e6ecfa3457966c6018320ca2cf7d6f7ad477440f0019  bfc_part/bfc_part.spef
    03b85d29c5a4df4618957fe0664f88dce37edcc7fb41554d3caacb971a23d712  bfc_part/bfc_part_func.sdc
    6b89773b10e9f8699bf1bc597b37c95c89d59c056e6efd619aadece020e2834c  bfc_part/bfc_part_shift.sdc

Each Liberty view is written with its corner alone loaded and without the
driving cells of the block's own constraints, so the chip's drivers and wires
come on top of its arcs. The arcs count from the block's clock pins, and the
built tree inside adds about 340 ps (partition) and 640 ps (top) at SS, so
the hold times at the inputs are large and positive (494 ps at SS for the
top's ``s_axis_ant_tvalid``, run 44). Timing
through a macro rests on the SRAMs' typical-only views with a 10% derate, so
those arcs are estimates. The kit's extraction rules have one corner, and
sign-off read the same parasitics at SS, TT and FF (run 19). In the two SDC
files the port delays refer to the register clock pin nearest the mean
arrival of the tree, so they hold for the routed netlist only.
