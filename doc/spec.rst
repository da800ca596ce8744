Tamale-BFC specification
========================

Tamale-BFC is the uplink beamspace combiner for one 100 MHz carrier at 30 kHz
subcarrier spacing (273 PRBs, 3,276 subcarriers). It takes decompressed IQ of
16 beamspace ports, forms 8 uplink layers as weighted sums over the ports, and
computes the zero-forcing weights itself from SRS channel estimates. It runs
at 1.1 GHz (0.909 ns) in ASAP7 and is built as a top level, ``bfc_top``, and
one hardened partition, ``bfc_part``, which is placed four times.

The binding contracts are :doc:`interface` for the ports and registers of the
top, :doc:`partition` for the partition's ports and link protocols and
:doc:`top_units` for the connections of the top's units. The number formats of
the weight computation are in :doc:`gs_unit`.

Data flow
---------

The antenna stream enters on the west edge, PRB by PRB, and within a PRB port
by port. The steering in the top (``ing_steer``) deals groups of 8 PRBs to the
four partitions in turn. Group g holds PRBs 8g to 8g+7 and goes to partition
g mod 4, so the partition is simply PRB bits [4:3]. The last group, 34, is PRB
272 alone.

A partition writes the beats of its group into two ping-pong windows of 4 PRBs
each. When a window is full, the partition combines it one subcarrier at a
time. A subcarrier needs 128 complex products (16 ports times 8 layers), and
``LANES`` of them are issued each cycle. The layer sums are rounded to 16-bit
I/Q and leave as one packet of 4 beats per subcarrier. The merge in the top
(``egr_merge``) interleaves whole packets of the four partitions onto the east
edge.

The weights come from the south edge. SRS estimates arrive as sets of 35
groups and are kept in the SRS store. For each group the Gram-Schmidt unit
computes the zero-forcing weights and writes them into the idle weight bank of
that group's partition. Once a whole set is written, the banks swap at the next
slot boundary.

Top units
~~~~~~~~~

==============  ==========================================================================
Unit            Function
==============  ==========================================================================
``ing_steer``   input register slice, 8-entry FIFO, one-cycle steering of the head beat
                against four window credits, link drivers to the partitions
``egr_merge``   link receivers for the four partitions, round-robin packet merge, output
                register slice
``srs_store``   SRS port and the four SRS macros, with writes arbitrated against the
                Gram-Schmidt reads
``gs_unit``     modified Gram-Schmidt QR and back substitution on one complex MAC and one
                reciprocal square root, its working memory, the per-group cycle counter
``wgt_tx``      packs weight rows and writes them into the idle bank of the right partition
``swap_ctrl``   tracks a complete weight set, arms the swap at the slot strobe and collects
                the partitions' bank state
``clk_ctrl``    the four partition root gates, their enables and idle counters, the wake
                handshake
``reg_if``      register port in ``cfg_clk``, synchronizers, register file
``slot_timer``  cycles between slot strobes, running also while the carrier is idle
==============  ==========================================================================

Partition units
~~~~~~~~~~~~~~~

===============  =========================================================================
Unit             Function
===============  =========================================================================
``win_wr``       takes link beats, writes window rows, closes a window after 4 PRBs or at
                 the end of a group, returns a credit when a window is freed
``win_rd``       reads the 16 samples of each subcarrier into a double-buffered sample
                 vector
``wgt_rd``       reads the group's weights from the active bank and hands ``LANES`` of
                 them to the lanes each cycle
``mac_lane``     one complex 12 x 10 product per cycle, ``LANES`` instances
``mac_sum``      adds the lane products into at most two layer sums per cycle, with 27-bit
                 accumulators
``out_fmt``      rounds, shifts and saturates each layer to 16-bit I/Q
``out_fifo``     holds at least two packets, so the merge can serve the other partitions
                 without stalling this one
``part_ctl``     registered reset, ``busy``, bank state and swap handling
===============  =========================================================================

Products are issued in the order subcarrier, layer, port, and never across a
window. With 4 lanes a cycle never spans two layers. With 5 lanes a cycle can
finish one layer and start the next, possibly of the next subcarrier, so
``mac_sum`` keeps two running sums and the sample vector holds two
subcarriers. The last cycle of a window may run with idle lanes, because the
next window can belong to a group that arrives thousands of cycles later, or
to a muted symbol.

Rates
-----

A carrier at 30 kHz has 14 symbols in each 0.5 ms slot, which is 28,000
symbols a second, or 39,285.7 cycles of 1.1 GHz on average. The symbols are not
equal, though. A normal-CP symbol is 70,144 Tc (Tc = 1/(480 kHz x 4096)), which
is 35.68 us or 39,244.8 cycles, and the first symbol of each slot is 1,024 Tc
longer. The sustained throughput must therefore be met for the normal-CP
symbol, and we take 39,245 cycles as the budget for one symbol.

