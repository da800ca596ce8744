Run 11: partition slew ECO, stopped by the router
=================================================

``make part-eco NUM_CORES=4`` on the routed partition of run 09, at the flow
of commit 3a00f9f with ``flow/scripts/eco_part.tcl`` and the ``part-eco``
stage added. It aimed at the one sign-off miss of run 09, the slew on the
``scan_en`` net ``net2954`` (a ``BUFx10`` with 88 loads in ``u_mac_sum``).

The script loads ``6_final.odb`` of the base variant with the routed SPEF
at both corners, removes the fillers, and starts an incremental global
route. With every other cell locked, it moves the 40 ``SE`` loads east of
x = 79 um, which include all 21 pins over the limit, onto a new ``BUFx10``
at their centroid (``scan_en_east7143``). Detailed placement moved only that
cell, by 0.4 um. The wires of the two nets are destroyed and the incremental
global route routes them.

What happened
-------------

The detailed router did not route only the two nets. It took the whole
block again::

    pin access                   7 min 13 s
    pass 0                       32 min 12 s     572 violations
    pass 1                       34 min 57 s     548 violations (229 on M1, 318 on M2)
    [ERROR DRT-1231] Pin u_mac_sum/delay_tag\[6\]$_DFFE_PP_/D does not have access point

The stopping pin is on a net that the ECO did not touch, about 40 um from
the new buffer, and the same pin stopped the ECO tried after run 07. The
run took 80 minutes and wrote no database, so there are no figures after the
ECO, and the slew miss stays in the pending list with run 09's figures.

Next
----

A load-then-route ECO reroutes this whole block, and does not converge
quickly. Two ways remain. The first is to destroy the wires of the
stopping net too and route again, which costs at least another 80 minutes at
four threads. The second is to split the net before detailed routing, in the
partition's own flow, where the router starts clean. The second also
covers the next run of the partition, so we prefer it.
