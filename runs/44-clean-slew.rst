Run 44: make signoff from a clean clone, with slew repair of clock pins and input ports
=======================================================================================

A clone of commit 02125ce in an empty folder, with an empty HOME and an
empty build folder, ``make signoff`` at ``nice -n 5`` from 07:31 UTC. At
09:09, while the top was in detailed route, the clone was pulled to
2b55444, which changes only ``flow/scripts/eco_top.tcl`` (the top's
post-route ECO rounds) and ``flow/README.rst``. Every stage before the
rounds has the same inputs at both commits, and the rounds had not
started, so the run is a clean build of 2b55444 in one piece: partition
from synthesis, top from synthesis on that partition's views, the top's
sign-off, the ECO revision and the hand-off.

Why: a clean build of 02125ce failed the top's sign-off, and the ECO
revision's, on slew alone:

- ``clocks:slew/TT`` 104.4 ps (limit 60) at
  ``u_clk_ctrl/u_rst_sync/q$_DFF_P_/CLK``, three pins over;
- ``electrical:slew/SS`` 330.7 ps (limit 320) at ``input224/A``, the port
  buffer of ``s_axis_ant_tdata[2]``.

This build met the same two causes before its rounds, which are now
written to repair them (below).

Stages
------

=================  ===========  ==========================================
Stage              Ended (UTC)  Notes
=================  ===========  ==========================================
partition          08:28        synthesis to final report; views after it
part. sign-off     08:50        SIGNOFF PASS (partition)
top synthesis      08:30
top placement      08:40
top tree           08:51
top global route   09:00        late port registers on 10 own clock buffers
top detailed       09:21        0 violations
route
ECO round 1        09:43        routed in two attempts (DRT-1231 once)
ECO round 2        10:03        routed in two attempts (DRT-1231 once)
final step         10:17        two swaps
top sign-off       11:00        SIGNOFF PASS, beside the own checks
=================  ===========  ==========================================

Partition
---------

::

    SIGNOFF PASS bfc_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +32.2 ps at SS, hold +12.2 ps at FF, 29,722 placed cells, 35.18
mW, 152,620 um of wire, port registers 10.6 ps from the mean, clock pin
slew 27.1 ps at TT. The cell count equals that of every earlier clean
build; setup and the wire length differ from run 40's (+31.4 ps), so the
route differs again. ``lock`` is not applicable in a clone outside the
project's folder; ``signoff lock`` in the project folder passes.

The causes, before the rounds
-----------------------------

At global route, ``grt_top.tcl`` moves each port register that is over
30 ps late to a copy of an on-time leaf buffer within 50 um, and, with no
such leaf, to a copy of a buffer up its own branch, placed beside that
buffer. Both port registers of ``clk_ctrl`` took the second way::

    [INFO FLW-0961] Port register u_clk_ctrl/u_rst_sync/q$_DFF_P_, 42.7 ps late, clocked by clkbuf_port_1 beside wire5699, 126.9 um away.
    [INFO FLW-0961] Port register u_clk_ctrl/stretch_q[3]$_SDFF_PN0_, 42.8 ps late, clocked by clkbuf_port_1 beside wire5699, 125.1 um away.

The rounds of 02125ce moved and sized only own clock buffers with one
register, and no step judged clock pins at TT. The first round's
extraction here read::

    [INFO FLW-0970] ECO round 1, start: worst setup -14.5 ps, worst hold -18.3 ps, 166 pins over 288 ps of slew; clock pins at TT up to 105.5 ps, 2 over 54 ps.

Each input is driven through a ``BUFx2`` in the SDC, and the antenna
ports on the west edge reach the spine through the channel between the
partitions. Placement puts each port's buffer beside its register in the
spine, about 110 um from the pin. Five of those port nets read 316 to
341 ps at SS in the first round (limit 320). A port net has no driver in
the design, so the slew step of 02125ce passed them by.

ECO rounds
----------