One symbol brings 3,276 subcarriers x 16 ports / 2 samples per beat = 26,208
ingress beats. That is 26,208 beats in 39,245 cycles, or 0.668 beats a cycle,
so at line rate the source offers two beats in three cycles. A PRB is 96 beats
(16 ports of 6 subcarrier pairs) and a group of 8 PRBs is 768 beats.

The partitions get unequal shares, because 35 groups do not divide by four.

=========  ==================  ====  ===================
Partition  Groups              PRBs  Beats per symbol
=========  ==================  ====  ===================
0          0, 4, ... 32        72    6,912
1          1, 5, ... 33        72    6,912
2          2, 6, ... 30, 34    65    6,240
3          3, 7, ... 31        64    6,144
=========  ==================  ====  ===================

A window of 4 PRBs is 48 subcarriers x 128 products = 6,144 products, so it
takes ceil(6,144 / ``LANES``) cycles to combine. Partitions 0 and 1 combine 18
windows a symbol, and their occupancy decides the margin. At ``LANES`` = 4 a
subcarrier takes exactly 32 cycles and a window 1,536, so the busiest partition
needs 18 x 1,536 = 27,648 cycles, 70% of the symbol. Put another way, one
ingress beat carries 16 products, which is 4 cycles of work for one partition,
so the four partitions together can absorb one beat a cycle against the 0.668
that arrive. By this count a symbol is accepted in roughly 27,700 cycles when
the source is never idle, well inside the 39,245-cycle budget.

The in-order steering has one weak spot, at the symbol boundary. Partition 0
receives group 32, then the next symbol's group 0 only 864 beats later (groups
33 and 34). Partition 1 likewise gets only 864 beats between group 33 and the
next symbol's group 1 (groups 34 and 0). Elsewhere the gap is three groups,
or 2,304 beats. A partition holds one group in its two windows, so the stream
must wait twice, first for partition 0 and then, for a shorter time, for
partition 1.
Take ``LANES`` = 4 at line rate and count from the first beat of group 32.
Window A is full at cycle 576 and combined by 2,112, and window B is combined
by 3,648. Group 0 starts arriving at 1,152 + 864 x 1.5 = 2,448 and fills the
freed window A by 3,024, but window B is busy for another 624 cycles. With the
credit return and pipeline latency, our cycle model of the steering and windows
gives 631 cycles of ``s_axis_ant_tready`` low. Meanwhile the source keeps producing two beats in
three cycles, so it must hold 631 x 2/3, about 420 beats. Partition 1's stall
follows about 768 cycles later and lasts about 384 cycles. The backlog drains
about 2,400 cycles after the first stall ends, because the block takes a
beat every cycle when it is not stalled.

=========  ======================  ==================  =========  ======================  ===================
``LANES``  Cycles per subcarrier   Cycles per window   Occupancy  Longest tready-low run  Source buffering
=========  ======================  ==================  =========  ======================  ===================
3          42.7                    2,048               94%        1,655 cycles            about 1,100 beats
4          32                      1,536               70%        631 cycles              about 420 beats
5          25.6                    1,229               56%        17 cycles               about 11 beats
=========  ======================  ==================  =========  ======================  ===================

Occupancy is that of the busiest partition in a normal-CP symbol. Three lanes
leave 6% margin and need over a thousand beats of buffering upstream, so
``LANES`` is 4 or 5. It is a parameter default inside ``bfc_part`` and is
never overridden from the top. After the first synthesis it is set to
whichever of 4 and 5 brings the partition nearer the planned 27,000 cells.

Egress carries 3,276 subcarriers x 8 layers / 2 layers per beat = 13,104
beats per symbol, or 0.334 beats a cycle (23.5 Gbit/s of ``tdata``). While all
four partitions combine, each sends one packet per subcarrier, so the merge
sees at most 4 x 4 / 32 = 0.5 beats a cycle at ``LANES`` = 4 and 0.625 at 5.
The port can send one beat every cycle.

Memories
--------

All macros are single port. A window is written only while the other one is
read, and a weight bank is written only while it is idle, so neither sees a
read and a write in the same cycle. The SRS store can, and arbitrates as
stated in :doc:`interface`.

=================  ===================  =========  ===================================  ================
Memory             Macro                Level      Layout                               Rows used
=================  ===================  =========  ===================================  ================
window A, B        ``fakeram_256x128``  partition  768 samples (48 subcarriers x 16     192 of 256
                                                   ports) of 24 bits, 4 per row
weight bank 0, 1   ``fakeram_256x128``  partition  up to 9 groups of 128 weights of 20  198 of 256
                                                   bits, 6 per row, 22 rows a group
SRS store 0 to 3   ``fakeram_256x128``  top        35 groups of 128 estimates of 24     234, 234, 234,
                                                   bits, 5 per row, 26 rows a group     208
working vectors    ``fakeram7_64x256``  top        32-bit complex entries, 8 per row    53 of 64
=================  ===================  =========  ===================================  ================

