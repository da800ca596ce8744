Run 42: the top of c671310 laid out again
==========================================

``make signoff`` in run 41's build folder (a copy of run 40's clean-clone
folder), pulled to c671310 at 14:41 UTC and to d1f02d8 at 15:02, with an
empty HOME, at ``nice -n 5``. The partition's inputs are unchanged, so its
stages were taken by content and only its sign-off ran again. The top was
built from synthesis, since ``reg_if.sv`` changed.

The top signed off, and flat timing failed by 1.8 ps of hold at FF on
three antenna ingress ports. The ECO revision's layout was still running
when the session ended, and was stopped with it, so this run has no ECO
revision, DTX record or hand-off. Run 43 continues from this folder.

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

=================  ===========  ==========================================
Stage              Ended (UTC)  Notes
=================  ===========  ==========================================
detailed route     16:05        28 minutes, 0 violations
ECO, two rounds    16:46        12 and 4 delay cells, routed clean
final step         17:22        four moves, six cells
=================  ===========  ==========================================

ECO rounds (flow timing, with ``scan_en`` free)::

    [INFO FLW-0970] ECO round 1, start: worst setup -42.9 ps, worst hold 2.0 ps, 329 pins over 288 ps of slew.
    [INFO FLW-0979] ECO, after hold: worst setup 6.4 ps, worst hold 8.2 ps.
    [INFO FLW-0970] ECO round 2, start: worst setup 7.8 ps, worst hold 7.1 ps, 24 pins over 288 ps of slew.
    [INFO FLW-0979] ECO, after hold: worst setup 7.8 ps, worst hold 8.6 ps.

The final step (extracted parasitics, three corners)::

    [INFO FLW-0994] Threshold swaps, start: setup 8.0 ps, hold 8.9 ps, port register u_egr_merge/main_q[62]$_DFFE_PP_ 52.3 ps from the mean, clock pin slew at TT 58.9 ps, data slew 302.8 ps at hold15315/A.
    [WARNING FLW-0996] Threshold swaps: none of 33 helps setup at u_egr_merge/_8644_/ENA (8.0 ps).
    [INFO FLW-0998] Threshold swaps: 6 cells. End: setup 8.0 ps, hold 5.5 ps, port register u_egr_merge/main_q[62]$_DFFE_PP_ 44.5 ps from the mean, clock pin slew at TT 58.9 ps, data slew 302.8 ps at hold15315/A.

Two setup moves took the step's setup to +12.8 ps, and the port move that
brought ``main_q[62]`` from 52.3 to 44.5 ps from the mean took it back to
+8.0 ps. So the egress port registers on their shared copies end 0.5 ps
inside the specification's 45 ps in the flow's timing, and hold at +5.5 ps,
both with little room for the gap to sign-off's timing that runs 39 and 40
showed on port paths.

============================  ==============  ==============
After the global route hook   First attempt   001d107
============================  ==============  ==============
Copies on the merge's gate    83              7
Setup, flow timing (ps)       -713.0          -40.1
Hold, flow timing (ps)        -820.4          +2.1
============================  ==============  ==============

.. image:: img/42-top-final.png
   :width: 400

The routed top after the final step: the four partitions around the spine,
with the SRS memories in its south half and the Gram-Schmidt memory in the
north, as in run 39.

Top sign-off
------------

``signoff run signoff/bfc_top.toml --record -j 4``::

    SIGNOFF PASS bfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ==============================
Figure                     Sign-off
=========================  ==============================
Setup (worst, all modes)   +7.9 ps
Hold (worst, all modes)    +5.5 ps, ``u_gs_unit/u_work/u_macro/wd_in[189]`` at FF
Power                      168.04 mW
Synthesized cells          34,918
Wire length                422,820 um
=========================  ==============================

The worst hold paths at FF, functional mode, from sign-off's table::

    +5.5 ps  u_gs_unit/u_load/slot_q[335] -> u_gs_unit/u_work/u_macro/wd_in[189]
    +5.8 ps  u_egr_merge/main_q[33] -> u_egr_merge/g_receiver[3].rx_word_q[72]/SI
    +7.6 ps  s_axis_ant_tdata[24] -> u_ing_steer/in_beat_q[24]
    +8.0 ps  s_axis_ant_tdata[27] -> u_ing_steer/in_beat_q[27]
    +8.2 ps  s_axis_ant_tdata[2] -> u_ing_steer/in_beat_q[2]

Own checks
----------

==================  ======  ==============================================
Check               Result  Figures
==================  ======  ==============================================
flat_timing         FAIL    func FF hold -1.8 ps (TNS -4.3 ps); func SS
                            setup +14.1, hold +6.6; func FF setup +198.2;
                            shift SS +103.4 / +35.0; shift FF +424.5 /
                            +14.0 ps
floorplan_figures   FAIL    macro_pins only, as in earlier runs; SLVT
                            share 19.4%
cell_counts         PASS
idle_power          PASS    idle power 9.0% of the workload's
reset_x             PASS    RTL and netlist
rtl_freeze          PASS    31 files
scan_shift          PASS    partition 4 chains, top 21 chains
==================  ======  ==============================================

The three flat-timing misses are antenna ingress ports::

    -1.8 ps  s_axis_ant_tdata[24] -> u_ing_steer/in_beat_q[24]
    -1.4 ps  s_axis_ant_tdata[27] -> u_ing_steer/in_beat_q[27]
    -1.2 ps  s_axis_ant_tdata[2]  -> u_ing_steer/in_beat_q[2]

They are the paths that sign-off passes at +7.6, +8.0 and +8.2 ps. Both
runs read the same constraints, whose port delays count from the register
clock pin nearest the mean clock arrival. Sign-off takes the mean over the
top's own registers; flat timing, with the partitions as netlists, takes
it over both levels' registers and picks
``u_part0/u_wgt_rd/row[106]``, whose clock arrives 9.4 ps earlier at FF
than the reference that sign-off chose. So every clock-domain input port
loses 9.4 ps of hold in the flat reading and every output gains it. The
architecture counts the port budgets from the level's registers, as
sign-off does; the flat check is kept as it is and its miss stands for
this run. Commit 592060f makes the top's ECO rounds hold input port
paths to 20 ps instead of 8 (run 43).
