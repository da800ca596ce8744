Verification
============

Stimulus and vector files
-------------------------

The testbench and the Python model (``model/``) make the same antenna
samples from one seed, so a run needs no sample file and the model can
predict every egress beat. The weights, by contrast, come from files that
the model writes, because the testbench feeds the block SRS estimates and
checks the weights the block computes from them.

Sample generator
~~~~~~~~~~~~~~~~

The generator is a 32-bit xorshift. Its state is loaded with the run's seed,
which must be nonzero. Each draw updates the state as below, all on 32 bits
with the bits shifted out of the word dropped, and returns the new state::

  x = x ^ (x << 13)
  x = x ^ (x >> 17)
  x = x ^ (x << 5)

Every ingress beat takes two draws, in stream order, over the whole run. The
state is never reloaded between symbols, and a muted symbol, which sends no
beats, takes no draws. The first draw of a beat gives the sample of
subcarrier 2k and the second that of subcarrier 2k+1. A draw d becomes the
sample I = d[11:0] and Q = d[27:16], both read as 12-bit two's complement, so
the 24-bit sample is {d[27:16], d[11:0]} and the beat is::

  tdata = {sample(2k+1), sample(2k)}

With seed 1 the first draws are 0x00042021, 0x04080601, 0x9DCCA8C5 and
0x1255994F, so the first two beats (PRB 0, port 0, pairs 0 and 1) are
0x408601004021 and 0x25594FDCC8C5. The first sample is I = 33, Q = 4.

Expected egress
~~~~~~~~~~~~~~~

From a seed, the symbols sent and the weight sets, the model gives the beats
that each partition sends, in its own subcarrier order (``run_egress`` in
``model/stream.py``). The order between partitions depends on timing, so the
testbench checks each partition's subsequence, which it can pick out by
``tuser`` bits [4:3].

The model places a slot strobe, and the moment a weight set becomes ready,
by the number of ingress beats accepted before it. The swap is carried by
the first symbol that starts a slot at or after an armed strobe, that is the
first symbol sent since reset or one whose number is not greater than that
of the symbol sent before it (``marked_symbols`` in ``model/stream.py``). For
example, with symbol 0 muted the sequence 12, 13, 1, 2 swaps at symbol 1.
The ports do not fix the cycle at which a strobe takes effect against beats
still held in the ingress FIFO. A testbench that predicts a swap therefore
keeps each strobe at least 100 cycles away from the first beat of a symbol
that starts a slot.

Case sets
~~~~~~~~~

Each case set is one SRS set of channel estimates H[g][p][l] for 35 groups,
16 ports and 8 layers, with the weights and exponents that the model
computes from it. Every set is made from a fixed seed.

==============  ======================================================================
Set             Channel estimates
==============  ======================================================================
``typical``     Complex Gaussian, components of about 1,000 rms, scaled per group
                between 0.5 and 1.5, clipped to 12 bits
``tiny``        Components of about 0.6 rms, mostly -1, 0 and 1. Every group would need
                an exponent below 0, so E saturates at 0 and some mantissas saturate
``fullscale``   Complex Gaussian, components of about 2,000 rms clipped to 12 bits, so
                about 30% of them sit at -2,048 or 2,047
``illcond``     As ``typical``, except group 2, whose layers 6 and 7 differ only by a
                few LSBs
``correlated``  Uniform in -2,047 to 2,047, except that in every group one layer is a
                copy of another plus uniform noise of up to d on each I and Q value,
                with d drawn per group from 192 to 384, clipped to 12 bits. Condition
                numbers are 15 to 36
==============  ======================================================================

File formats
~~~~~~~~~~~~

The files are in ``tests/cases/``. Each starts with a ``//`` comment line that
says it is generated and by which command, which ``$readmemh`` skips. Every
other line holds one word in hexadecimal, without a prefix, in upper case.

========================  ======  ============  ===============================================
File                      Lines   Digits        Word
========================  ======  ============  ===============================================
``srs_<set>.hex``         2,240   12            One SRS beat, in arrival order (group, layer,
                                                port pair m). Bits [23:0] hold port 2m and
                                                [47:24] port 2m+1, each {Q, I} with I in the
                                                low 12 bits.
``weights_<set>.hex``     4,480   5             Weight mantissa {Q[9:0], I[9:0]} of line
                                                128g + 16l + p (group g, layer l, port p).
``exponents_<set>.hex``   35      2             Exponent E of group g on line g.
``comb_<set>.hex``        1,536   22            One egress beat {tuser[23:0], tdata[63:0]}.
========================  ======  ============  ===============================================

A ``comb_<set>.hex`` file is a short bit-exact check of the combiner alone.
Its comment line gives the seed and the ``OUT_SHIFT`` value. It holds the
egress beats of symbol 0, with the generator loaded with that seed at the
first beat of the symbol and the weights of the set active. Only PRBs 0 to 31
are listed, which are the first two windows of every partition (groups 0 to
3). They are in PRB order, then subcarrier, then layer pair, which is the
order in which each partition sends them. The merge interleaves whole
packets of the four partitions (:doc:`interface`, Layer egress), so a check
against this file compares each partition's own sequence, or looks beats up
by ``tuser``.

The files are regenerated with ``python3 model/gen_cases.py`` from the
repository root (``make cases``), and the output must be identical to the
committed files. ``python3 model/gen_cases.py --check`` compares without
writing, and the model tests (``python3 -m pytest tests/model``) run it and
recompute every ``comb_<set>.hex`` from the weight files.

Weight accuracy
~~~~~~~~~~~~~~~