The row counts follow from the layouts. A window row uses 96 of its 128 bits,
and 768 samples make 192 rows. A weight bank row holds 6 weights in 120 bits
and the group exponent in the spare bits, so a group of 128 weights needs 22
rows (21 full and one with two weights). Partition 0, 1 or 2 holds 9 groups
(198 rows) and partition 3 holds 8. An SRS row holds 5 estimates, so a group
needs 26 rows. Macro m holds groups 9m to 9m+8, which gives 234 rows in
macros 0 to 2 and 208 rows (groups 27 to 34) in macro 3. The working memory
holds H twice (one copy being loaded while the other is computed on), W, and
the 36 entries of the upper triangle of R, that is 16 + 16 + 16 + 5 = 53 rows.

The fakeram views ship one typical Liberty with 218 ps clock to output. We
derate it by 10% to 240 ps, so the first stage after a macro is a register or
a short mux. Figures that rest on these views are estimates.

Weight update and bank swap
---------------------------

For each group the Gram-Schmidt unit loads H (16 ports x 8 layers) from the
SRS store, computes Q and R by modified Gram-Schmidt, then W = R^-1 Q^H by back
substitution, and ``wgt_tx`` writes W into the idle bank. The load of the next
group overlaps the current one, so the MAC count sets the time.

=========================================================  ==========
Step                                                       MAC cycles
=========================================================  ==========
8 norms and 8 scalings, 16 each                            256
28 projections and 28 updates, 16 each                     896
back substitution, 16 columns x (8 + 28)                   576
dependency drains and 8 reciprocal square roots (budget)   250
total                                                      1,978
=========================================================  ==========

The specification's limit is 2,200 cycles a group, which puts all 35 groups
within 35 x 2,200 = 77,000 cycles, or 1.96 normal-CP symbols, of the last
estimate. The budget above comes to 1,978 cycles (1.76 symbols), a margin of
10%. Because the loop is latency bound, the MAC's accumulate latency matters
more than its clock margin. We keep the multiply and the accumulate add in two
stages and chain the short operations of the accumulate path (operand select,
add, accumulator select) within one cycle where static timing allows, as in the
composition of short operations by static timing described in *COMPOSE: Static
Timing-driven Composable Reconfigurable Architecture for Accelerating
Recurrence-Bound Loops*, Fig. 1 and Fig. 3. The unit counts the cycles of each
group from the start of its load to its last weight write.

The swap goes in four steps:

1. When the last row of group 34 is written, the set is ready in
   ``swap_ctrl``.
2. The next ``slot_strobe`` arms the swap. The steering then marks the first
   beat of the first symbol after the strobe that starts a new slot, and the
   first beat of that symbol that it sends to each partition (``lnk_mark``).
   A symbol starts a new slot when its number is not greater than that of
   the symbol before it, or when it is the first since reset. That is symbol
   0, or the first symbol sent when cell DTX mutes the start of the slot;
   marking only symbol 0 would never swap while symbol 0 is muted.
3. A partition flips its read bank when it starts combining the window that
   the marked beat opened, and shows the new bank on ``bank_active``. Windows
   of the previous symbol still in the partition finish on the old bank.
4. ``swap_ctrl`` sees all four partitions on the new bank and lets
   ``gs_unit`` write the next set.

For example, a set completes during symbol 9 of slot n. The strobe that starts
slot n+1 arms the swap, and symbol 0 of slot n+1 is the first on the new
weights in all four partitions (symbol 1, had symbol 0 been muted). Had the
strobe come after symbol 0 had started, the rising numbers of symbols 1 to 13
would have kept slot n+1 on the old set and the swap would wait for slot
n+2, so a slot never mixes two weight sets. A weight write never meets a swap,
because the next set is written only after all four partitions show it. Until
the first swap after reset no bank is valid and the output samples are zero.

Clocks and clock gating
-----------------------

===========  ==========  ==================================================================
Clock        Period      Use
===========  ==========  ==================================================================
``clk``      0.909 ns    everything but the register port, and each partition through its
                         own root gate
``cfg_clk``  10 ns       register port handshake only, asynchronous to ``clk``
both         5 ns        shift mode (``scan_en`` and ``test_mode`` at 1)
===========  ==========  ==================================================================

Root gates
~~~~~~~~~~

Each partition's clock comes from its own gate in ``clk_ctrl``, placed at the
clock root. Gating near the root also stops the partition's clock tree, which
keeps toggling behind fine-grained gates. This is the coarse end of the range
of clock gating described in *Energy Efficient Computing Systems:
Architectures, Abstractions and Modeling to Techniques and Standards*,
sections 2.4.1 and 4.1. The specification's idle target, standard-cell power
with the carrier idle at most 15% of that under the sustained workload, is
what calls for gating each partition at the root.

