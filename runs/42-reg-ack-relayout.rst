Run 42: the top of c671310 laid out again
==========================================

``make signoff`` in run 41's build folder (a copy of run 40's clean-clone
folder), pulled to c671310 at 14:41 UTC and to d1f02d8 at 15:02, with an
empty HOME, at ``nice -n 5``. The partition's inputs are unchanged, so its
stages were taken by content and only its sign-off ran again. The top was
built from synthesis, since ``reg_if.sv`` changed.

This record is written while the run goes on: the top's detailed route,
ECO rounds and final step, its sign-off, the own checks and the ECO
revision have not ended, and nothing below says how they end.

Partition
---------

``signoff run signoff/bfc_part.toml --record -j 4``: **SIGNOFF PASS** (28
checks; not applicable: frozen, antenna, rebuilt, levels, faults, record),
setup +31.4 ps at SS, hold +12.5 ps at FF, the same figures as run 40 on
the same database::

    SIGNOFF PASS bfc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

First attempt, stopped at detailed route
----------------------------------------

=================  ===========  ==========================================
Stage              Ended (UTC)  Notes
=================  ===========  ==========================================
top synthesis      14:43
top placement      14:54
top tree           15:05
top global route   15:20        the late-port step broke the merge's tree
detailed route     stopped      at 15:24, four minutes in
=================  ===========  ==========================================

The global route's own report, before the project's hook, read setup
-49.0 ps. The hook ended at::

    [INFO FLW-0962] Late port registers: 83 on clock buffers of their own.
    worst slack max -713.03
    worst slack min -820.37

The tree had left the egress merge's 83 ``main_q`` port registers 34 to
49 ps late, with no on-time leaf of their gated tree within 50 um (run 40
had 8 late port registers, spread over the spine). The late-port step gave
each of them its own copy of the gated tree's first buffer,
``clkbuf_0_u_egr_merge/_5666_``, fed from the net that feeds that buffer.
That net is the output of the merge's clock gate ``u_egr_merge/_8644_``
(ICGx1), and a query of the database found it driving 84 inputs, so the
whole gated tree came late. The run was stopped, since no later stage
mends a clock net.

Fix and second attempt
----------------------

Commit 001d107 has registers that copy the same buffer share copies,
sorted by location, at most 12 to a copy. The global route stage again
from the same tree database (11 minutes)::

    [INFO FLW-0967] Hold at global route: 768 delay cells.
    [INFO FLW-0962] Late port registers: 83 on 7 clock buffers of their own.
    worst slack max -40.06
    worst slack min 2.14

Global route has no overflow (20.3% of the resources used; M3 36.3%, the
highest). ``make signoff`` was started again at 15:38 on 001d107, from the
detailed route on.

============================  ==============  ==============
After the global route hook   First attempt   001d107
============================  ==============  ==============
Copies on the merge's gate    83              7
Setup, flow timing (ps)       -713.0          -40.1
Hold, flow timing (ps)        -820.4          +2.1
============================  ==============  ==============

Not checked yet: whether the 83 registers on their copies are within the
specification's 45 ps of the mean clock arrival, which the tree, ECO and
final steps and sign-off's clock check will show.