``tests/model/test_gs.py`` compares the model's weights, W x 2^-(E+12), with
numpy's pinv(H). The error of a group is the Frobenius norm of the difference
relative to that of pinv(H). Each draw of groups comes from a fixed seed.

==========================================================  =========  ========
Groups                                                      Per group  Mean
==========================================================  =========  ========
Complex Gaussian of 30, 1,000 and 2,000 rms, 100 each       0.8%
Uniform in -2,047 to 2,047, 100                             1%
Uniform, with one layer a copy of another plus uniform      1.25%      1%
noise of up to 384, 256 and 192 on each I and Q value, 50
each (condition numbers 13 to 59)
==========================================================  =========  ========

Testbench runs
--------------

The top-level testbench (``tb/bfc_tb.sv`` with its runs in
``tb/bfc_tb_tests.svh``) sees ``bfc_top`` only at its ports and predicts every
egress beat itself. Its source draws the samples with the generator above
(seed 1, or ``+seed=N``) and the bench keeps the 16 ports of each PRB. When a
PRB is complete, the bench forms its 12 packets with the combiner formula of
the interface specification and the weights of the case set that the block was
given, and queues them for partition PRB[4:3]. Before it touches the block,
every run checks this reference against every ``comb_<set>.hex`` file, so
the bench and the model agree on the arithmetic. The seed and ``OUT_SHIFT`` of
each set are read from the comment line of its ``comb`` file.

The egress monitor takes each packet from the queue of its partition. That
one comparison checks the tags, the order within the partition, the packet
structure (4 beats, layer pairs 0 to 3, ``tlast`` on the fourth) and every data
bit, and it finds lost or repeated packets. The monitor also holds the AXI
rule that ``tvalid`` stays high and the beat stays stable until it is taken.
At the end of each run every queue must be empty.

The bench models the bank swap from what it has seen at the ports. A strobe
arms the swap only when the bench has read ``SET_READY`` from ``GS_STATUS``.
The next symbol that starts a slot then moves to the new set as a whole,
together with every symbol after it. The bench applies the block's rule: a
symbol starts a slot when its number is not greater than that of the symbol
received before it, or when it is the first symbol since reset (the bench
forgets the previous number on ``rst_n``). A muted symbol is one that is not
sent. So with a strobe between symbols 13 and 1, the sequence 13, 1, 2 swaps
at symbol 1, which is a slot whose symbol 0 is muted. With the strobe during
symbol 1, the sequence 1, 4, 2 swaps at symbol 2, because 4 follows 1 with a
rising number although a whole slot was muted between them.

Because a register read lags the block by about 90 cycles, strobes are placed
only where the outcome is certain: at least three groups before the end of a
set, at least 100 cycles before the first beat of a symbol that starts a
slot, or at least five groups into such a symbol. The runs that existed before
this rule kept their numbering, since every swap they expect falls on a
symbol 0 that is either the first since reset or follows a higher number.

Two source modes are used. A source that is never idle keeps ``tvalid`` high
for a whole symbol. A source at line rate receives two beats in every three
cycles into an unbounded buffer and offers a beat whenever the buffer holds
one, so a stall of the block builds a backlog that is then drained at one
beat per cycle.

The SRS source offers its beats back to back unless a run asks for pauses.
In ``srs_reset``, ``srs_overlap`` and ``srs_restart`` it pauses after a taken
beat with a chance of 32 in 256, for 1 to 12 cycles. The pauses come from a
second xorshift state, loaded with the run's seed XOR 0x9E3779B9, so a run
repeats exactly. While a beat is offered, ``srs_valid`` and ``srs_data`` are
held until it is taken, as the interface requires.

======================  ===============================================================  =============
Run                     What it does and checks                                          Finding
======================  ===============================================================  =============
``workload``            Three symbols with the source never idle, then two at line       DR-1, DR-6
                        rate. The ``typical`` set arrives with the second of these and
                        is processed partly under load and partly in the idle stretch
                        that follows, with the strobe running. The swap is armed by a
                        strobe in the idle window and takes effect at the next symbol
                        0, which is sent at line rate and checked bit for bit. The set
                        must be ready within 78,490 cycles of its last estimate, and
                        ``REFRESH_MAX`` at most 2,200 and consistent with the time the
                        whole set took. Every ``REFRESH_LAST`` read while a set is
                        processed (in every run) lies between the spacing of finished
                        groups and 2,200. The three egress holds of the mutant section
                        follow. Last, the source stops before PRB 24 until every packet
                        is out, and again before PRB 28 until the first window of
                        partition 3 is out and 23 cycles more. The second window must
                        leave sooner after its last beat than the first, which met a
                        closed root gate (74 against 78 cycles).
``reset_clk``           ``rst_n`` alone at beat 10,000 of a symbol on valid weights,     DR-2
                        with a register read waiting across it. After 2,000 idle
                        cycles on a second set (every gate closed), ``rst_n`` again,
                        with a write and an offered beat in the first cycle after it.
                        ``s_axis_ant_tready`` and ``m_axis_lyr_tvalid`` stay low
                        during the reset although a beat is offered, every register
                        returns to its reset value, and the outputs are zero.
                        Then eight passes of ``rst_n`` for L = 2 to 12 cycles, each
                        falling within two cycles of one in which the source offers
                        a beat, the egress is ready and an SRS set streams, with all
                        three ports high. With the fall between rising edges 0 and
                        1, ``s_axis_ant_tready``, ``srs_ready`` and
                        ``m_axis_lyr_tvalid`` must be low at edges 3 to L + 10. The
                        run prints how many passes had each port high at edge 2,
                        and fails if one of them never was. Each pass ends with the
                        reset values and a symbol at zero output.
