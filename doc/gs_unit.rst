Gram-Schmidt unit
=================

The Gram-Schmidt unit (``gs_unit``) turns the SRS estimates of one group, H
(16 ports x 8 layers), into the group's zero-forcing weights W = R^-1 Q^H. It
runs a modified Gram-Schmidt QR and a back substitution on one complex MAC, one
reciprocal square root and one 64 x 256 working memory. ``srs_store`` feeds it
and ``wgt_tx`` carries its rows to the partitions. ``model/gs.py`` is the
bit-exact reference, and this page gives the rules it follows.

Every step of the computation is a vector op over one column of 16 complex
words, that is two memory rows of 8 words. The unit starts one op every 16
cycles in a fixed program, so each op reads its operand rows and writes its
result rows at fixed cycles of its 16-cycle slot. No interlocks are needed.
Where a result is not back in time, the program holds an empty slot.

Number formats
--------------

A working word is 32 bits, with I in [15:0] and Q in [31:16], both two's
complement.

=================  ==========  ===================================================
Quantity           Bits (I/Q)  Meaning of the integer x
=================  ==========  ===================================================
H (estimate)       12          as received
V (working H)      16          H x 2^(s+1), s the group's block shift
Q                  16          q x 2^14, so a unit vector has norm 2^14
R[i][j], i < j     16          in the units of V
norm n[k]          36, real    sum of \|v\|^2 over the column, exact
y[k] = 1/r[k][k]   15 + 5      mantissa m (15 fraction bits) and t, 1/sqrt(n) = m x 2^-(15+t)
Y (back subst.)    16          in the units of Q x 2^-b, b the group's Y scale
Z = conj(W)        16          W x 2^(13 + t_min) for the scaled H
accumulator        37          exact dot product of 16 words
W mantissa         10          real weight = x x 2^-(E+12)
E                  5, 0..31    one per group
=================  ==========  ===================================================

Block scaling
~~~~~~~~~~~~~

The load finds s, the number of redundant sign bits that every I and Q value
of the group has in 12 bits (0 to 11). The ops of column 0 shift each raw value
left by s + 1 as they read it, so the largest value of every group lies between
2^11 and 2^12 in magnitude. A column norm is then at most sqrt(32) x 2^12 =
23,170, and every R entry fits in 16 bits. For example, a group whose largest
estimate is 90 has s = 4, and its values are used times 32.

Operations and rounding
-----------------------

Every right shift by h rounds half up, (x + 2^(h-1)) >> h with an arithmetic
shift, and uses no rounding term for h = 0. Every 16-bit result saturates to
-32,768 and 32,767. A dot product is exact in the accumulator and rounded once.

============  ========================================  ==================
Op            Result                                    Shift h
============  ========================================  ==================
NORM(k)       n[k] = sum \|v[k]\|^2                     none
SCALE(k)      q[k] = v[k] x m[k] >> h                   t[k] + 1
PROJ(k, j)    R[k][j] = (sum conj(q[k]) v[j]) >> h      14
UPDATE(k, j)  v[j] = v[j] - (R[k][j] q[k] >> h)         14
SOLVE(k)      Z[k] = Y[k] x m[k] >> h                   t[k] - t_min + 16 - b
AXPY(k, i)    Y[i] = Y[i] - (conj(R[i][k]) Z[k] >> h)   t_min - 1 + b
============  ========================================  ==================

The back substitution solves conj(R) Z = Q^T, column by column from k = 7 down
to 0, with Y = Q in place. t_min is the smallest t[k] of the group, but at
least 1. The largest Z then stays near 2^13, a factor of 4 below saturation.

Y starts as a unit vector at 2^14, but it does not stay there. Row i ends as
r[i][i] Z[i], which is about Z[i] x 2^(t[i] - t_min + 1), so a group with two
nearly equal layers, whose t values lie far apart, drives Y well beyond 16
bits. The back substitution therefore keeps Y at 2^-b of Q's scale, with
b = t_max - t_min + 1 held to 1 to 4. The first AXPY to read a row, AXPY(7, i),
takes its Y as Y[i] >> b, rounded, and every later shift in the table above
carries b. Row 7 is never an AXPY result, so SOLVE(7) reads Q itself and uses
b = 0. Groups with independent layers get b = 1 or 2. In the model tests,
groups with one layer equal to another plus noise (condition numbers 12 to
50) keep their weights within about 1% of the pseudo-inverse, as independent
groups do.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``gs_rsqrt`` takes n and gives m and t 8 cycles after its start:

1. t = (bit length of n - 1) div 2, and u = n shifted by 14 - 2t, so that
   2^14 <= u < 2^16. For n = 0 the result is m = 0, t = 0.