The gate of partition p is open while the partition is ``busy``, while
something waits to be sent to it, and for 32 cycles after both have ended.
A beat popped or a weight row written towards it restarts the count. The
32 cycles cover the few cycles in which an item already sent has not yet
raised ``busy`` (the link stage, the partition's input register and the
registers on ``busy`` itself), with a wide margin. They cost under 1% of the
partition's clock at load.

At line rate with 4 lanes, partition 0's group arrives every 4 groups, or
3,072 beats, which is 4,608 cycles. It is busy from the group's first beat
until its second window is combined at about cycle 3,648, and its gate closes
32 cycles later. The gate is therefore shut for about 925 of every 4,608
cycles, a fifth of the time even under full load.

Wake handshake
~~~~~~~~~~~~~~

Everything that the top sends into a partition raises a wake request first:
ingress beats (``steer_wake``), weight rows (``wgt_wake``), and changes of
``ctl_`` settings (``ctl_wake``). Swap marks travel on a beat. The sender holds
the item until ``gate_ready``, which rises once the gate has been open for two
cycles, and the first item then restarts the hang count. Without this rule a
beat or a weight row sent to a stopped partition would be lost.

The enable flop of each root gate sits beside its gate on the root branch of
the tree, and its input is a decision registered one cycle earlier. The gate's
enable check is timed against the early clock at the root, so this keeps that
path to the flop and at most one gate of logic. The decision path pays the
clock lead of the root over the leaves instead, about 430 ps at SS in the
built top (run 12), which it can afford.