``reset_cfg``           ``cfg_rst_n`` alone during a read in mid-traffic, then a read    none
                        in the first ``cfg_clk`` cycle after it. Again during a write
                        with the carrier idle, where the write may land once or not
                        at all. ``reg_ack`` stays low during the reset, and the data
                        path, ``CTRL`` and the SRS state are undisturbed. Then a
                        ``cfg_rst_n`` of exactly two cycles cuts a read of ``ID`` at
                        every cycle from its request to three cycles past its
                        acknowledge, 64 cuts in all at spread ``clk`` phases, and a
                        read of ``CTRL`` starts in the first cycle after each.
                        ``reg_ack`` must be low in the second cycle after the fall
                        and in the new read's first two cycles, the new read must
                        return ``CTRL``, and ``reg_ack`` must stay high until
                        ``reg_req`` falls (also ``+test=cfg_reset_phases`` alone).
``srs_reset``           ``rst_n`` after beat 1,000 of a set. The source then offers      DR-5
                        beat 0 of ``fullscale``, which must wait for ``START``. That
                        set is checked through the outputs after its swap. Then
                        ``START`` and the ``correlated`` set, whose weights are
                        checked through the outputs of symbols 0 and 1 after the
                        second swap. Every set arrives with pauses.
``regs``                Reset values, read and write, address bits [1:0] ignored,        DR-13
                        read-only registers and unused addresses, ``SRS_CTRL`` written
                        0 and 1, the beat count, ``SLOT_CYCLES`` with a five-cycle
                        strobe, strobes with an incomplete set, ``REFRESH_LAST`` and
                        the clearing of ``REFRESH_MAX``. Eight passes of ``START``, one
                        to eight ``REFRESH_MAX`` writes and group 0 alone, which start
                        group 0 at every even phase of the op slot (counts of 2,038 to
                        2,052). After each, ``REFRESH_MAX`` must equal ``REFRESH_LAST``
                        and ``GS_STATUS`` must read exactly 1. Then, in the same run,
                        an acknowledged write with ``reg_req`` held high while the
                        requester shows other inputs (``SRS_CTRL`` with ``START`` after
                        a ``CTRL`` write, another ``OUT_SHIFT``, ``CTRL`` after a
                        ``START``), then ``rst_n`` for 8 ``clk`` cycles. ``reg_ack``
                        must stay high for 40 ``cfg_clk`` cycles and fall after
                        ``reg_req``. ``CTRL`` reads 0, no ``START`` takes effect and
                        offered SRS beats wait. Later accesses work, and a write raised
                        during a 40-cycle ``rst_n`` is acknowledged after it and lands
                        once.
``egress_hold``         ``m_axis_lyr_tready`` held low for 6,000 cycles in mid-traffic   DR-3
                        (the ingress must have stopped), and again for 3,640 cycles
                        right after the last beat of a symbol, far beyond the 32-cycle
                        hang time. Nothing is lost or repeated, and the next symbol
                        goes through.
``short_group_muted``   A symbol whose beats carry the next-symbol-muted bit, then       DR-4
                        no beats. Every packet, PRB 272 included, must leave within
                        12,000 cycles of the last beat. A symbol 0 follows.
``strobe_cases``        A strobe with the set incomplete arms nothing. A late strobe     DR-7
                        (five groups into symbol 0) leaves that symbol and the
                        next one on the old weights, and the swap comes with the
                        following symbol 0. A second set (``illcond``) then meets an
                        early strobe, a second strobe of three cycles, and a strobe
                        while the swap is marked, and swaps exactly once. Last, a
                        strobe rises 30 cycles before a 5-cycle ``rst_n`` and stays
                        high until 45 cycles after it, past the internal reset.
                        It must not count, so ``SLOT_CYCLES`` reads 0 after a
                        one-cycle strobe 200 cycles later, and the cycles between
                        the two strobes after another one.
``srs_overlap``         ``illcond`` follows ``fullscale`` at once and is held back       DR-10
                        group by group, without spoiling ``fullscale``. ``START`` after
                        1,000 of its beats restarts the count and keeps the finished
                        set, and the ``tiny`` set sent next is checked after the
                        second swap. Every set arrives with pauses.
``srs_restart``         32 passes of ``START`` followed by groups 0 and 1 of             DR-10
                        ``typical``, with a pause of 0 to 31 cycles between the two
                        groups. Group 0 is loaded while group 1 is written into the
                        same SRS macro, and the pause moves the end of group 1 across
                        that load. ``GS_STATUS`` must show 0 groups right after each
                        ``START``, and group 0 must be written within 4,400 cycles of
                        the last beat. Then ``START`` while the Gram-Schmidt unit is
                        five groups into ``typical``, which arrives with pauses, as do
                        the sets after it. ``GS_STATUS`` must show 0 groups at once.
                        ``fullscale`` is then sent with the whole ``tiny`` set right
                        behind it, and symbol 0 after the swap must match ``fullscale``
                        in every group, so no group may come from ``typical`` or from
                        ``tiny``'s estimates.
``muted_symbol0``       Symbol 13, then a strobe and symbol 1 (symbol 0 muted), which    DR-12, DR-7
                        must be the first symbol on ``typical``. With ``fullscale``
                        ready, a late strobe five groups into the next slot's symbol
                        1 leaves it on ``typical``, and so does symbol 4, which
                        follows a fully muted slot with a rising number. Symbol 2
                        then swaps to ``fullscale``.
