Tamale-BFC interface
====================

This document gives everything that can be seen at the ports and registers
of ``bfc_top``. A testbench written from it alone must be able to predict
every output bit, or to know that the order of two events is free.

The block combines 16 beamspace ports of one 30 kHz carrier (273 PRBs,
3,276 subcarriers) into 8 uplink layers. Zero-forcing weights are computed
on chip from SRS channel estimates and take effect at a slot boundary.

Clocks and resets
-----------------

=============  =====  =============================================================
Port           Dir    Description
=============  =====  =============================================================
``clk``        in     Main clock, 1.1 GHz (0.909 ns). Every port except the
                      register port is sampled and driven on its rising edge.
``rst_n``      in     Reset of everything in ``clk``, active low. It may be
                      asserted at any time and is synchronized inside.
``cfg_clk``    in     Register port clock, 100 MHz, asynchronous to ``clk``.
``cfg_rst_n``  in     Reset of the register port handshake, active low,
                      synchronized inside.
=============  =====  =============================================================

``rst_n`` must stay low for at least two ``clk`` cycles and ``cfg_rst_n`` for
at least two ``cfg_clk`` cycles, since a shorter pulse can be missed by the
synchronizer. ``rst_n`` takes two ``clk`` cycles to reach the logic and is then
held inside for at least 8 cycles. ``cfg_rst_n`` takes two ``cfg_clk``
cycles.

Reset of ``clk`` alone (``rst_n``):

* all ``clk`` state returns to its reset value, in the combiner partitions
  too, even where their clocks were stopped, except the register port's
  acknowledge level, which follows the request (see below);
* both weight banks become invalid, so the layer outputs are zero until the
  next bank swap;
* the register file returns to its reset values;
* ``s_axis_ant_tready``, ``srs_ready`` and ``m_axis_lyr_tvalid`` are low
  from the second cycle after ``rst_n`` falls until the internal reset has
  ended, and ``srs_ready`` then stays low until the SRS start bit is written;
* a register request that is pending or arrives during the reset gets no
  ``reg_ack`` until the reset has ended, and is then served once;
* an access whose ``reg_ack`` has already risen is complete: ``rst_n`` does
  not serve it again, whatever ``reg_addr`` and ``reg_wdata`` show by then,
  and ``reg_ack`` stays high until ``reg_req`` falls. The acknowledged state
  is kept in ``cfg_clk``, which ``rst_n`` does not reset.

Reset of ``cfg_clk`` alone (``cfg_rst_n``). A request is passed to ``clk``
at the first ``cfg_clk`` edge that sees ``reg_req`` high. ``cfg_rst_n`` acts
two ``cfg_clk`` cycles after it falls.

* ``reg_ack`` is low from the second ``cfg_clk`` cycle after ``cfg_rst_n``
  falls until the reset has ended, and the handshake returns to idle;
* a request already passed to ``clk`` completes there exactly once (a write
  takes effect), but its acknowledge is dropped;
* the data path is not disturbed.

The requester must lower ``reg_req`` during ``cfg_rst_n`` and may start a new
request in the first ``cfg_clk`` cycle after the reset ends.

Antenna ingress (west edge)
---------------------------

AXI4-Stream, with a 48-bit ``tdata`` carrying two samples of one port.

=======================  ===  =====  =====================================================
Port                     Dir  Width  Description
=======================  ===  =====  =====================================================
``s_axis_ant_tdata``     in   48     [23:0] subcarrier 2k, [47:24] subcarrier 2k+1; in each,
                                     I in bits [11:0] and Q in bits [23:12], two's complement
``s_axis_ant_tuser``     in   24     see below
``s_axis_ant_tvalid``    in   1
``s_axis_ant_tlast``     in   1      last beat of a symbol
``s_axis_ant_tready``    out  1
=======================  ===  =====  =====================================================

============  ===========================================================
tuser bits    Field
============  ===========================================================
[8:0]         PRB, 0 to 272
[12:9]        beamspace port, 0 to 15
[15:13]       subcarrier pair k within the PRB, 0 to 5 (subcarriers 2k, 2k+1)
[19:16]       symbol within the slot, 0 to 13
[20]          next symbol muted, read only by the ECO revision and only with tlast
[23:21]       zero
============  ===========================================================

Beats must arrive in this order within a symbol: PRB 0 to 272, and within a
PRB port 0 to 15, and within a port pair 0 to 5. A PRB is 96 beats and a
symbol 26,208 beats. The block reads the position of a beat from ``tuser``,
and gives no defined output for another order. A transfer takes place when
``tvalid`` and ``tready`` are both high.

