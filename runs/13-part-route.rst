Run 13: partition with scan chains by leaf and split scan enables
=================================================================

``make part-abstract part-final-report NUM_CORES=8``, from the placed
partition of run 09 (RTL unchanged since a551cc3). Two flow changes aim at
run 09's one sign-off miss and at its hold buffers:

* ``flow/scripts/grt_part.tcl`` runs after global route and splits every
  net with more than 64 scan enable loads. Run 09's ``net2954`` (a
  ``BUFx10`` with 86 of them in ``u_mac_sum``) passed the flow's slew
  estimate and came out of routing at 324 ps (SS) and 330 ps (FF) against
  320 ps. Five nets were split, each in two halves of 34 to 43 loads.
* ``flow/scripts/scan_reorder.tcl`` walks each chain again once the tree is
  built, leaf by leaf. Links between leaves fell from 2,761 to 563.

The tree ran once (commit cc380c1) and global and detailed route twice. The
first pass gave each split buffer and its net the same name, and sign-off's
netlist reader stopped on it::

    ERROR: Cannot add cell `\scan_en_split6826' because a signal with the same
    name was already created

The nets were renamed in the hook (commit c073e51) and global and detailed
route ran again. The router's counts, the views and the figures below came
out the same in both passes, and the views are byte for byte equal.

.. image:: img/13-part-route.png

Results
-------

=================================  ======================  ======================
Figure                             Run 09                  Run 13
=================================  ======================  ======================
Links between leaves on chains     2,761                   563
Hold buffers (tree, global route)  3,830 and 171           3,501 and 181
Overflow after global route        0                       0
Wire after global route (um)       191,916                 195,061
DRC after detailed route           0 (7,182 at first)      0 (7,650 at first)
Detailed route run time            63 min 50 s             63 min 44 s
Cells (no taps or fillers)         29,841                  29,519
Utilization                        55.4%                   55.3%
SLVT share                         21.7%                   22.0%
Setup WNS slow, functional         +30.6 ps                +27.8 ps
Hold WNS fast (flow)               +11.4 ps                +12.3 ps
Flop clock slow, mean (min, max)   339.5 (318.2, 367.2)    340.2 (319.5, 368.2)
=================================  ======================  ======================

The reorder took far fewer hold buffers out here than at the top (329
fewer at the tree, against about 7,000 there). The partition repairs hold
with a 20 ps margin, and with it most links within one leaf need a buffer
too. The utilization therefore stays over the 55% bar of the implementation
figures.

Sign-off
--------

The first whole run, ``signoff run signoff/bfc_part.toml --record -j 4``,
passed every check but one, and that one failed only on the pending list::

    FAIL  electrical   13 of 15 items passed
          fail pending/slew/*/SS: nothing fails under the pending row bfc_part:electrical:slew/*/SS: remove the row
          fail pending/slew/*/FF: nothing fails under the pending row bfc_part:electrical:slew/*/FF: remove the row

With the two rows removed, the second whole run (same command, commit
c073e51 with that pending list) ended::

    SIGNOFF PASS bfc_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==============================  ==========================================
Figure (sign-off, run 13)       Value
==============================  ==========================================
Setup, func SS                  +27.8 ps, ``u_mac_lane`` product register
Hold, func FF                   +14.9 ps (SS +34.2, TT +23.9)
Setup, shift SS                 +2,182 ps
Worst slew, SS                  304.5 ps against 320 ps
Power at TT, workload           34.7 mW, 26.1 mW of it in the SRAMs
Static IR drop                  0.22% (VDD), 0.20% (VSS)
DRC                             0 on the deck's sampled windows
==============================  ==========================================

The mutant run kept its survivors of run 09 (27 of 30 and 19 of 20 caught).
Our own scan shift simulation flushed all four chains of the final netlist
in their new order (4,065 flops, 0 bits wrong), and the implementation
figures fail on the utilization alone (55.3%).

Not run here: flat timing of the four copies in the top, which needs a
routed top with this partition.