``start_while_gated``   ``typical`` stops after group 4, so the Gram-Schmidt unit        DR-18
                        writes five groups and waits for group 5 with its clock gate
                        closed. ``START`` is written then. ``GS_STATUS`` must show 0
                        groups at once and ``REFRESH_MAX`` must keep its count. A
                        write to ``REFRESH_MAX``, while the unit waits for group 0 of
                        ``illcond`` with its gate closed again, must read back 0.
                        After the first group of ``illcond`` it must equal
                        ``REFRESH_LAST``, and after the whole set lie between
                        ``REFRESH_LAST`` and 2,200. Symbol 0 after the swap must
                        match ``illcond`` in every group, so no group of
                        ``typical`` may be left in the bank.
======================  ===============================================================  =============

The specification allows at most 12 runs, and the sign-off's design check
counts them. The register port's two cases share the run ``regs``, which
ends with the case that was once the run ``reg_reset_ack``, so that
``start_while_gated`` fits.

Every run also checks the rule of DR-11, which the ECO's early close relies
on: no beat and no weight row is sent to a partition in the 12 cycles before
its root gate enable falls, nor in the cycle in which it falls. The check
(``tb/gate_close_check.sv``) is bound into ``bfc_top`` and probes these
signals:

===================================  ==========================================
Signal in ``bfc_top``                Meaning
===================================  ==========================================
``u_clk_ctrl.root_enable_q[p]``      enable flop of the root gate of p
``pop[p]``                           a beat left the steering for p
``u_wgt_tx.send``                    a weight row left the input of ``wgt_tx``
``u_wgt_tx.partition``               the partition of that row
===================================  ==========================================

The sign-off bench must see the design at its ports alone, and it also runs
on netlists in which these names are gone. The check is therefore compiled
by ``make bench``, which runs all twelve runs with it,
and not by the sign-off's own bench build. Each run prints how many closings
it checked, from 10 in ``short_group_muted`` to 155 in ``workload``. To see
it fire, we forced ``root_enable_q[0]`` low for three cycles, two cycles
after the 5,000th beat to partition 0 of ``workload``, in a copy of the
bench. The run stopped at the first closing with this message::

  %Error: gate_close_check.sv:30: Assertion failed in bfc_tb.dut.u_gate_close_check.unnamedblk1:
  partition 0: root gate enable fell 0 cycles after a beat or weight row was sent to it

We also ran ``muted_symbol0`` and the ``reg_reset_ack`` case on the RTL before the
fixes of DR-12 and DR-13. ``srs_restart`` passed there too, since DR-10 was
already answered, so we ran it on a copy of the current RTL whose
``gs_unit`` never sees ``START``. ``start_while_gated`` was written for the
unit gate whose enable is decided a cycle early and held in
``core_enable_q``, which must take the early sources of both pulses from
``reg_if``. We ran it on a copy with
``tests/cases/faults/gs_gate_late_pulses.patch`` applied (``patch -p1`` from
the repository root), whose enable flop takes the registered ``srs_start``
and ``refresh_clear`` instead, as a retimed gate without DR-18's fix would.
Before the gate was retimed (the RTL of c2a705f), the same run was seen to
fail on a copy whose ``core_enable`` left both pulses out. Each run failed
with the first message below, and each passes on the RTL as it stands.

=====================  ===========================  ==============================================
Run                    RTL                          First message
=====================  ===========================  ==============================================
``muted_symbol0``      before the DR-12 fix         ``data: PRB 0 subcarrier 0 symbol 1 pair 0
                                                    expected 0284f959fcc7fbc5 got
                                                    0000000000000000``
``reg_reset_ack``      before the DR-13 fix         ``CTRL after rst_n behind its acknowledged
                                                    write: register 0004 reads 00000005``, and
                                                    after the third case ``srs_ready high before
                                                    START was written``
``srs_restart``        ``START`` not wired to       ``group count after START, pass 1: register
                       ``gs_unit``                  0010 reads 00000001, expected 00000000 under
                                                    mask 0000003f``, and the same in passes 2 to
                                                    25, the last it prints
``start_while_gated``  ``gs_unit`` of c2a705f       ``group count after START while the unit
                       without both pulses in its   waits for group 5: register 0010 reads
                       enable                       00000005``, then ``REFRESH_MAX written
                                                    while the unit waits for the new set:
                                                    register 0018 reads 000007d2`` and data
                                                    errors from PRB 0 on
``start_while_gated``  ``gs_unit`` with the fault   ``group count after START while the unit
                       patch of DR-18               waits for group 5: register 0010 reads
                                                    00000005``
``srs_restart``        ``srs_store`` before the     ``group 0 not written 4400 cycles after group 1
                       fix of the lost read         came in with a pause of 11 cycles``, and the
                                                    same with pauses of 17, 18 and 24
``reset_cfg``          ``reg_if`` of 0229782,       ``cfg_rst_n 2 cycles into an ID read, pass 2:
                       before ``reg_ack`` took the  reg_ack high in the second cycle after
                       reset synchronizer's output  cfg_rst_n fell, the CTRL read's first, with
                                                    reg_rdata 42464301``, at the cut two cycles
                                                    after the request in each of the 8 sweeps
=====================  ===========================  ==============================================

The two-cycle ``cfg_rst_n`` sweep in ``reset_cfg`` cannot see the guard in
the register port that holds a new request until the previous acknowledge
has fallen (``~ack_sync`` in ``start``). With ``cfg_rst_n`` alone, the old
acknowledge has already cleared before the new request can start, so a copy
without that term passes the run. The guard matters only where ``clk`` is
stopped or far slower than ``cfg_clk`` when ``cfg_rst_n`` ends, which no
run produces.