PRBs go to the four combiner partitions in groups of 8: group g is PRBs 8g to
8g+7 (group 34 is PRB 272 alone) and goes to partition g mod 4, that is PRB
bits [4:3]. A partition holds two windows of 4 PRBs, so the stream waits when
a partition has no free window. The worst case is the symbol boundary, where
partition 0 receives group 32 and the next symbol's group 0 only 864 beats
apart, and partition 1 group 33 and the next symbol's group 1 as closely. So
``tready`` goes low twice at each boundary, for partition 0 and then, more
briefly, for partition 1. With ``LANES`` = 4 the longer stretch, with the
source offering beats at line rate (two beats in three cycles), is 631 cycles
in the plan's cycle model, so the source must be able to buffer about 420
beats. The testbench measures it as ``ready_low_max``. With the source
never idle, each symbol after the first is accepted within 39,245 cycles (a
normal-CP symbol), measured as ``symbol_cycles``.

ECO revision
~~~~~~~~~~~~

The ECO revision reads ``tuser[20]`` on the beat that carries ``tlast``, and
on no other beat. When it is set there, the next symbol is muted, and the
partition that took the beat stops its clock as soon as it has drained. That
is partition 2, because a symbol's last beat is PRB 272. The data at the
ports is that of the base revision. Only the timing of
``s_axis_ant_tready`` and the interleaving of egress packets can differ,
and both depend on timing in the base revision already.

A beat for a partition whose clock has stopped waits in the ingress FIFO
while the partition wakes, and reaches it 7 cycles after it was accepted,
against at least 4 while the clock runs. The base revision does the same
once a partition has been idle for about 34 cycles, and the ECO revision
also does it from about 3 cycles after partition 2 has drained behind a
muted symbol. The FIFO holds 8 beats, so ``tready`` falls during a wake only when
it already holds several. In the beat order above, the beat after a muted
symbol is PRB 0 of a later symbol, which goes to partition 0, so ``tready``
is the same in both revisions.

Layer egress (east edge)
------------------------

=======================  ===  =====  =====================================================
Port                     Dir  Width  Description
=======================  ===  =====  =====================================================
``m_axis_lyr_tdata``     out  64     [31:0] layer 2j, [63:32] layer 2j+1; in each,
                                     I in bits [15:0] and Q in bits [31:16]
``m_axis_lyr_tuser``     out  24     see below
``m_axis_lyr_tvalid``    out  1
``m_axis_lyr_tlast``     out  1      last beat of a subcarrier (layer pair 3)
``m_axis_lyr_tready``    in   1
=======================  ===  =====  =====================================================

============  ===========================================================
tuser bits    Field
============  ===========================================================
[8:0]         PRB
[12:9]        subcarrier within the PRB, 0 to 11
[14:13]       layer pair j, 0 to 3
[18:15]       symbol
[23:19]       zero
============  ===========================================================

One subcarrier leaves as a packet of 4 beats, layer pairs 0 to 3 in order,
with no gap and ``tlast`` on the fourth. Packets of one partition keep
subcarrier order. Packets of different partitions are interleaved whole, in
round-robin order among those that are ready, so the order between partitions
depends on timing and ``tuser`` names every beat. The merge chooses the next
packet when the last beat of the one before enters its two-beat output
register, or, if no packet is complete then, when the first one completes,
also while ``m_axis_lyr_tready`` is low; so the first two packets after
``tready`` rises may come from partitions chosen before it rose. ``tvalid``
stays high and ``tdata`` stable until a beat is taken.

For layer l of subcarrier s in group g, the output is

  y = sat16( (sum over ports p of W[g][l][p] * x[s][p] + 2^(n-1)) >> n ),
  with n = OUT_SHIFT + E[g]

computed separately for I and Q, where x is the 12-bit sample, W the 10-bit
weight mantissa and E[g] the group's weight exponent (see Weights). The sum
is exact (27 bits). The shift is arithmetic, rounding is half up (no rounding
term when n is 0) and sat16 clips to -32,768 and 32,767. Until the first bank
swap after reset every output sample is zero, while packets still leave for
every subcarrier received.

SRS estimates (south edge)
--------------------------

==============  ===  =====  ============================================================
Port            Dir  Width  Description
==============  ===  =====  ============================================================
``srs_data``    in   48     [23:0] estimate of port 2m, [47:24] of port 2m+1; I in the
                            low 12 bits of each, Q in the high 12
``srs_valid``   in   1
``srs_ready``   out  1
==============  ===  =====  ============================================================

A set is 35 groups of 64 beats (2,240 beats), in the order group 0 to 34,
then layer 0 to 7, then port pair m 0 to 7. The estimate of port p and layer
l is H[g][p][l]. No header is sent: the block counts beats, and the count is
visible in ``SRS_STATUS``.