Round 1 moved the shared clock buffer half way to its registers, and
moved the five port buffers to their pins, two sizes up::

    [INFO FLW-1040] Clock buffer clkbuf_port_1 drives 2 registers, 126.0 um from their centre, 105.5 ps at TT.
    [INFO FLW-0971] Clock buffer clkbuf_port_1, 126.0 um from its registers' centre, moved to 122.1 98.9.
    [INFO FLW-1043] Clock net clknet_port_1: 105.5 ps at TT; clkbuf_port_1 moved in this round, so the next one judges it.
    [INFO FLW-1038] Port s_axis_ant_tdata[9]: 316.0 ps at input249/A; input249 BUFx2_ASAP7_75t_L -> BUFx4_ASAP7_75t_L moved 106.2 um to its pin.
    [INFO FLW-1038] Port s_axis_ant_tdata[7]: 331.5 ps at input247/A; input247 BUFx2_ASAP7_75t_L -> BUFx4_ASAP7_75t_L moved 108.3 um to its pin.
    [INFO FLW-1038] Port s_axis_ant_tdata[44]: 328.2 ps at input240/A; input240 BUFx2_ASAP7_75t_L -> BUFx4_ASAP7_75t_L moved 111.3 um to its pin.
    [INFO FLW-1038] Port s_axis_ant_tdata[38]: 325.7 ps at input233/A; input233 BUFx2_ASAP7_75t_L -> BUFx4_ASAP7_75t_L moved 113.9 um to its pin.
    [INFO FLW-1038] Port s_axis_ant_tdata[30]: 341.0 ps at input225/A; input225 BUFx2_ASAP7_75t_L -> BUFx4_ASAP7_75t_L moved 115.2 um to its pin.
    [INFO FLW-0977] Hold: 39 endpoints under 8.0 ps (input port paths 20.0 ps), 39 delay cells, 0 left.
    [INFO FLW-0978] 146 cells moved or changed, on 322 nets; 322 nets are left without wires.

It also sized up 53 drivers for slew (most of them the weight nets'
inverters in ``u_wgt_tx``) and put 33 of its 39 delay cells in front of
ingress registers ``u_ing_steer/in_beat_q``. The second round found no
clock pin and no port net left over its limits::

    [INFO FLW-0970] ECO round 2, start: worst setup -12.8 ps, worst hold -5.8 ps, 24 pins over 288 ps of slew; clock pins at TT up to 52.9 ps, 0 over 54 ps.
    [INFO FLW-0977] Hold: 19 endpoints under 8.0 ps (input port paths 20.0 ps), 19 delay cells, 0 left.

Each round's route stopped once with DRT-1231 at
``u_egr_merge/g_receiver[3].packet_q[621]/SE`` and routed again with that
net freed::

    [INFO FLW-0989] ECO route: 322 nets routed, 1 more freed after DRT-1231, 33 of the 47197 kept wires changed (5_4_eco_1_changed_nets.txt).
    [INFO FLW-0989] ECO route: 526 nets routed, 1 more freed after DRT-1231, 35 of the 47013 kept wires changed (5_4_eco_2_changed_nets.txt).

Both routes ended with router violations, which the stage does not judge:
1,257 after round 1 and 1,131 after round 2 (``5_4_eco_2_drc.rpt``: 572
shorts, 313 end-of-line keep-outs, 97 metal spacing, 88 cut spacing, 42
end-of-line spacing, 19 cut shorts), against 0 after the main detailed
route. They lie in the spine's middle, most on the weight nets whose
drivers the slew step sized up. At two of the short markers, the final
database's DEF puts the two nets' wires 0.1 and 0.23 um apart
(``wgt_data[70]`` and ``s_axis_ant_tdata[17]`` on M5, ``wgt_data[14]`` and
``net10979`` on M3), and sign-off's routing check read 0 shorts and 0 rule
violations and its LVS 0 shorts on that database. Which reading is right,
and why the router's count stays flat over its last 25 passes, was not
found.