The last row is a fault that the bench first missed. In ``srs_store`` a read
of the Gram-Schmidt unit's group load that waited behind the last two rows of
a group, which are written in consecutive cycles, was overwritten by the next
read request. One row never arrived and the group load waited for good. This
needs a set that streams into the SRS macro that the unit is loading from, as
the first set after ``START`` does, with the last two beats of group 1 taken
back to back just when a read is waiting and the next one is issued. Every
set in the bench used to arrive back to back, so group 1 always ended at
almost the same point of the group 0 load, and no request was waiting there.
The sweep at the start of ``srs_restart`` now moves the end of group 1 across
the load one cycle at a time, and three runs send their sets with random
pauses.

We checked the catch in a scratch copy of the repository with the
``srs_store`` from before the fix. With the previous bench all twelve runs
pass there. With this bench ``srs_restart`` fails in passes 11, 17, 18 and 24
of the sweep, each time with no group written, and the other eleven runs pass.
That ``srs_store`` also differs in port timing, since it has no port register,
but none of those runs fails on it, so the failure is the lost read.
On the current RTL every pass writes group 0. In a scratch build of the
current RTL we bound a probe into ``srs_store`` that flags a read request
arriving while the previous one still waits. It fired in those four passes and
nowhere else in the twelve runs, so with seed 1 the random pauses alone do not
reach the case, and the sweep is what catches it.

On both copies ``regs`` fails as well, at its own clear of ``REFRESH_MAX``
(``REFRESH_MAX cleared by a write: register 0018 reads 000007cd`` on c2a705f,
``0000080d`` with ``gs_gate_late_pulses.patch``), which it writes while the
unit waits for group 2. The
other eleven runs pass. ``srs_restart`` passed on the first copy because its
restart sweep then only waited for a nonzero group count, and a lost
``START`` left the count of the previous pass in place. The sweep now reads
``GS_STATUS`` right after each ``START`` and expects 0 groups, which gives
the first message of the table on the copy whose ``gs_unit`` never sees
``START``. Before ``start_while_gated``, the clear was covered
while the unit is gated but ``START`` was not. We also built the copy with one
pulse left out at a time and ran ``regs``, ``srs_restart`` and
``start_while_gated``. Without ``srs_start`` alone, ``start_while_gated``
fails at the group count as in the table and the other two pass. Without
``refresh_clear`` alone, it fails first with ``REFRESH_MAX written while the
unit waits for the new set: register 0018 reads 000007d2``, ``regs`` fails as
above and ``srs_restart`` passes.

The copy of c2a705f left the pulses out of ``core_enable``, which no longer
exists, since the unit gate now takes its enable from a flop decided a cycle
ahead. Its counterpart for that flop is
``tests/cases/faults/gs_gate_late_pulses.patch``, which feeds the flop the
registered pulses instead of their early sources in ``reg_if``. On a copy with
it, ``regs`` fails first with ``REFRESH_MAX cleared by a write: register 0018
reads 0000080d`` and ``start_while_gated`` with ``group count after START while
the unit waits for group 5: register 0010 reads 00000005``. ``srs_restart``
passes, because every ``START`` of its sweep meets the unit while it still
works on group 1, so the gate is open anyway.

DR-8 (scan-shift hold) and DR-9 (port budgets) are not covered by these runs.
They are judged by the sign-off timing run and the scan shift simulation.

The runs print these figures:

======================  =======================================================  ================
Figure                  Meaning                                                  Bound
======================  =======================================================  ================
``symbol_cycles``       cycles from the first to the last accepted beat of a     39,245
                        symbol, worst of the back-to-back symbols after the
                        first