After ``rst_n``, ``srs_ready`` stays low until software writes the ``START``
bit of ``SRS_CTRL``. The next beat accepted is then beat 0 of a set. Writing
``START`` at any later time restarts the set in the same way: the beat count
returns to 0, groups of the unfinished set are discarded, and the
Gram-Schmidt unit drops the group it is working on together with the groups
of that set it has already written, and starts again at group 0. A complete
set that is waiting for its swap is kept. The register write reaches ``clk``
at a cycle that the ports do not fix, so a beat accepted within a few cycles
of it may count for the old set and be dropped. Software writes ``START``
while the source offers no beat.

Within a set, ``srs_ready`` is low while the incoming group would overwrite
estimates of the previous set that the Gram-Schmidt unit has not loaded yet.
Because ``srs_ready`` is decided a cycle ahead of the beat it admits, it can
also be low for one cycle at the last beat of a group whose successor is
still held back.
A new set may therefore start while the previous one is still processed, and
it is held back group by group.

Slot strobe (south edge)
------------------------

``slot_strobe`` is a one-cycle pulse in ``clk`` at each slot boundary (every
0.5 ms). ``SLOT_CYCLES`` shows the cycles between the last two strobes. A
pulse longer than one cycle counts once, on its rising edge.

Weights and bank swap
---------------------

For each group the Gram-Schmidt unit computes the zero-forcing weights
W = (H^H H)^-1 H^H from the group's 16 x 8 estimates, as a modified
Gram-Schmidt QR followed by back substitution, in the fixed-point formats of
the specification. W has a 10-bit two's complement mantissa for I and Q and
one exponent E per group (0 to 31), so that the real weight is
W * 2^-(E+12). The output is then the ideal layer estimate times
2^(12 - OUT_SHIFT). A group whose weights would need an exponent below 0 has
its mantissas saturated at E = 0. The bit-exact reference is ``model/gs.py``.

The weights of a set are written into the idle bank of each partition. When
all 35 groups are written, the set is ready. At the next ``slot_strobe``
the swap is armed, and the steering marks the first symbol that starts a new
slot after the strobe. A symbol starts a new slot when its number is not
greater than the number of the symbol received before it, or when it is the
first symbol since reset. That is symbol 0, or the first symbol sent when
the first symbols of the slot are muted (cell DTX), so a slot whose symbol 0
is muted swaps at its first symbol received. The steering marks that
symbol's first beat (PRB 0, port 0, pair 0) and the first beat of that symbol
sent to each partition. Every window that begins with or after the marked
beat uses the new weights.

A strobe that arrives after the first symbol of a slot has started is late:
that slot keeps the old weights, and the swap takes place at the first symbol
of the next slot, since the symbols after it in the same slot have rising
numbers. A strobe sampled at least one cycle before the transfer of a
symbol's first beat is in time for that symbol. A strobe sampled later is in
time only while that beat still waits in the ingress FIFO, so it may count
either way. A strobe while the swap is already armed does nothing. A strobe with
no ready set does nothing. If every symbol of a slot is muted and the
numbers of the last symbol before the gap and the first after it still rise,
the new slot is not recognized and the swap waits for the next slot that is.

The Gram-Schmidt unit writes the next set only after all four partitions
have swapped, so a weight write never meets a swap. Until the next set is
ready, further slots keep the current weights.