Unit gates and free-clock logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the top, ``gs_unit``, ``srs_store`` and ``egr_merge`` each have a unit
gate, and synthesis adds fine-grained gates wherever registers share an enable
(Yosys ``clockgate`` mapped to the kit's ``ICGx1_ASAP7_75t_R``). Logic that must
see an event at any time stays on the free clock:

* the ingress input slice and FIFO, and the link credit counters,
* the merge's link receivers,
* the flop that drives ``srs_ready``,
* ``clk_ctrl``, ``slot_timer``, ``swap_ctrl`` and ``reg_if``.

The Gram-Schmidt unit's gate serves 4,131 of the top's 9,039 flops. As one
cell it would sit a whole subtree above them, and the path from those flops
through its enable logic would get only what is left of the period after that
subtree's insertion delay. Before the tree is built, the flow splits it by
location into clones of at most 128 sinks each, with the same clock, enable
and test enable, so each clone sits one small subtree above its flops. The
gating itself is unchanged.

The idle target is measured with the carrier idle and the slot strobe running,
when all four root gates and the unit gates are shut and only this free-clock
logic and the root of the tree still switch.

Timing exceptions
~~~~~~~~~~~~~~~~~

The partition has none. The top's are listed here with their reasons, and
each stands beside its command in the top's SDC.

==========================================  ===========================================================
Exception                                   Reason
==========================================  ===========================================================
no setup check into the ``SI`` of the       The transfer from the lock-up latch is a shift-only path
root gate enable flops, flow and ``func``   of half a cycle. In ``func`` it is set only where the case
                                            analysis holds the flop's ``SE`` at 0, which is its proof,
                                            and sign-off times it in ``shift`` at 5 ns.
``set_max_delay`` of 0.909 ns between       The clocks are asynchronous. Each direction is bounded to
``clk`` and ``cfg_clk``, no hold check      one ``clk`` period, well inside the synchronizers'
                                            latency, and the data is held while its request or
                                            acknowledge travels.
``set_max_delay`` of 0.909 ns from          Both resets are asserted asynchronously and released
``rst_n`` and ``cfg_rst_n``, no hold check  through ``sync_2ff`` in their own domain.
==========================================  ===========================================================

Reset
-----

``rst_n`` and ``cfg_rst_n`` are synchronized in their own domains by two-flop
synchronizers, which ``test_mode`` bypasses for scan. All flops use a
synchronous reset, because no scan flop of the kit has an asynchronous one.
A synchronous reset needs clock edges, so the synchronized reset of ``clk``
(``core_rst_n``) forces all root and unit gates open, and a stretcher holds it
for at least 8 cycles. Each partition gets its own registered copy of
``core_rst_n`` on the spine and registers it once more inside. The stretch is
longer than the gate's two-register enable path and these two reset registers
together, so each partition sees several clocked cycles of reset even when
its gate was shut. The Gram-Schmidt unit also registers ``core_rst_n`` once
before its gate enable, because its gate clones are clocked early in the
tree and the reset comes from the far end of the spine. The unit therefore
leaves reset one cycle after the rest of the top.

What each reset alone does at the ports is specified in :doc:`interface`. In
short, ``rst_n`` clears all ``clk`` state including the weight banks and the
register file, and holds the ports that accept transfers closed until it has
ended. ``cfg_rst_n`` only clears the register handshake. After ``rst_n`` the
SRS port stays closed until software writes ``SRS_CTRL.START``, because a reset
in the middle of a set would otherwise leave the beat count misaligned with
the source for good.

Scan
----

All flops become ``SDFH`` scan flops after floorplanning, by an odb script,
and the chains are stitched by placement after global placement. There are 21
chains, all on top ports: 4 in each partition (chains 0 to 15), 4 in the top's
``clk`` flops (16 to 19) and 1 in its ``cfg_clk`` flops (20). In shift mode
``scan_en`` and ``test_mode`` are 1 and both clocks run at 200 MHz. The clock
gates take ``scan_en`` on their test enable, so the partitions are clocked while
shifting.

Two placement rules apply. No chain ends on the first stage of a synchronizer.
The root-gate enable flops are clocked about 430 ps ahead of the balanced
leaves at SS in the built top (run 12), so at the fast corner a chain passing from one to a leaf would be
about 130 ps short of hold. We put them at the end of a top chain behind a
lock-up latch instead. Chain lengths are given in the run records.

Floorplan
---------

The outlines below are the ones built, sized from the first synthesis
(run 01) and unchanged since run 06.

Partition
~~~~~~~~~

The partition synthesizes to 24,983 cells, 23,489 of them without buffers
and ties, against a plan of 27,000. With the four macros of 16.72 x 84 um
(5,618 um2) and the cells over the core at the specification's 53%, the
core is 94.608 x 190.080 um (17,983 um2, 2.01:1), and with a core margin of
1.08 um (four rows) on each side the outline is 96.768 x 192.240 um.

The long edge is vertical and all ports sit on the edge that faces the spine.
The master is drawn with its ports on its east edge and its link end at the
north. The four macros stand along the outer (west) edge in two columns of
two, the windows towards the link end and the weight banks towards the other.
Their pins face the logic. The outer column's pins face the inner column's
back, so a 5 um escape channel separates the columns. That is enough because
the macros block only M1 to M4, and the routes climb to M5 to pass over the
inner column. The macro columns take 16.72 + 5 + 16.72 = 38.4 um of the
width and 2 x 84 = 168 um of the height, which leaves a standard-cell region
of about 56 x 190 um.

The partition has 312 signal pins (see :doc:`partition`), one per 0.61 um of
its 190 um edge. The clock pin and the link, egress, bank, control and scan
ports are placed at the link end, which is nearest the die's center, where the
steering, the merge and the clock root are. The weight-write pins sit beside
the weight banks.

Die
~~~

The die is 257.688 x 398.790 um (102,763 um2, runs 31 and 32 at the RTL of
401d3bb; 263.304 um wide with the larger top of the RTL before it): 2 x
96.768 um of partitions and a 61.992 um spine, with 1.08 um of core margin on each side, wide, and
2 x 192.240 um of partitions and an 11.88 um channel, with the same margins,
high. The four copies are mirrored so that all link ends are at the center.
Which copy goes to which corner does not matter, since all links meet there.

============  ==================  ==================  ===========  ==================================
Region        x (um)              y (um)              Orientation  Contents
============  ==================  ==================  ===========  ==================================
SW partition  1.080 to 97.848     1.104 to 193.344    R0           link end north
NW partition  1.080 to 97.848     205.224 to 397.464  MX           link end south
SE partition  159.840 to 256.608  1.104 to 193.344    MY           link end north
NE partition  159.840 to 256.608  205.224 to 397.464  R180         link end south
west channel  0 to 97.848         193.344 to 205.224               ingress wires only
east channel  159.840 to 257.688  193.344 to 205.224               egress wires only
spine         97.848 to 159.840   0 to 398.790                     all of the top's logic and macros
============  ==================  ==================  ===========  ==================================

The spine's width comes from the SRS macros, which stand in facing pairs
17.8 um apart at their pin edges, and from the room that the top's logic
needs beside them. The gap between a pair is both memories' pin channel, and
the top's logic stands in it too: run 31's placement put 5,904 cells there,
and the top routed with no violation. The floorplan check's rule that the gap
between facing pin edges be clear of cells fails on it (``macro_pins``). A
placement blockage over both gaps (3,025 um2) was tried at 88a0641: it took
the used share of the spine's free area from 43.8% to 52.9%, global
placement ended with 19% more wire length than run 31's, and the tree's
legalization found no free site in reach for 51 of the Gram-Schmidt unit's
clock buffers (DPL-0036). The blockage was taken out again. Clearing the
gaps needs their area elsewhere in the spine, which was not built.

The two pairs are stacked from the south edge, next to the SRS port, and
reach y = 170.4 um. The steering, the merge,
the clock root with the four root gates, and ``clk_ctrl`` with room for the
ECO's 300 cells, sit in the center band beside the link ends. The
Gram-Schmidt macro and datapath are in the north half, so the weight-write
bus runs the spine's length with a register stage for each partition pair.

The top's plan is 31,677 cells, its synthesis without buffers and ties at
commit 401d3bb. At commit c671310 it synthesizes to 34,918 cells, 32,441 of
them without buffers and ties (2.4% over the plan, inside the 20% that the
cell count check allows; run 42). The first plan, 16,000 cells, counted
the Gram-Schmidt unit as one complex MAC and one reciprocal square root. The
unit also holds its operand rows, the back substitution's control, the
weight pack and the SRS load, and the merge keeps its packets in flops. The
MAC with three real products, the sequential root, a single Y operand row
and a one-word pack brought the top down from 39,961 cells, and nothing
further is cut to meet a number. The design's plan is therefore 4 x 27,000 +
31,677 = 139,677 cells.

The top's ports sit where their data goes. Ingress enters at the mouth of the
west channel and egress leaves from the east one (75 and 91 pins in 12 um, on
M4 and M6). The SRS port, the slot strobe, the register port, the clocks and
resets and the scan ports (182 pins) are on the south edge of the spine.

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

The partition routes on M1 to M6, with its grid on M5 and M6 and its supply
pins on its M6 straps. The top routes to M7 and lays M7 straps over the whole
die, which land on the partitions' M6 straps and are the top's supply pins.
The top's routes cross the SRS macros on M5 to M7.

The specification allows 3% static IR drop per rail. A partition cell sees
the drop down to the partition's pins plus the drop inside the partition, so
the limit is split as 1% inside the partition and 2% in the top. The top
takes the larger share because its grid carries the current of all four
partitions and of the spine through the landing vias. At the typical corner
(0.7 V) this is 7 mV and 14 mV. Macro power is taken as 4 mW per
``fakeram_256x128`` and 3 mW per ``fakeram7_64x256``, which is 16 mW in each
partition, 19 mW in the spine and 83 mW over the die.

Timing plan
-----------

Setup is timed at SS (0.63 V, 100 C) with 5% OCV derates on cells and wires and
30 ps uncertainty. Hold is timed at SS and at FF (0.77 V, 0 C) with 8 ps. The
macros, which have typical views only, carry 10% derates. SLVT cells may make
up at most 32% of the cells, and LVT is not restricted.

Port budgets
~~~~~~~~~~~~

Each top port is registered at the spine's edge, the nearest place to its pin
where cells may stand, because 410 to 450 ps of the period is spent outside.
Port budgets count from the mean clock arrival at the level's registers, so
the port registers must lie within 45 ps (5% of the period) of that mean at
every corner. What is left for the inside path follows.

========================================  =======  ===============  ===================  ==================
Ports, inputs and outputs                 Outside  After 30 ps      After 45 ps of       Nominal at 5%
                                                   uncertainty      register skew        derate
========================================  =======  ===============  ===================  ==================
``s_axis_ant_*``, ``m_axis_lyr_*``        410 ps   469 ps           424 ps               404 ps
``srs_*``, ``slot_strobe``                450 ps   429 ps           384 ps               366 ps
========================================  =======  ===============  ===================  ==================

The ingress and egress paths hold a flop, a buffer and up to 100 um of wire
through the channel (95 um from the die edge to the spine), which fits in 404
ps with room. The register port has 4 ns outside in a 10 ns period, which
leaves 5.97 ns, and it reaches ``clk`` only through synchronizers. The minimum external delays
are 0, so at FF a port register clocked after the mean needs some delay on its
input path, and hold repair adds it there.

Links and clock latency
~~~~~~~~~~~~~~~~~~~~~~~

The links between the top and the partitions are registered at both ends. The
partition registers its inputs at its edge and drives its outputs from a
flop, and the top does the same beside the steering, the merge and
``wgt_tx``. A link path is then a flop, some wire and a flop. The steering's
and the merge's links are short because the link ends meet at the center. The
weight-write bus spans the die, and has a spine stage for each partition pair.
The partition's constraints give the outside 450 ps of each link port, for
the top's flop, its offset from the mean clock arrival and the wire. The
partition keeps the other 459 ps for a pin-to-flop or flop-to-pin path near
its spine-facing edge.

The partition's tree latency from its clock pin is balanced by the top's tree,
which clocks the partition pins earlier by that latency. The budgets of the
two levels cannot show whether this holds, so a flat timing run across the
levels checks it.

Risks
~~~~~

================================================  ==================================================
Risk                                              Answer
================================================  ==================================================
ingress steering loop (credit check, pop, read    head beat and its partition prefetched into flops,
pointer and credit update in one cycle), and its  credit-available flags kept in flops, one-hot read
fanout to four links                              pointer, first link stage beside the steering
root gate enables timed against the early clock   enable flop on the root branch beside its gate,
                                                  decision registered a cycle ahead
weight-write and layer-merge buses across the     registered at both ends, one spine stage per
four partitions                                   partition pair, latency covered by credits
Gram-Schmidt refresh budget                       two-stage MAC, overlapped load, per-group cycle
                                                  counter checked in the testbench
SRAM read paths                                   240 ps clock to output, first stage a register or
                                                  a short mux
================================================  ==================================================

Full load needs a beat on two cycles in three, so the steering must decide in
one cycle. The restructured steering must keep all ports cycle-identical to
the unrestructured version, which is kept and compared with it over the
sustained workload.

ECO revision
------------

The base revision ignores ``s_axis_ant_tuser[20]`` (next symbol muted), which
is listed as an unread input with its reason. The ECO revision, which belongs
to the operator's cell-DTX energy-saving profile, adds one rule. When a
symbol's last beat carries the muted bit, the partition that beat went to has
its gate closed as soon as combining drains, without the 32-cycle hang, and
the gate reopens with a two-cycle wake on the next beat.

The early close must not lose a beat or a weight row that is still on its
way. A partition's ``busy`` cannot show a row that has not arrived, and in
the base revision only the 32-cycle hang covers the link register, the spine
stage and ``busy``'s return. So ``clk_ctrl`` keeps, for each partition, a
sent-recently count that every beat popped to it and every weight row sent
to it restart, and that runs for 12 cycles, longer than the path from the
send to the partition's register and back through ``busy``. The base
revision holds the gate open while the count runs (the hang already does so
too); the ECO's early close is allowed only once the count has run out. The
testbench asserts, in both revisions, that no beat or weight row is sent to
a partition in the 12 cycles before its root gate enable falls.

A symbol's last beat is PRB 272, port 15, pair 5. PRB 272 is group 34 and
PRB bits [4:3] are 2, so under this interface the rule only ever closes
partition 2 early. Partitions 0, 1 and 3 close after the hang as in the base
revision. We keep the rule as the requirements state it, for whichever
partition takes the beat, and a test of the ECO must expect partition 2 to
close early and the others not. The expected saving is about 32 cycles of
partition 2's clock per muted symbol, which the ECO's DTX power record
measures. Against the 39,245 cycles of the muted symbol that is under 0.1%.
Weight rows sent to partition 2 while the flag stands (below) save more:
each burst ends with the early close too, about 25 cycles sooner, since its
sent-recently count outlasts ``busy`` by about 6 cycles. The workload's DTX
stretch has two muted symbols, the first with four bursts of an SRS set's
weight rows, and a probe of partition 2's gate in RTL simulation counted
31 + 4 x 25 + 31 = 162 cycles saved, the figure of the DTX record.

Muted flag
~~~~~~~~~~

The base input slice keeps ``tuser[19:0]`` and ``tdata`` only. The ECO adds a
port register beside it that takes ``s_axis_ant_tlast`` and
``s_axis_ant_tuser[20]`` through one AND gate, and passes that one bit on. It
is a port register like the slice, so it must lie within 45 ps of the mean
clock arrival. A leaf in ``clk_ctrl``'s region is too far off (run 14 saw 72
ps on a flop there), so the flop is placed with the slice on a port clock
buffer of its own, which counts among the ECO's cells.

