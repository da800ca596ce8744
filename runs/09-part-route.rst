Run 09: partition routed again with hold and slew margins
========================================================

``make part-report part-final-report part-abstract NUM_CORES=8`` from an
empty build folder, at commit 970d6e5 (RTL unchanged since a551cc3). The
flow differs from run 07 in two settings aimed at run 07's two sign-off
misses:

* ``SLEW_MARGIN = 5``, so that repair aims 5% below Liberty's 320 ps.
* In the flow's own mode only, 20 ps of hold uncertainty at the SRAM clock
  pins. Detailed routing had taken 21 ps of hold from an SRAM write-data
  input that global route left at +20 ps. Sign-off's modes do not see it.

.. image:: img/09-part-route.png

Results
-------

=================================  ======================  ======================
Figure                             Run 07                  Run 09
=================================  ======================  ======================
Hold buffers (tree, global route)  3,764 in all            3,830 and 171
Overflow after global route        0                       0
Wire after global route (um)       191,763                 191,916
DRC after detailed route           0 (7,182 at first)      0
Detailed route run time            64 min 6 s              63 min 50 s
Cells (no taps or fillers)         29,703                  29,841
Utilization                        55.4%                   55.4%
SLVT share                         21.9%                   21.7%
Setup WNS slow, functional         +28.1 ps                +30.6 ps
Hold WNS fast (flow)               -1.0 ps                 +11.4 ps
Flop clock slow, mean (min, max)   339.6 (318.4, 367.0)    339.5 (318.2, 367.2)
SRAM clock slow, mean              376.9                   375.8
=================================  ======================  ======================

Clock figures are in ps, from ``final_summary_slow.txt`` and
``final_summary_fast.txt``.

Sign-off
--------

``signoff run signoff/bfc_part.toml --record -j 6`` ended ``SIGNOFF FAIL``
with 25 checks passed and two failed::

    FAIL  electrical   9 of 13 items passed
          fail slew/func/FF: 21 pins over; worst u_mac_sum/running_q[13]$_SDFFE_PN0P_/SE 0.3304 ns (at most 0.32)
          fail slew/func/SS: 14 pins over; worst u_mac_sum/running_q[13]$_SDFFE_PN0P_/SE 0.3241 ns (at most 0.32)
    FAIL  slack        36 of 37 items passed
          fail pending/hold/*/FF: nothing fails under the pending row bfc_part:slack:hold/*/FF: remove the row

Hold now passes at every corner (worst +14.4 ps at FF, +26.6 at TT and
+38.4 at SS), so its pending row is gone. Setup is +30.0 ps at SS.

The slew miss moved rather than closed. The pins over the limit are all on
one net of the ``scan_en`` tree (``net2954``), a ``BUFx10`` with 88 loads in
``u_mac_sum``. The margin applies where the flow repairs, on estimated
parasitics, and this net came out of routing 4 ps over at SS and 10 ps
over at FF. It is left to an ECO on the routed database.

Power is 34.7 mW at TT, of which the four SRAMs take 26.1 mW, and the
static drop is 0.23% of VDD.

Not run here: flat timing of the four copies in the top, which needs the
routed top.