2. The top 7 bits of u (32 to 127) select a seed c = round(512 / sqrt((i + 0.5)
   / 32)) from a 96-entry table.
3. One Newton step: a = (u x c^2) >> 16, then m = (c x (3 x 2^16 - a) +
   2^10) >> 11, clipped to 32,767.

The relative error of m x 2^-(15+t) against 1/sqrt(n) is below 2^-12 for
every n up to 2^36.

A group needs only 8 roots, so the unit is sequential. One work register and
one 25 x 9 multiplier, whose second factor is always c, take the steps in turn:

=====  ===============================================
Cycle  Work register at the end of the cycle
=====  ===============================================
0      n (the start cycle), with t in its own register
1      u
2      u, while c is loaded
3      u c
4      a = u c^2 >> 16
5      c a
6      m
=====  ===============================================

``done`` is high in cycle 8, and m and t hold until the next start. A start
must come at least 8 cycles after the one before. The program keeps them much
further apart, because a root starts only on the result of a NORM and two
NORMs are at least 6 slots (96 cycles) apart.

Exponent and row format
~~~~~~~~~~~~~~~~~~~~~~~

Let z be the number of redundant sign bits that every I and Q value of Z has
in 16 bits. Then

  E = t_min - s - 6 + z, clipped to 0..31, and d = t_min - s - E.

Each weight is W_I = sat10(Z_I >> d) and W_Q = sat10(-Z_Q >> d), rounded as
above when d > 0. For d < 0 the value is shifted left by min(-d, 16) instead.
sat10 clips to -512 and 511. For an ordinary group E is chosen so that the
largest mantissa uses 9 or 10 bits. A group of very small estimates needs
weights beyond 511 x 2^-12, gets E = 0, and its large mantissas saturate.

The 22 rows of a group are as the partition expects them: weight k = layer x
16 + port is slot k mod 6 of row k div 6, in bits [20i+19:20i] with I in the
low 10 bits, row 21 holds weights 126 and 127 and four zero weights, and bits
[124:120] of every row hold E.

Schedule
--------

An op slot is 16 cycles. Word w of the current op enters the MAC in cycle w,
and its result reaches the result row 7 cycles later. The MAC stages are the
operands, the pre-adds, the three real products, the complex sum, the rounding
shift, the accumulate or subtract, and the saturation. The operand rows of the
next op are fetched during the current one.

With a = op_a and b = op_b, the MAC forms a complex product from three real
products

  k1 = b_re (a_re + a_im),  k2 = a_re (b_im - b_re),  k3 = a_im (b_re + b_im),

and takes re = k1 - k3 and im = k1 + k2. For conj(op_a), a_im changes sign in
the pre-add and in k3. Each product is radix-4 Booth coded on its 16-bit factor
(b_re, a_re or a_im), whose digits are coded in the pre-add stage, and its
eight rows are reduced to a sum and a carry word. The complex sum adds four of
these words, with k3 already negated where re needs it. The rounding shift
keeps the last bit shifted out, and the next stage adds it as a carry, which
rounds half up without a bias. On the way the shifted value is clipped to 17
bits, which cannot change a saturated result. This keeps every MAC stage to
one adder, or one row select and four carry-save levels.

=====  =====================================================
Cycle  Working memory access
=====  =====================================================
5      read second Y row of the current op
6      read second X row of the current op
7      write second result row of the previous op
10     read the R entry of the next op (AXPY only)
13     read first Y row of the next op
14     read first X row of the next op
15     write first result row of the current op
=====  =====================================================

X is the column that enters the multiplier (v or q), Y is the second column (v
of a projection, or the column being updated). The other 9 cycles of a slot are
free for the R row writes, the pack reads and the load writes, in that order of
priority. A dot product is complete in cycle 5 of the next slot.

X and Y each have one row register. A new X row lands at the end of cycle 7
or 15, just as the last word of the old one has been used. A Y row is read a
cycle earlier, since both reads cannot share a cycle, so it lands while word 7
of the old row is still to come. That word is copied aside in cycles 6 and 14
and used from there in cycles 7 and 15.

Consecutive ops may chain through X, as when NORM(k+1) follows UPDATE(k, k+1)
or an AXPY follows its SOLVE. The X row is then read a cycle before the
previous op writes it, so it is taken from the result row register instead.
Consecutive ops never chain through Y.

Step k of the QR runs PROJ(k, k+1), PROJ(k, k+2), UPDATE(k, k+1), NORM(k+1),
then PROJ(k, j) and UPDATE(k, j-1) for j = k+3 to 7, then UPDATE(k, 7) and
SCALE(k+1). The norm of the next column is thus taken as soon as that column is
final, and its reciprocal square root is ready one slot later. Three empty
slots remain: after NORM(0) and after NORM(7), where SCALE needs y at once, and
between PROJ(6, 7) and UPDATE(6, 7). The back substitution runs SOLVE(k) and
then AXPY(k, i) for i = k-1 down to 0.

