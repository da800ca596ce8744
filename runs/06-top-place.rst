Run 06: top level placed with the shallow Gram-Schmidt MAC
==========================================================

Top synthesis and placement at four threads, slow corner, ideal clocks, the
partition read as its placed abstract. RTL of commit a551cc3 (MAC, SRS port
register, pack request) on top of 57074aa (steering, register port, gate
control). Two placements were run; the second is shown.

.. image:: img/06-top-place.png

The Gram-Schmidt macro now stands 5.2 um clear of the NE partition's pin
edge, which widens the spine by one placement grid step.

Cause and fix
-------------

The MAC's partial products of run 05 had radix-4 Booth multipliers from the
synthesis map and were still 77 ps short. Most of the shortfall was not the
multiplier's depth. The flow keeps each module as one network for mapping,
so every stage of ``gs_mac`` was mapped to the depth of its slowest stage,
with ripple adders where the logic had room. Adding a stage for the partial
products would have left that in place. We made every stage shallow
instead and kept the seven stages, so the unit's schedule did not move:

* ``op_b`` is Booth-coded in the RTL. Each partial product covers two
  digits of a 16 x 4-bit slice, and the four 20-bit partial products are
  summed in the next stage.
* The complex sum is a single adder. The subtracted product enters as its
  ones' complement, and the missing one is added with the rounding bias,
  which is prepared a stage earlier.

``srs_valid`` and ``srs_data`` now enter registers at the port, and
``srs_ready`` is decided a cycle ahead of the beat it admits. After the first
placement the worst path ran from ``wgt_tx``'s ready through ``gs_pack``'s
read request and the port arbitration to the working memory's address pins,
so the request no longer waits on that ready.

==========================  ===========  ===========================  =======================
Figure                      Run 05       Run 06a (MAC, SRS port)      Run 06b (and pack)
==========================  ===========  ===========================  =======================
Die                         262.0 x      262.9 x 398.8 um             263.3 x 398.8 um
                            398.8 um
Cells placed                44,813       42,511                       42,502
Without buffers and ties    39,928       39,879                       39,882
SLVT share                  16.7%        19.1%                        19.3%
Setup WNS                   -77.1 ps     +3.2 ps                      +40.5 ps
Setup TNS                   -1.82 ns     0                            0
``refresh_cycles``          2,002        2,002                        2,002
==========================  ===========  ===========================  =======================

The worst paths of run 06b are in the reciprocal square root and the pack::

    40.5 u_gs_unit/u_rsqrt/seed_square[3]$_DFF_P_    u_gs_unit/u_rsqrt/product_low[24]$_DFF_P_
    41.9 u_gs_unit/u_rsqrt/seed_square[16]$_SDFF_PP1_ u_gs_unit/u_rsqrt/product_high[24]$_DFF_P_
    44.4 u_gs_unit/u_pack/pair_q[1]$_SDFFE_PN0P_      u_gs_unit/u_pack/shifted_q[22]$_SDFFCE_PN1P_

The former worst endpoints moved as follows (slack in ps, run 05 against
run 06a): MAC partial products -77.1 to +59.5, ``srs_valid`` to
``srs_ready`` -55.4 to +390.2, MAC complex sum -28.3 to +86.1. Global
placement overflow ended at 0.194, as in run 05.

Checks
------

The new MAC matched the old one over 2 million random and corner-value
cycles in a scratch harness, and the Gram-Schmidt unit matched
``model/gs.py`` over 358 runs with ``START`` or ``rst_n`` swept across a
set. That sweep found a read request of the load lost behind the last two
rows of a group, which deadlocked the load; ``srs_store`` now keeps it in a
second request register. The testbench passes all runs with
``refresh_cycles`` 2,002. Hold, clock trees and routing were not part of
this run.