Each group takes at most 2,200 ``clk`` cycles from the start of its load to
its last weight write (the specification's limit). ``REFRESH_LAST`` and
``REFRESH_MAX`` show the count.

Register port (south edge)
--------------------------

================  ===  =====  ============================================================
Port              Dir  Width  Description
================  ===  =====  ============================================================
``reg_req``       in   1      request, held high until ``reg_ack`` rises
``reg_we``        in   1      1 for a write
``reg_addr``      in   16     byte address; bits [1:0] are ignored
``reg_wdata``     in   32     write data
``reg_ack``       out  1      acknowledge
``reg_rdata``     out  32     read data, valid while ``reg_ack`` is high
================  ===  =====  ============================================================

All register port signals are in ``cfg_clk``. An access is a four-phase
handshake: the requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable; the block raises ``reg_ack``; the requester lowers
``reg_req``; the block lowers ``reg_ack``. The inputs must stay stable from
``reg_req`` rising until ``reg_ack`` rises. An access takes about 8
``cfg_clk`` cycles. A read of an unused address returns 0 and a write to one
is ignored, with a normal acknowledge.

Registers
~~~~~~~~~

============  =================  ======  ======  ================================================
Address       Name               Access  Reset   Fields
============  =================  ======  ======  ================================================
0x0000        ``ID``             RO      see     [31:0] 0x4246_4301
0x0004        ``CTRL``           RW      0x0     [3:0] ``OUT_SHIFT``
0x0008        ``SRS_CTRL``       WO      0       [0] ``START``: 1 starts a new SRS set; reads 0
0x000C        ``SRS_STATUS``     RO      0       [11:0] beats of the current set accepted (0 to
                                                 2,239), [16] ``ENABLED``: ``START`` written since
                                                 reset
0x0010        ``GS_STATUS``      RO      0       [5:0] groups of the current set written (0 to
                                                 35), 35 stays until the unit starts the next
                                                 set, and ``START`` returns it to 0, [8]
                                                 ``SET_READY``, [9] ``SWAP_ARMED``, [12]
                                                 ``WEIGHTS_VALID``, [19:16] active bank of
                                                 partitions 0 to 3
0x0014        ``REFRESH_LAST``   RO      0       [11:0] cycles of the last group finished
0x0018        ``REFRESH_MAX``    RW      0       [11:0] most cycles of any group since reset or
                                                 the last write; any write clears it
0x001C        ``SLOT_CYCLES``    RO      0       [19:0] cycles between the last two strobes,
                                                 reads 0 until two strobes have been seen
                                                 since reset
0x0020        ``SWAP_COUNT``     RO      0       [15:0] bank swaps completed since reset
============  =================  ======  ======  ================================================

Bits outside the fields read 0, and writes to them are ignored. Counters
saturate at their largest value. A write to ``CTRL`` reaches the
partitions within 8 ``clk`` cycles. Change ``OUT_SHIFT`` only while the
carrier is idle, since a window being combined may use either value.

Requests that meet
------------------

====================================================  ================================================
Case                                                  Outcome
====================================================  ================================================
SRS beat written while the Gram-Schmidt unit reads    The write goes first and the read waits up to
the same SRS macro                                    two cycles. ``srs_ready`` does not drop for it.
Register write to ``REFRESH_MAX`` in the cycle in     The hardware update wins: the register holds
which a group finishes                                that group's count.
``slot_strobe`` while the swap is being marked (the   Ignored; the swap in progress completes.
marked symbol has started but not every partition
has received its marked beat)
``slot_strobe`` while symbol 0 of the slot is muted   The swap is marked on the first symbol received
                                                      in the slot, whatever its number.
``slot_strobe`` with the set incomplete               Nothing is armed; the set is armed at the first
                                                      strobe after it is complete.
Weight writes against the bank swap                   Never meet: the next set is written only after
                                                      all four partitions show the new bank.
``rst_n`` during a register access                    The access waits and is served once after the
                                                      reset, against the reset register values. If
                                                      the ``clk`` side had served it before ``rst_n``
                                                      reached the logic (``rst_n`` falling less than
                                                      four ``cfg_clk`` cycles before ``reg_ack``
                                                      rises), it completes with that
                                                      result instead: a read returns the pre-reset
                                                      value, and a write took effect and was then
                                                      cleared by the reset. It is never served twice.
``rst_n`` after ``reg_ack`` rose, ``reg_req`` still   The access is complete and is not served again;
high                                                  ``reg_ack`` stays high until ``reg_req`` falls.
``cfg_rst_n`` during a register access                See reset of ``cfg_clk`` alone.
A new SRS set while the previous one is processed     Held back group by group, see SRS estimates.
``START`` while a set is being received               The set restarts at beat 0; see SRS estimates.
``START`` while the Gram-Schmidt unit is in mid-set   The unit abandons that set: groups already
                                                      written to the idle banks are discarded, the
                                                      group count returns to 0, and it starts again at
                                                      group 0 of the new set. A complete set waiting
                                                      for its swap is kept.
====================================================  ================================================

Scan and test
-------------

===============  ===  =====  ============================================================
Port             Dir  Width  Description
===============  ===  =====  ============================================================
``scan_en``      in   1      shift enable; 0 in functional mode
``test_mode``    in   1      1 in every test mode: bypasses the reset synchronizers
``scan_in``      in   21     chain inputs: 0 to 15 partitions (4 each, partition 0 first),
                             16 to 19 the ``clk`` flops of the top, 20 its ``cfg_clk`` flops
``scan_out``     out  21     chain outputs, numbered alike
===============  ===  =====  ============================================================

In shift mode both ``scan_en`` and ``test_mode`` are 1 and every clock runs
at 200 MHz. Scan flops have only an inverted output, so each chain may invert
the pattern. Chain lengths are given in the run records.