=======================================================  =====  ======
Step                                                     Slots  Cycles
=======================================================  =====  ======
8 norms and 8 scalings                                   16     256
28 projections and 28 updates                            56     896
back substitution, 8 scalings and 28 updates             36     576
empty slots                                              3      48
total program                                            111    1,776
=======================================================  =====  ======

The next group's load starts when the back substitution reaches column 2,
about 6 slots before the end, and takes about 100 cycles while the MAC runs.
Its first op follows the current group's last one without a gap. The last
result row is written 23 cycles after the last slot starts, and the 22 rows
then leave within about 155 cycles while the next group computes.

=============================================================  =========
Part of the refresh time                                       Cycles
=============================================================  =========
load, and the wait for the next slot boundary                  about 110
lead slot, 111 program slots, last result row                  1,801
pack and the two ``wgt_tx`` stages                             about 155
total                                                          about 2,065
=============================================================  =========

In RTL simulation of random sets against the model, with the SRS port and the
partition gates at full and at reduced rates, every row matched the model and
the largest refresh count was 2,002 cycles, against the specification's limit
of 2,200. The same held with ``srs_start`` or ``rst_n`` at any of 179 points
spread over a set and the start of the next one. After each restart
``groups_done`` read 0, and the first ``set_done`` came after 35 groups of the
new set. Those runs were made on the RTL before the unit gate's enable flop and
the pack's changes, and have not been repeated. On the current RTL every group
of the bench's workload set takes 2,061 to 2,065 cycles.

Working memory
--------------

======  ===================================================
Rows    Contents
======  ===================================================
0-15    H area 0: column k of V, Q or Y at rows 2k and 2k+1
16-31   H area 1, the same for the other group
32-47   W: column k of Z at rows 32 + 2k and 33 + 2k
48-51   R[i][j], i < j, 28 entries in row order, 8 per row
52-63   unused
======  ===================================================

Groups use the two H areas in turn, so one group is loaded while the other
computes. The 8 reciprocal square roots stay in registers, since every op that
uses one takes it at its slot boundary, so R needs 4 rows and 52 rows are
used. R entries are collected in a row register and written when 8 are
complete and after the last one.

Load and pack
-------------

``gs_load`` reads the group's 26 store rows with at most three requests
outstanding and never two in consecutive cycles, repacks the estimates 8 to a
working row and writes them in free cycles. It pulses ``hload_done`` when the
last store row has arrived, which frees the group in the store. The block shift
is ready when the last working row is written.

``gs_pack`` reads the 16 W rows once the last SOLVE result is written and
converts one word per cycle as above, in three stages. The first selects the
word from the row register and negates Q back. The second shifts by d - 1 (or
left by -d) and clips to 12 bits, which cannot change the saturated result,
and the third rounds with the last bit and saturates. Six words make a row and
row 21 takes the last two alone. The next W row is asked for while the last
word of the current one is selected, so one register holds the row being
converted. The shift is decoded from d into registers of its own at the start
of the pack, which keeps the decode off the shifter's path. Before the first
stage was split off, the path from d through the shifter was the worst of the
rebuilt top after routing.

The first two stages are enabled by flops decided a cycle ahead from the next
state of the word flow, ``select_q`` and ``convert_q``. The shift stage has a
clock gate of its own (``u_shift_gate``) on ``convert_q``, since a gate sits
a subtree above its flops and an enable made by logic would have only the rest
of the period. These decisions cannot see ``wrow_ready``, which comes from
``wgt_tx`` late in the cycle. So a word does not convert while the completing
word of the next row waits behind a row still offered to ``wgt_tx``, even in
the cycle in which that row leaves, and the memory request follows the same
rule. This only happens when a partition gate was slow to open.

One word a cycle takes 64 cycles more than a pair a cycle, and saves two of
the four shifters and rounders (about 700 cells). In the bench the pack takes
153 cycles from its start to the hand-over of row 21.

``wgt_tx`` takes a row only while the gate of its partition is ready, so the
row never waits behind a closed gate, and passes it through its output register
and one spine stage. The partition sees the row two cycles after the hand-over.

Set control
-----------

The unit starts group 0 of a set only while ``write_ok`` is high and never in
the cycle of its own ``set_done`` or the one after, since ``write_ok`` falls a
cycle after ``set_done``. The next group is loaded only when its
``group_full`` bit is set. A group keeps its W area until its rows have left,
so the back substitution of the following group waits for that if the
partitions are slow to take rows.