Behind it the steering keeps a flag for the last beat it accepted: whether
that beat ended a symbol with the next one muted, and the beat's partition
(PRB bits [4:3]). ``clk_ctrl`` sees the flag as one bit per partition
(``muted_part``). The next beat accepted replaces it, whatever its partition,
so the early close applies only until traffic resumes. Weight rows written
to partition 2 during the muted symbol therefore end with the early close as
well, still after their sent-recently count.

Early close
~~~~~~~~~~~

While ``muted_part`` is set for a partition, its hang no longer holds the gate
open from the second cycle without a wake (the hang count has then left its
reload value). The open decision falls in that cycle, or once the
sent-recently count runs out if that is later. When ``busy`` is the last wake
to fall, the root gate enable falls 3 cycles after the registered ``busy``
(``busy_q`` in ``bfc_top``), against 34 cycles in the base revision, so 31
cycles are saved.

``gate_ready`` needs a change as well. In the base revision it asks for at
least three hang cycles ahead, which keep the gate open for the decisions
that an item sent on ``gate_ready`` needs. When the hang can be skipped this
promise is void, so while ``muted_part`` is set ``gate_ready`` also asks for a
wake in the cycle it is decided, or a sent-recently count of at least two.
Either keeps the decision open in that cycle and the next, which is also why
the close waits for a second cycle without a wake. A beat that arrives as
the gate closes waits for the two-cycle wake, as it does when the hang runs
out in the base revision. The wake takes the same time in both revisions:
the enable rises 4 cycles after the beat is accepted, ``gate_ready`` 2
cycles later, and the beat is on the link 7 cycles after it was accepted.

