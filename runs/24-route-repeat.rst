Run 24: does the detailed router repeat?
========================================

Run 22 rebuilt both levels from a clean checkout and found every stage up to
global route identical as DEF, apart from the order in which the supply nets
list their pins, and detailed routing different. Either the router does not
repeat, or that order is enough to change its result. We tested both.

Two byte-identical copies of the signed-off partition's ``5_1_grt.odb`` (run
13, SHA-256 ``6a2772f9...``) were routed by ORFS's ``do-5_2_route`` in two
separate processes started side by side, each at the pinned eight threads,
with the partition's settings of commit 1a974e8 and
``DETAILED_ROUTE_END_ITERATION=1``, so that each stopped after the router's
first two passes (about an hour on the loaded machine). The machine was
shared with other runs, and the two processes took different times.

Results
-------

====================================  ===============  ===============  =================================
Figure                                Copy A           Copy B           Run 13 (signed off)
====================================  ===============  ===============  =================================
Violations, first pass                7,650            7,650            7,650 (run 22's rebuild: 7,501)
Violations, second pass               838              838              838
``5_2_route.odb`` SHA-256             ``d08589ca...``  ``d08589ca...``  n/a
DEF text of ``5_2_route.odb``         identical        identical        n/a
Wall time (two passes)                1:07:05          1:06:38          n/a
====================================  ===============  ===============  =================================

From both logs::

    Completing 100% with 4667 violations.
    [INFO DRT-0199]   Number of violations = 7650.
    ...
    Completing 100% with 664 violations.
    [INFO DRT-0199]   Number of violations = 838.

Diagnosis
---------

The router repeats exactly on identical input at a fixed thread count: both
copies wrote the same database byte for byte, and their counts are the
signed-off build's. The rebuild differed because its input did. We traced
the supply pin order back to the floorplan: the databases agree up to the
macro placement, and after the tap step the endcaps (``PHY_EDGE_ROW_*``)
stand in another order in the block. Two floorplan runs of our own on one
synthesized netlist show the same thing (the 37th instance is
``PHY_EDGE_ROW_357_Left_34`` in one and ``PHY_EDGE_ROW_371_Left_48`` in the
other). ``global_connect`` then connects the supply pins in block order, and
the router reads that list.

Fix
---

``flow/scripts/tap_order.tcl``, sourced by both levels' power grid scripts
before ``global_connect``, deletes every tap and endcap cell and creates it
again in name order, with its master, location and orientation. With it the
two floorplan runs wrote the same DEF text at ``2_floorplan.odb`` (instance
order and supply pin order compared too), where they had differed before.
The ODB files themselves still differ by some bytes that the DEF does not
show, so we compare databases as DEF.

Not checked here
----------------

The later passes of the router were not run twice, and a whole clean rebuild
with the fix was not compared with another one in this run. Both levels are
rebuilt with the fix in the runs that follow, which makes them the new
reference.
