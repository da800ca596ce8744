Combiner partition
==================

``bfc_part`` is hardened once and placed four times. It receives the beats of
its groups from the steering, buffers them in two ping-pong windows, combines
each subcarrier with its group's weights and returns one 4-beat packet per
subcarrier to the merge. Its only parameter is ``LANES`` (default 4), which is
never overridden from the top.

Ports
-----

All ports are in ``clk``, which the top gates at its root. Every input is
registered at the partition's edge and every output comes from a flop.

==================  ===  =====  ==============================================================
Port                Dir  Width  Description
==================  ===  =====  ==============================================================
``clk``             in   1      gated clock from the top's root gate
``rst_n``           in   1      synchronous reset, active low, registered once inside
``scan_en``         in   1      scan shift enable, also the test enable of inner clock gates
``scan_in``         in   4      scan chain inputs
``scan_out``        out  4      scan chain outputs
``lnk_valid``       in   1      a beat is on the link
``lnk_data``        in   48     the beat's ``tdata``
``lnk_user``        in   20     the beat's ``tuser[19:0]``, fields at the same bits
``lnk_mark``        in   1      swap mark: the window that this beat opens uses the other bank
``lnk_credit``      out  1      one-cycle pulse: a window has been freed
``wgt_valid``       in   1      a weight row is on the bus for this partition
``wgt_addr``        in   8      row in the idle bank: group slot x 22 + row
``wgt_data``        in   128    [119:0] six weights, weight i in [20i+19:20i] with I in the
                                low 10 bits and Q in the high 10; [124:120] the group's
                                exponent E; [127:125] zero
``bank_active``     out  1      the bank that new windows read
``bank_valid``      out  1      the active bank holds weights (0 until the first swap)
``out_valid``       out  1      an egress beat is on the link
``out_data``        out  64     the beat's ``tdata``
``out_user``        out  19     the beat's ``tuser[18:0]``
``out_last``        out  1      last beat of the packet
``out_credit``      in   1      one-cycle pulse: the merge has freed one packet slot
``busy``            out  1      the partition holds work, see below
``ctl_shift``       in   4      ``OUT_SHIFT``, static while the carrier is idle
==================  ===  =====  ==============================================================

Ingress link
~~~~~~~~~~~~

The steering sends at most one beat a cycle, in the order it receives them,
and the partition always accepts. Space is managed by window credits in the
top: each partition starts with 2, a beat that opens a window (port 0, pair 0
and PRB bits [1:0] equal to 0) needs one and takes it, and ``lnk_credit``
returns one when a window has been read for the last time. A window closes
with the beat of port 15, pair 5 whose PRB has bits [1:0] equal to 3, or is
PRB 272 (group 34 is a single PRB). The top counts credits on the free clock.

Weight writes
~~~~~~~~~~~~~

A row for partition p carries group g = 4 x slot + p, slot 0 to 8, and row r
0 to 21 of that group; the address is slot x 22 + r. Weight i of row r is
weight 6r + i of the group, and weight k of a group is layer k div 16, port
k mod 16. Row 21 holds weights 126 and 127 and four zero weights. Every row of
a group carries the same exponent. Rows always go to the idle bank, which the
partition never reads, so a write never waits.

Bank swap
~~~~~~~~~

After reset both banks are invalid, ``bank_active`` is 0 and the outputs are
zero. A window whose opening beat has ``lnk_mark`` set flips the active bank
when its combining starts, and ``bank_valid`` then rises. The mark always
arrives on the first beat of a window.

Egress link
~~~~~~~~~~~

The merge has room for two packets of each partition, so the partition
starts with two packet credits. It sends a packet only with a credit, as 4
beats on consecutive cycles, and ``out_credit`` returns the credit when the
packet's last beat has left the merge's receiver.

``busy``
~~~~~~~~

``busy`` is high while any of these holds: a link, weight or credit input
register is valid, a window is open or full, the sample vectors or the MAC
pipeline hold work, ``out_fmt`` or ``out_fifo`` hold a result, or a packet
has been sent and its credit has not come back. The top keeps the root gate
open while ``busy`` is high and for 32 cycles after it falls.