Two probes, each at eight threads on the same ``5_route.odb`` in a folder
of its own, show that the count does not come from the new steps:

- the main route read again, fillers removed and only the DRT-1231 net's
  wire taken off: 65 violations after the router's first pass (stopped
  there);
- round 1 again with the rounds of 02125ce (no clock pin or port net
  repair; 140 cells on 310 nets): 2,969 violations after the first pass
  and 1,200 at the end, against 3,146 and 1,257 with the rounds of
  2b55444.

So the rounds' edits, most of them the weight nets' larger inverters and
the delay cells, leave the router with some 1,200 markers on this build
whichever rounds made them. Earlier runs did not record their rounds'
counts.

The final step made two swaps for setup at the merge's gate enable::

    [INFO FLW-0994] Threshold swaps, start: setup -12.8 ps, hold 7.1 ps, port register u_egr_merge/main_q[75]$_DFFE_PP_ 71.8 ps from the mean, clock pin slew at TT 53.1 ps, data slew 286.6 ps at input238/A.
    [INFO FLW-0997] Threshold swap for setup at u_egr_merge/_8644_/ENA: u_egr_merge/_8644_ ICGx1_ASAP7_75t_R -> ICGx1_ASAP7_75t_SL. There -12.8 -> 11.5 ps, worst setup -12.8 -> 11.5 ps, hold 7.1 -> 7.1 ps, port register 71.8 -> 33.0 ps from the mean, clock pin slew at TT 53.1 -> 52.3 ps (39 tried).
    [INFO FLW-0997] Threshold swap for setup at u_egr_merge/_8644_/ENA: delaybuf_65_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R. There 11.5 -> 20.5 ps, worst setup 11.5 -> 20.5 ps, hold 7.1 -> 7.1 ps, port register 33.0 -> 36.9 ps from the mean, clock pin slew at TT 52.3 -> 52.3 ps (39 tried).
    [INFO FLW-0998] Threshold swaps: 2 cells. End: setup 20.5 ps, hold 7.1 ps, port register u_egr_merge/g_receiver[3].packet_q[242]$_DFFE_PP_ 36.9 ps from the mean, clock pin slew at TT 52.3 ps, data slew 286.6 ps at input238/A.

The worst data pin at the end, ``input238/A`` (``s_axis_ant_tdata[42]``),
is a port net at 286.6 ps, under the rounds' 288 ps, so it kept its
buffer beside the register.

.. image:: img/44-top-final.png
   :width: 400

The routed top after the final step, with the floorplan of runs 42 and 43.

Top sign-off
------------

``signoff run signoff/bfc_top.toml --record -j 6`` (10:20 to 11:00)::

    SIGNOFF PASS bfc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

==================================  ==========================================
Figure                              Sign-off
==================================  ==========================================
Setup, worst (``func`` SS)          +16.4 ps, ``m_axis_lyr_tready`` ->
                                    ``u_egr_merge/_8644_/ENA``
Hold, worst (FF)                    +7.1 ps, ``u_slot_timer/strobe_last_q``
                                    -> ``u_slot_timer/count_q[6]/D``
Clock pin slew at TT                52.3 ps (limit 60) at
                                    ``u_egr_merge/main_q[75]/CLK``, 0 of
                                    8,379 pins over
Data slew, worst                    286.6 ps at SS at ``input238/A``
                                    (limit 320), 0 pins over
Port registers from the mean        36.9 ps at SS (limit 45.45), 23.3 ps
                                    at TT, 18.6 ps at FF
``clk`` mean arrival, SS, TT, FF    645.8, 472.4, 376.7 ps
``cfg_clk`` mean arrival            231.5, 160.7, 122.0 ps
Static IR drop at TT                VDD 0.62%, VSS 0.62% (limit 2%)
Power at TT over the workload       168.00 mW
Placed cells                        46,926 (34,918 synthesized)
Wire length                         423,948 um
==================================  ==========================================