``ready_low_max``       longest stretch of ``s_axis_ant_tready`` low while a     none (631 in the
                        beat was offered at line rate, from the middle of the    plan's model)
                        first line-rate symbol to the end of the second
``source_backlog_max``  largest backlog of the line-rate source over the same    none (about 420
                        stretch, in beats                                        in the plan)
``refresh_cycles``      ``REFRESH_MAX`` after the workload's set                 2,200
``idle_start_ns``,      the idle power window: carrier idle, strobe running,
``idle_end_ns``         Gram-Schmidt finished
``load_start_ns``,      the load power window: line rate on the new weights
``load_end_ns``
======================  =======================================================  ================

ECO revision runs
-----------------

The ECO revision is tested with this testbench and ``eco/tb.patch``, which is
applied with ``patch -p1`` to the ECO's copy of the repository, beside
``eco/rtl.patch``. The patch adds two runs, ``eco_muted`` and ``eco_reset``, and a
second bound check, ``muted_close_check``, in ``tb/gate_close_check.sv``. The
twelve runs above stay as they are and run on the ECO's RTL too, and the base
revision's own ``tb/`` keeps its twelve runs.

The new runs judge the root gates, which no port shows, so they need the bound
check and run only in a build that has it. In the copy, ``tb/run_bench.py``
adds them to the runs of ``design.json``. They are kept out of
``design.json`` itself, because the sign-off bench allows twelve runs and sees
the ports alone. The check writes its counts into the bench and marks itself
present, so a run built without it fails. Built as the sign-off bench is,
without ``tb/gate_close_check.sv``, both runs fail with ``muted_close_check
is not bound into bfc_top, so the ECO rule goes unchecked``.

Besides the signals of ``gate_close_check``, the check probes these, so the
ECO must keep their names:

=========================================  ==========================================
Signal in ``bfc_top``                      Meaning
=========================================  ==========================================
``busy_q``                                 ``busy`` of each partition, as the top
                                           sees it
``steer_wake``, ``wgt_wake``               a beat or weight row waits for the
                                           partition
``shift_changed``                          a ``CTRL`` write (``ctl_wake``)
``part_clk``                               the partitions' gated clocks
``ctl_shift_q``                            ``OUT_SHIFT`` as sent to the partitions
``u_part<p>.u_part_ctl.out_shift``         ``OUT_SHIFT`` inside partition p
``s_axis_ant_*``                           accepted beats, their ``tlast`` and
                                           ``tuser``
=========================================  ==========================================

The check follows the muted state of each partition. A partition is muted
from the pop of a symbol's last beat (``tlast``) that carries
``s_axis_ant_tuser[20]`` until the next beat popped to it. That beat is PRB
272, in group 34, so only partition 2 is ever muted (DR-14). A partition is
quiet in a cycle in which it is not ``busy``, has no beat or row waiting, gets
no pop and sees no ``ctl_`` change. The check applies these rules in both
runs, on top of the DR-11 rule of ``gate_close_check``:

==============  ==================================================================
Rule            Check
==============  ==================================================================
early close     The root gate of a muted partition stays open for at most 4 quiet
                cycles after its last wake, and at most 15 cycles after the last
                beat or row sent to it. The base's decision path without the hang
                gives 2 and 13, so this leaves the ECO two cycles.
hang            The gate of any other partition stays open for 32 to 36 quiet
                cycles after its last wake. The base gives 34.
wake            A beat or row is sent only once the enable has been high in the
                two cycles before the send was decided. The first beat to a
                muted partition that is shut leaves at most 5 cycles after it
                asked, as in the base.
``ctl_``        A shut partition holds the top's ``ctl_shift`` again within 4
                cycles, so a change must reach it through its own opening.
reset           Every partition gets at least 3 clock edges while ``core_rst_n``
                is low.
==============  ==================================================================

======================  ===============================================================  =============
Run                     What it does and checks                                          Finding
======================  ===============================================================  =============
``eco_muted``           ``typical`` is swapped in at symbol 0, with ``fullscale``        DR-3, DR-11,
                        sent right behind it. Symbol 1 carries the muted bit, and the    DR-12, DR-14
                        egress is held for 3,640 cycles after its last beat. Once the
                        egress drains, partition 2 must close early and the others
                        after the hang. Rows of ``fullscale`` must then reach partition
                        2 while it is drained and muted, in the cycles in which the
                        close would otherwise be decided, and symbol 3 wakes it. With
                        ``fullscale`` ready, symbol 13 carries the muted bit, a
                        ``CTRL`` write changes ``OUT_SHIFT`` from 0 to 3 while
                        partition 2 is shut early, and a strobe arms the swap. Symbol
                        1 (symbol 0 muted) must be the first on ``fullscale``, at the
                        new shift.
``eco_reset``           ``typical`` is swapped in at symbol 0, and symbol 1 carries      DR-2, DR-14
                        the muted bit. 500 cycles after partition 2 has shut early,
                        ``rst_n`` alone is low for 20 cycles, with symbol 4 offered
                        during it, so its first beat is taken in the first cycle
                        after the reset. The registers must read their reset values
                        and symbol 4's outputs must be zero. Symbol 4 also carries
                        the muted bit, and partition 2 must close early after it.
======================  ===============================================================  =============

These runs have not yet been run on the ECO's RTL. To see what they catch, we
ran them on the base RTL and on scratch copies of the RTL that hold a small
model of the ECO of our own (a muted flag per partition in ``clk_ctrl`` that
drops the hang from the open decision). The model passes both runs, and the
base and five faulty versions of the model fail as below. In the fourth, the
muted flag has no reset and the early close masks the enable behind the
reset's force, so partition 2 stays shut through ``rst_n``.

=================================================  ==================================================  ==================================================
RTL                                                ``eco_muted``                                       ``eco_reset``
=================================================  ==================================================  ==================================================
base                                               ``partition 2: gate open 4 cycles after it          the same
                                                   drained before a muted symbol``
early close without the sent-recently term         ``partition 2: root gate enable fell 3 cycles       passes
                                                   after a beat or weight row was sent to it``
                                                   (``gate_close_check``)
gate ready after one open cycle while muted        ``partition 2: weight row sent after fewer than     passes
                                                   two open cycles``
``ctl_`` change left out of the wake while muted   ``partition 2: shut with OUT_SHIFT 0 while the      passes
                                                   top holds 3``
early close masking the reset's force              passes                                              ``partition 2: 0 clock edges during reset``
muted flag without reset                           passes                                              ``partition 2: gate closed 2 cycles after it went
                                                                                                       quiet, inside the 32-cycle hang``
=================================================  ==================================================  ==================================================

On the model, partition 2 closed 2 quiet cycles after each muted symbol
drained and the other partitions after 34. Its first beat left 5 cycles after
it asked, the ``CTRL`` write reached it in an opening of exactly one clock
edge, 20 weight rows were sent to it while it was drained and muted, and every
partition got 26 clock edges during the reset. ``eco_muted`` takes 215,509
cycles and ``eco_reset`` 150,368, which is 1.8 s and 1.1 s in Verilator. The
twelve runs above also pass on the model.

The faulty wake shows only on weight rows. A beat for a shut partition
reaches the head of the steering three cycles after it asks for the gate, so
even a gate that is ready after one open cycle sends it after two.

Coverage
--------

Line and branch coverage are measured by the sign-off tool's coverage check
over all runs of the bench, and CI runs it at both levels. The figures below
are from the run on the RTL frozen at 401d3bb with the bench of this
revision. The bench of 401d3bb gave the same figures.

=============  ============================  ==================
Measure        ``bfc_top`` (with partition)  ``bfc_part``
=============  ============================  ==================
Lines          1,777 of 1,782 (99.7%)        501 of 501 (100%)
Branches       840 of 853 (98.5%)            218 of 219 (99.5%)
=============  ============================  ==================

What is left falls into these kinds:

* Saturation and shift limits that the case sets do not reach: the negative
  and long right shifts of ``gs_pack``, the saturated refinement of
  ``gs_rsqrt``, the exponent clip above 31 and the floor of ``t_min`` in
  ``gs_unit``, the clamp of ``OUT_SHIFT`` + E at 27 in ``win_rd``, and the
  20-bit saturation of ``slot_timer``, which needs 2^20 cycles between
  strobes.
* The ``test_mode`` bypass of the reset synchronizers in ``clk_ctrl`` and
  ``reg_if``, which only the scan shift simulation uses.
* Guards of the op generator in ``gs_unit`` that the fixed schedule never
  takes: the first ``SOLVE`` waiting for the pack of the previous group, which
  always ends long before, and the default state.

Mutant survivors
----------------

The sign-off mutant check draws its mutants from the RTL as Yosys reads it
and runs each one through the bench runs of its configuration, with every
flop starting at all ones. For ``bfc_part`` the bench is this testbench with
the mutant placed in all four partitions, and only the ``workload`` run is
used, so a check that is meant to catch a partition mutant has to be in that
run.

Partition mutant 100 of an earlier draw was a survivor that a legal input can
show at the ports. It kept ``lnk_credit`` high for as long as the last read
flag of a window stayed set, so the steering got extra window credits
whenever a partition waited between windows. The extra credits only matter
when a partition holds two full windows and the stream reaches its next
group, and that needs the egress held for long enough. The three egress holds
near the end of ``workload`` are the case we added for it. After an idle
stretch a symbol starts with ``m_axis_lyr_tready`` held low, and the ingress
must stop because no window can drain (the interface specification, antenna
ingress: the stream waits when a partition has no free window). After the
release every packet is checked as usual. Whether the extra credits add up
to a nonzero count depends on the phase in which the symbol meets the
partitions, so the case runs three times and the last two passes start one
cycle apart. Without a mutant the ingress stops after 3,080 beats each time.
With mutant 100 it took 6,152 beats in the second pass, a window was
overwritten and the data check failed.

Figures
~~~~~~~

Both checks ran with the default seed on the RTL frozen at 401d3bb, first
with the bench of that commit and then with the bench of this revision, from
the repository root::

  signoff run signoff/bfc_top.toml --only lock,design,bench,mutants,coverage -j 3
  signoff run signoff/bfc_part.toml --only lock,design,bench,mutants,coverage -j 3

Both drew the same mutants. Caught counts include mutants that hung a run,
and mutants proved equivalent were replaced by the tool (one in each draw of
the top and three in the partition's control draw). The lock, design, bench
and coverage items passed in all four runs.

============  =======  ======  =====
Check         Draw     Before  After
============  =======  ======  =====
``bfc_top``   all      27/30   29/30
``bfc_top``   control  17/20   17/20
``bfc_part``  all      27/30   28/30
``bfc_part``  control  19/20   19/20
============  =======  ======  =====

Before, the top's survivors were 11, 18 and 20 of the full draw and 95, 97
and 104 of the control draw, and the partition's were 11, 26 and 27 of the
full draw and 109 of the control draw.
The cases below catch top 18 and 20 and partition 26. We checked each catch
on the netlist that the check builds, by running the new bench on it with
the mutant switched on.

Cases added for survivors
~~~~~~~~~~~~~~~~~~~~~~~~~

Top mutant 20 inverts bit 1 of the address constant 6 in the ``reg_if``
read multiplexer, in the slice that Yosys builds for bits [7:6]. A read of
``REFRESH_MAX`` then returns 0 in those bits, and a read of ``GS_STATUS``
returns bits [7:6] of ``REFRESH_MAX`` in its own bits [7:6], which are
otherwise 0. Every count that the previous bench produced lay between 2,048
and 2,065 (0x800 to 0x811, seen by a probe in a scratch build), so those bits
were always 0. A group's count depends on
the phase of the unit's 16-cycle op slot at which its load starts, since the
computation begins at the next slot boundary after the load. The slot
counter is cleared by ``START`` and runs only while the unit's clock gate is
open, and each ``REFRESH_MAX`` write opens the gate for two cycles. ``regs``
now ends with eight passes of ``START``, one to eight such writes and group 0
alone, which give counts of 2,042, 2,040, 2,038, 2,052, 2,050, 2,048, 2,046
and 2,044. After each pass ``REFRESH_MAX`` must equal ``REFRESH_LAST`` and
``GS_STATUS`` must read exactly 1. With the mutant, five passes fail, the
first with::

  GS_STATUS after group 0 alone, phase pass 1: register 0010 reads 000000c1, expected 00000001 under mask ffffffff
  REFRESH_MAX 1850 after group 0 alone, whose count is 2042, phase pass 1

Top mutant 18 holds bit 4 of partition 3's hang count at 0, so the count
runs 32, 15, 14 and on down, and the root gate closes about 17 cycles after
the partition goes quiet instead of 33. Partition mutant 26 holds ``busy``
of ``out_fmt`` high, so no root gate ever closes. The previous survivor table
counted both as changes of power alone, but the ports show them. As the interface specification says under
antenna ingress, a beat reaches a partition later when its gate has closed,
which happens once it has been idle for about 34 cycles. With the source
never idle the extra cycles stay in the ingress FIFO until the window is
complete, so the window's packets leave later too. ``workload`` now ends with
a symbol that stops before PRB 24 until every packet is out, so partition 3
takes its first window behind a closed gate, and again before PRB 28 until
that window is out and 23 cycles more. The first packet of PRB 24 leaves 78
cycles after the last beat of PRB 27, and that of PRB 28 leaves 74 cycles
after the last beat of PRB 31. The check requires the second to be the
shorter. With mutant 18 both take 78 cycles, and with mutant 26 both take
74, so ``workload`` fails::

  partition 3: window at PRB 28 left 78 cycles after its last beat following 23 quiet cycles, no sooner than the one at PRB 24 behind a closed gate (78)

We swept the pause before PRB 28 in a scratch copy of the bench. On the RTL
the second window takes 74 cycles for pauses of up to 29 cycles and 78 from
33 on. With mutant 18 it takes 74 up to 13 cycles and 78 from 17 on. The 23
cycles lie in the middle of the range that tells them apart. The symbol adds
about 33,000 cycles to ``workload``.

In all, the bench now runs 1,788,724 cycles, against 1,731,419 before the
cases (3.3% more). ``workload`` went from 348,484 to 381,745 cycles, ``regs``
from 11,092 to 33,026 and ``srs_restart`` from 173,641 to 175,751, with the
group count check after each ``START`` of its sweep. The figures that
``workload`` prints did not change. Timed one run at a time with
``tb/run_bench.py`` on the shared build machine at a load of about 7, the
previous bench took 18.3 s twice and this one 16.5 s and 19.3 s, so the
difference is within the machine's noise.

Remaining survivors
~~~~~~~~~~~~~~~~~~~

No trace at the ports can show the survivors below, for the reasons given.

=========  ======================================  ==================================================
Mutant     Change                                  Reason
=========  ======================================  ==================================================
top 11     ``u_gs_unit.u_pack.shifted_valid_q``    The unit's clear lasts at least 8 cycles for
           loses its reset                         ``rst_n``, and ``convert_q`` and ``wrow_valid``
                                                   fall on its first edge, so the flag falls on the
                                                   second. ``START`` clears the unit for one cycle,
                                                   and the flag can stay high after it if a word was
                                                   converting. That one cycle moves the empty row
                                                   assembly from word 0 to word 1 and writes a stray
                                                   word into ``held_q[0]``. No row can complete
                                                   before the next pack start, which returns the
                                                   assembly to word 0, and the first word of row 0
                                                   then overwrites ``held_q[0]``. That start comes
                                                   only after a whole group has been loaded and
                                                   computed.
top 95     ``u_part1.u_out_fifo.out_user`` loaded  ``out_user`` also changes while ``out_valid`` is
           in every cycle                          low. The merge registers it in every cycle but
                                                   writes it into its packet buffer only with the
                                                   valid bit, and in every cycle with ``out_valid``
                                                   high it holds the value that ``load`` gives. The
                                                   value never reaches ``m_axis_lyr_tuser``.
top 97     ``u_part0.u_win_wr.window_last_prb``    The register keeps its power-up value, which the
           never written                           check's all-ones start makes 3. Partition 0 never
                                                   receives PRB 272, so each of its windows ends on
                                                   PRB[1:0] = 3 and the correct value is always 3.
                                                   No input sets the power-up value. From a start of
                                                   zeros a window would be read as one PRB long, so
                                                   the tool's proof, which starts there, cannot
                                                   close it.
top 104    ``u_part3.u_win_rd.open_last_prb``      The register then holds the last PRB of the
           loaded in every cycle except the one    window as it was a cycle before the window opens.
           where a window opens                    Partition 3 never receives PRB 272, so every one
                                                   of its windows has 3 there, before and after.
part 11    ``u_wgt_rd.queue_last[2]`` loaded in    The flag of entry 2 follows the row register's
           every cycle                             last-row flag a cycle late. It can differ only
                                                   while entry 2 holds an older row than the
                                                   register, with the other flag, which needs a
                                                   window's last row to arrive with three or more
                                                   entries ahead of it. The fetch keeps the queue
                                                   and its three read stages at five entries, and
                                                   the lanes never stop inside a subcarrier (egress
                                                   backpressure stops them only at its start), so
                                                   the queue is in the same state at every window's
                                                   last row. That row enters entry 1 in a cycle with
                                                   a pop. A probe in a scratch build saw all 2,297
                                                   last rows of the twelve runs enter there.
part 27    ``u_wgt_rd.queue_exponent[19]`` stuck   Bit 4 of the exponent is lost in entry 3, which
           at 0                                    matters only for E of 16 or more. A row w of W
                                                   meets w h = 1 for its own column h, and h is
                                                   below 2^13.5 with 12-bit estimates, so the
                                                   largest weight is at least about 2^-16 and E
                                                   cannot exceed about 13. The model gave at most 11
                                                   over 3,000 groups of random, full-scale sign,
                                                   Hadamard, sparse and scaled estimates, and the
                                                   case sets reach 10.
part 109   ``u_out_fifo.slot_subcarrier`` taken    Every beat of a packet carries the same
           on beats 1 to 3 instead of beat 0       subcarrier, and a slot is read only after its
                                                   fourth beat has been written, so the same value is
                                                   read.
=========  ======================================  ==================================================