Size and build
~~~~~~~~~~~~~~

The ECO adds 4 flops (the port register, the flag and its 2-bit partition)
and 46 other cells in synthesis, 50 cells against the 300 that may be added
or moved. A fresh synthesis of the patched top also maps some unchanged
units differently (by -138 to +105 cells each in our run), so the ECO's
netlist is made by changing these two units only. The RTL change is ``eco/rtl.patch`` against the frozen ``rtl/``.
The routed top gets the same change from a script, which must be proved
equivalent to the patched RTL. The partitions stay frozen, so ``busy`` must
already be complete in the base revision, and the new flops join existing
clock leaves and scan chains. Both revisions ship.

``make eco-src`` copies ``rtl/``, ``tb/``, ``tests/`` and ``design.json`` to
``build/eco/src`` and applies ``eco/rtl.patch`` and then ``eco/tb.patch``,
which holds the ECO revision's own bench runs. A patch is applied without
fuzz, so a hunk whose context lines have changed fails the target, while a
hunk that has only moved still applies. ``make eco-bench`` builds the bench in that copy
and runs every run that the copy's ``design.json`` lists. Because the ECO
reads ``s_axis_ant_tlast`` and ``s_axis_ant_tuser[20]``, its own sign-off
configuration has no unread-input entries for them, while the base
configuration keeps both.