The refresh count of a group runs from the cycle after the unit decides to load
it to the cycle its row 21 reaches the partition, two cycles after the
hand-over. ``REFRESH_LAST`` takes it when the row is handed over and ``REFRESH_MAX``
keeps the largest. A clear in the same cycle as an update leaves the update.

``srs_start`` stops the unit at once. The load, program and pack in progress
are dropped, ``groups_done`` returns to 0 and the next group is group 0 of a
new set. Rows already handed to ``wgt_tx`` are still written.

Clock gate
----------

The unit sits behind its own clock gate ``u_core_gate``, with ``scan_en`` on
the test enable. The gate is open while any part of the unit holds work,
during reset and ``srs_start``, for a ``REFRESH_MAX`` clear, and whenever the
next load could start. We call this condition ``core_needed``.

The flow splits the gate into clones of at most 128 flops, and each clone
still sees the clock 360 to 400 ps before the unit's leaves do. An enable
computed by logic on the leaves had only the rest of the period, and in the
signed-off top the worst setup path ran through eleven levels of gates from
``load_group_q`` to the clones' enables. The enable therefore comes straight
from a flop on the free clock, ``core_enable_q``, with no logic after it, and
the decision is made one cycle ahead, as for the partitions' root gates.

In the cycle after ``core_needed`` is seen, the flop opens the gate. Each term
of ``core_needed`` was checked for what that cycle of delay can cost.

==============================  ==================================================
Term                            Why a cycle of delay loses nothing
==============================  ==================================================
reset (``~local_rst_n``)        The flop takes ``~rst_n``, a cycle ahead of the
                                unit's local copy, so the gate is open in every
                                cycle of the unit's reset.
``srs_start``,                  One-cycle pulses from outside. The flop takes
``refresh_clear``               their sources in ``reg_if`` (``srs_start_early``,
                                ``refresh_clear_early``), so the gate is open in
                                the cycle of the pulse.
activity of the unit            Registers on the gated clock. One can only rise
                                at an edge of that clock taken while
                                ``core_needed`` was high, so the gate is still
                                open in the cycle after.
``load_ok``                     Rises with ``group_full`` or ``write_ok`` while
                                the unit is idle and gated. Both stay high until
                                the unit loads the group or finishes the set, or
                                until ``srs_start``, so the load starts one cycle
                                later and is not lost.
==============================  ==================================================

The registered pulses themselves are also kept in the decision, which holds
the gate open for the cycle after a clear. When ``core_needed`` falls, the
gate stays open for one more cycle. Nothing of the unit's state changes in
that cycle, because every register of the unit changes only on a term of
``core_needed``. The slot counter moves on, which is harmless since an idle
unit starts its next group at whatever boundary comes, and registers without
a valid flag of their own, such as the MAC operands, take values that nothing
reads.

The early sources matter in this case. While the unit waits, gated, for the
estimates of group 5, software writes ``START``. If the flop took the
registered ``srs_start``, the gate would open only in the cycle after the
pulse. The unit would not restart, it would go on with group 5 from the new
set, and the swapped set would mix the two. A ``REFRESH_MAX`` clear would be
lost in the same way.

SRS store
---------

``srs_store`` keeps one set: group g in macro g div 9, rows (g mod 9) x 26 +
r, with estimate e = layer x 16 + port of the group in slot e mod 5 of row
e div 5 (bits [24i+23:24i], I low). A beat carries estimates 2b and 2b+1 of
its group, so every second or third beat completes a row, and beat 63 closes
row 25 with three estimates.

The port registers, the beat count and ``srs_ready`` run on the free clock.
``srs_valid`` and ``srs_data`` go straight into registers, and a beat is taken
from them one cycle later if ``srs_ready`` was high with it. ``srs_ready`` is
therefore decided a cycle ahead, while the beat on the port is still unknown.
It is high when ``START`` has been written, the group of the next beat is not
full and, if ``srs_ready`` is high now, the group of the beat after it is not
full either. The second condition only differs from the first on the last beat
of a group, and it can cost one cycle there while the following group is still
full. A group is full from the write of its row 25 until ``hload_done``.

Reads from the Gram-Schmidt unit return 3 cycles after the request when no row
is written to the same macro. A write goes first, and since rows 24 and 25 of a
group are written in consecutive cycles, a read can wait 2 cycles. The next
request then arrives while it waits and is held in a second request register,
so reads return 3 to 5 cycles after the request and none is lost. ``gs_load``
counts its requests and takes the data in order, whatever the latency.
``srs_start`` returns the count to beat 0, drops the beats taken in that cycle
and the one before, and clears every full flag and waiting read. The store core
sits behind a clock gate that opens for reset, ``srs_start``, a beat in the port
registers, a read request, ``hload_done`` and any write or read still in
progress.