Sign-off's slew items::

    pass slew/func/SS: 0 pins over; worst input238/A 0.2866 ns (at most 0.32)
    pass slew/func/TT: 52.278 ps (at most 60), u_egr_merge/main_q[75]$_DFFE_PP_/CLK; 0 of 8379 pins over

The setup aim of +10 ps at the top is met on this build (+16.4 ps), after
the final step's two swaps; on run 43's it was missed (+7.8 ps).

Own checks
----------

==================  ======  ==============================================
Check               Result  Figures
==================  ======  ==============================================
flat_timing         PASS    func SS setup +21.9, hold +10.4; func FF setup
                            +219.8, hold +7.1; shift SS +166.0 / +49.8;
                            shift FF +473.5 / +7.1 ps
floorplan_figures   FAIL    macro_pins on the top only, as in earlier
                            runs; SLVT share 19.4% of 165,814 cells
cell_counts         PASS    top 34,918 synthesized, 46,926 placed; design
                            165,814 placed (+18.7% over the plan)
idle_power          PASS    idle standard-cell power 9.0% of the load's
reset_x             PASS    RTL and netlist
rtl_freeze          PASS    31 files
scan_shift          PASS    partition 4 chains, top 21 chains
==================  ======  ==============================================

ECO revision
------------

``make eco-design eco-layout eco-frozen`` on the base's final database
(10:58 to 11:26), then ``signoff run signoff/bfc_top_eco.toml --record -j
4`` (11:26 to 12:27)::

    [INFO FLW-1025] ECO: 62 cells added, 14 removed.
    [INFO FLW-0994] Threshold swaps, start: setup 19.3 ps, hold 6.8 ps, port register u_egr_merge/g_receiver[3].packet_q[242]$_DFFE_PP_ 36.6 ps from the mean, clock pin slew at TT 52.3 ps, data slew 286.6 ps at input238/A.
    [INFO FLW-0995] Threshold swaps: none made, the database stays as it came.
    SIGNOFF PASS bfc_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    PASS eco_compare: 76 cells changed, macros in place, 191 nets rerouted, none beyond the window

Its route ended with 533 router violations (1,240 after the first pass),
which the layout script does not judge either; sign-off's routing and LVS
checks passed as on the base.

=================================  ==========================================
Figure                             ECO revision sign-off
=================================  ==========================================
Setup, worst (``func`` SS)         +16.1 ps, ``m_axis_lyr_tready`` ->
                                   ``u_egr_merge/_8644_/ENA``
Hold, worst (FF)                   +6.8 ps, ``u_slot_timer/strobe_last_q``
                                   -> ``u_slot_timer/count_q[6]/D``
Clock pin slew at TT               52.3 ps, 0 of 8,383 pins over
Data slew, worst                   286.6 ps at SS at ``input238/A``
Port registers from the mean       36.6 ps at SS, 217 port registers
Frozen: ports, pins, pin order,    0 changes each
outline, placement, clock tree
Power at TT                        168.02 mW
Placed cells                       46,974
=================================  ==========================================

DTX record and hand-off
-----------------------

``make dtx-power`` (``build/checks/dtx_power.txt``): sign-off's power over
the workload's DTX stretch 170.517 mW for the base and 170.539 mW for the
ECO revision (the top's own standard cells 8.565 and 8.588 mW); in RTL
simulation partition 2 is gated 162 more cycles of 157,118 (95,394 against
95,232), the other partitions unchanged.

``make handoff`` wrote the 27 files of ``runs/44-handoff.sha256``. The
partition's views differ from run 43's, since its route differs.

``make signoff`` ran from 07:31:26 to 12:42:30 UTC, 5 h 11 min, and ended
with 17 of its 18 steps passed and ``floorplan_figures`` failed (the top's
``macro_pins``, as before). For part of that time the machine also ran a CI
dry run of 2b55444 at ``nice -n 19`` (16 of 16 steps passed, 916 s) and the
two router probes above at ``nice -n 10``.