Verification plan
-----------------

A Python model is bit-exact for the combiner, the Gram-Schmidt weights and the
steering and merge order. It writes the testbench's vectors into
``tests/cases/``. The self-checking top-level testbench is written from this
specification and :doc:`interface` by someone other than the RTL's author. It
has at most 12 runs, which together take under 20 seconds in Verilator.

==========================  ======================================================================
Run                         Case
==========================  ======================================================================
``test=workload``           three back-to-back symbols with the source never idle, then symbols at
                            line rate, then an idle stretch with the slot strobe running, while a
                            full SRS set is processed partly under load and partly idle and the
                            swapped weights are checked bit-exactly
``test=reset_clk``          ``rst_n`` alone in mid-traffic and with every gate shut, with an
                            access in the first cycle after it
``test=reset_cfg``          ``cfg_rst_n`` alone in mid-traffic, with an access in the first cycle
                            after it
``test=srs_reset``          ``rst_n`` in the middle of an SRS set, then a full set checked against
                            the model
``test=regs``               all registers, unused addresses, and a register write meeting a
                            hardware update
``test=egress_hold``        ``m_axis_lyr_tready`` held low past the partitions' hang time
``test=short_group_muted``  the one-PRB group 34 followed by a muted symbol, in which every layer
                            must appear and ``busy`` must fall
``test=strobe_cases``       a swap that meets a late, an early and a doubled slot strobe
``test=srs_overlap``        a new SRS set while the previous one is still processed
``test=srs_restart``        ``START`` in the middle of a set, swept across the first group's load,
                            then sets that arrive with pauses
``test=muted_symbol0``      a muted symbol 0 with a weight set waiting, and a late strobe
``test=start_while_gated``  ``START`` and a ``REFRESH_MAX`` write while the Gram-Schmidt unit
                            waits, gated, for the next group's estimates
==========================  ======================================================================

The register run also covers an acknowledged write whose requester changes
its inputs before ``rst_n`` (DR-13). The testbench's own document
(:doc:`verification`) gives every case of each run. The ECO revision adds two
runs of its own, ``test=eco_muted`` and ``test=eco_reset``, in
``eco/tb.patch``.

The workload run prints these figures:

==================  ===============================================================  ===========
Figure              Measure                                                          Bound
==================  ===============================================================  ===========
``symbol_cycles``   worst cycles to accept a symbol after the first, over at least   39,245
                    three back-to-back symbols with the source never idle
``ready_low_max``   longest ``s_axis_ant_tready``-low stretch at line rate           none (631)
``refresh_cycles``  worst group of the set, read from the unit's counter and         2,200
                    checked against the time the set became ready
==================  ===============================================================  ===========

``symbol_cycles`` and ``refresh_cycles`` become the sign-off figures
``bench_symbol_cycles`` and ``bench_refresh_cycles``, which the specification's
goals bound. ``ready_low_max`` has no bound, and 631 cycles is the planned
value at 4 lanes. The workload run also marks a load window and an idle
window, and power is computed over each. Their ratio is the idle-power figure,
against 15%.

The command ``signoff`` judges each level (``signoff/bfc_part.toml``,
``signoff/bfc_top.toml`` and, for the ECO, ``signoff/bfc_top_eco.toml``) as
stated in its configuration and locked limits. Our own scripts cover the rest:

* a scan shift simulation through all 21 chains,
* a four-state simulation (Icarus) in which no control output is unknown
  after reset,
* flat timing across the levels,
* the port trace of the restructured steering against the unrestructured one,
* the idle-power ratio and the SLVT share,
* the placed design against the floorplan and scan targets (utilization,
  keep-outs, pin sides, macro orientation, chains and routing layers), in CI.

References
----------

* *Energy Efficient Computing Systems: Architectures, Abstractions and
  Modeling to Techniques and Standards*, sections 2.4.1 and 4.1.
* *COMPOSE: Static Timing-driven Composable Reconfigurable Architecture for
  Accelerating Recurrence-Bound Loops*, Fig. 1 and Fig. 3.
