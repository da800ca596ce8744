Runs
====

One row for each run that decided something. Timing is setup at the slow
corner with 5% derates and 30 ps uncertainty, with ideal clocks up to
placement and propagated clocks on extracted parasitics from run 07 on.
Hold is the worst at the fast corner, overflow is global routing's and DRC
is the detailed router's count. Records with the tool's lines are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - 01
     - part, top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,983 and 42,598
     - :doc:`01-sizing` (LANES 4 chosen; RTL 0c039ad)
   * - 02
     - part
     - global placement
     - +76.4 (functional), -32.4 (flow's ``scan_en``)
     - 0, -2.2
     - not run
     - 0.194 (placer)
     - not run
     - 24,885
     - :doc:`02-part-place`
   * - 03
     - top
     - detailed placement, failed three times
     - n/a
     - n/a
     - not run
     - n/a
     - not run
     - n/a
     - :doc:`03-top-legalization`
   * - 04
     - top
     - global placement
     - -188.2
     - -8.73
     - not run
     - 0.189 (placer)
     - not run
     - 45,404
     - :doc:`04-top-place`
   * - 05
     - top
     - global placement
     - -77.1
     - -1.82
     - not run
     - 0.194 (placer)
     - not run
     - 44,813
     - :doc:`04-top-place` (Booth multipliers)
   * - 06
     - top
     - global placement
     - +40.5
     - 0
     - not run
     - 0.194 (placer)
     - not run
     - 42,502
     - :doc:`06-top-place` (RTL a551cc3)
   * - 07
     - part
     - routed, GDS, views, sign-off
     - +28.1 (functional), -16.2 (flow's ``scan_en``)
     - 0, -0.22
     - -1.0 ps at FF
     - 0
     - 0
     - 29,703
     - :doc:`07-part-route` (f7b307b)
   * - 08
     - top
     - clock tree, global route
     - -247
     - -15.3
     - -145 ps
     - 0
     - not run
     - 55,838
     - :doc:`08-top-cts` (58a0568, RTL a551cc3)
   * - 09
     - part
     - routed, GDS, views, sign-off
     - +30.6 (functional), -9.9 (flow's ``scan_en``)
     - 0, -0.04
     - +11.4 ps flow, +14.4 ps sign-off (FF)
     - 0
     - 0
     - 29,841
     - :doc:`09-part-route` (970d6e5)
   * - 10
     - top
     - clock tree, global route
     - -97
     - -6.4
     - -5.6 ps
     - 0
     - not run
     - 55,438
     - :doc:`10-top-cts` (9cf3cf6, 331c432; RTL 27a9f5b)
   * - 11
     - part
     - slew ECO, stopped in detailed route (DRT-1231)
     - n/a
     - n/a
     - n/a
     - n/a
     - 548 after pass 1
     - n/a
     - :doc:`11-part-eco` (3a00f9f)
   * - 12
     - top
     - one routing pass, GDS, sign-off
     - -81.2
     - -7.6
     - -29.6 ps flow, -33 ps sign-off (FF)
     - 0
     - 20,196
     - 51,794
     - :doc:`12-top-route` (0924d4d)
   * - 13
     - part
     - GDS, sign-off
     - +27.8 (sign-off)
     - 0
     - +14.9 ps (sign-off, FF)
     - 0
     - 0
     - 29,519
     - :doc:`13-part-route` (c073e51, SIGNOFF PASS)
   * - 14
     - top
     - GDS, sign-off without DRC and mutants
     - -51.2 at global route (func estimate); -27.4 routed (flow, without ``scan_en``)
     - -2.37, -1.12
     - -18.0 ps at global route (func estimate), -30.1 ps routed (flow, FF)
     - 0
     - 0 (18,667 after the first pass)
     - 48,624
     - :doc:`14-top-route` (ed8ef94; RTL 3b83704)
   * - 15
     - top
     - GDS, whole sign-off run
     - -31.0 at global route (func estimate); -9.6 routed (sign-off)
     - -0.07, -0.026
     - -35.8 ps at global route (func estimate), -36.8 ps routed (sign-off, FF)
     - 0
     - 0 (18,414 after the first pass)
     - 55,106
     - :doc:`15-top-route` (17e51a3; RTL c2a705f)
   * - 16
     - top
     - post-route ECO on run 15, GDS, whole sign-off run
     - -4.0 routed (sign-off)
     - -0.012
     - -12.9 ps routed (sign-off, FF)
     - 0
     - 0 (18,224 after the first pass); sign-off's routing and DRC checks fail on the dropped patches
     - 55,204
     - :doc:`16-top-eco` (9aa05c8; RTL c2a705f)
   * - 17
     - top
     - the ECO again, database written before extraction; sign-off stopped before its DRC ended
     - -4.0 routed (sign-off)
     - -0.012
     - -12.9 ps routed (sign-off, FF)
     - 0
     - 0; sign-off's routing and LVS checks pass
     - 55,204
     - :doc:`17-top-eco` (ccc113b; RTL c2a705f)
   * - 18
     - top
     - the ECO in two rounds on run 15's route, with a clock pin moved to an earlier leaf; sign-off stopped before DRC ended
     - -8.3 routed (sign-off)
     - -0.024
     - passes (sign-off, every corner)
     - 0
     - 0; sign-off's routing and LVS checks pass
     - 55,221
     - :doc:`18-top-eco` (a2ca806; RTL c2a705f)
   * - 19
     - top
     - run 18's route with ten threshold swaps in the final step; whole sign-off, SIGNOFF PASS
     - +3.7 routed (sign-off)
     - 0
     - +7.1 ps routed (sign-off, FF)
     - 0
     - 0; sign-off's DRC, routing and LVS checks pass
     - 55,221
     - :doc:`19-top-final` (d849180; RTL c2a705f)
   * - 20
     - top
     - synthesis only: three attempts to shrink the top (two RTL patches, one mapping setting)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 33,456 at best, against 39,961 (without buffers and ties)
     - :doc:`20-top-size` (patches in ``runs/20-top-size`` on 08e7e07)
   * - 21
     - part
     - report on run 13's routed database: hold buffers and their slack
     - n/a
     - n/a
     - +21.7 ps worst through a hold buffer, +59.4 ps median (FF, func)
     - n/a
     - n/a
     - 29,519
     - :doc:`21-part-hold-buffers` (c073e51's layout, report of this landing)
   * - 22
     - part, top
     - clean rebuild at the pinned thread counts: partition to its views, top to its final step
     - -16.1 (partition, flow mode); -4.8 (top, flow's final report)
     - -0.178 (partition), -0.005 (top)
     - +10.5 ps (partition, flow, FF); -0.9 ps (top, flow, FF)
     - 0
     - 0 at both levels; the layouts differ from the signed-off ones
     - 29,519 and 55,106 before the top's ECO (the netlists of runs 13 and 15)
     - :doc:`22-rebuild` (08e7e07)
   * - 23
     - top
     - trial: 40 buffers routed on run 19's top with the other wires kept; stopped in the second pass
     - n/a
     - n/a
     - n/a
     - n/a
     - 165 after the first pass (run 16's try: 720,151 at 40%)
     - 55,261
     - :doc:`23-eco-route-trial` (run 19's database, settings of 1563fd0)
   * - 24
     - part
     - detailed route, first two passes, of one global route in two processes
     - n/a
     - n/a
     - n/a
     - 0
     - 7,650 and 838 in both, as in run 13; the two databases are byte-identical
     - 29,519
     - :doc:`24-route-repeat` (run 13's database, settings of 1a974e8)
   * - 25
     - part
     - routed, signed off but for slew on two hold cells
     - +33.8 (flow, without ``scan_en``)
     - 0
     - +3.6 ps (flow, FF)
     - 0
     - 0
     - 29,323
     - :doc:`25-part-hold` (fe9848f)
   * - 26
     - top
     - global route, trial of the RTL of 401d3bb
     - +70.3 (placed); -53.1 (global route, ``func``, placement parasitics)
     - n/a
     - -45.3 ps (same estimate, SS)
     - 0
     - not run
     - 46,474
     - :doc:`26-top-trial` (401d3bb, run 13's partition views)
   * - 27
     - top
     - global route's hold repair stopped; built again from the tree with hold repaired there
     - +61.9 (placed, ideal clocks)
     - n/a
     - 532 pins without setup room for their delay cell
     - n/a
     - not run
     - 35,968 after the tree
     - :doc:`27-top-build` (401d3bb; flow of d564b7d, then 50a7d7b for global route)
   * - 28
     - part
     - clean clone to views, SIGNOFF PASS
     - +31.6 (sign-off)
     - 0
     - +11.8 ps (sign-off, FF)
     - 0
     - 0 (7,954 at first)
     - 29,571
     - :doc:`28-part-clean` (9c787a0)
   * - 29
     - top
     - post-route steps by query, tried on run 18's and run 19's databases
     - +3.6 (run 18 with the chosen swap; sign-off's slack check +3.586)
     - 0
     - +7.1 ps (FF)
     - n/a
     - 0 after the ECO round's sixth pass
     - 55,261
     - :doc:`29-post-route-query` (scripts of 3ade084)
   * - 30
     - part, top
     - ``make signoff`` from a clean clone: partition signed off, top to its final step
     - part +32.3 (sign-off); top -70.9 to -68.1 in the ECO rounds (flow, ``scan_en`` free)
     - 0 (part)
     - part +12.2 ps (FF, sign-off); top +10.0 ps after ECO round 2 (flow)
     - 0, 0
     - part 0; top 0
     - part 29,722
     - :doc:`30-clean-signoff` (e6af5f4, then a0b11b4)
   * - 31
     - part, top
     - ``make signoff`` from a clean clone: partition signed off, top to detailed route, stopped there
     - part +33.2 (sign-off); top -141.1 routed, before its ECO stage (scratch timing, ``func``)
     - 0 (part); top -7.39
     - part +12.3 ps (FF, sign-off); top -51.6 ps before its ECO stage
     - 0, 0
     - part 0; top 0
     - part 29,722
     - :doc:`31-clean-route` (df0e505)
   * - 32
     - part, top
     - run 31's stages to route, then ``make signoff`` on from the top's ECO stage: top routed and signed off but for slew
     - part +33.2; top +9.5 (sign-off, ``func`` SS)
     - 0
     - part +12.3 ps; top +8.4 ps (FF, sign-off)
     - 0, 0
     - part 0; top 0
     - part 29,722; top 46,480
     - :doc:`32-top-eco-trim` (ed5809b)
   * - 33
     - part, top
     - run 31's stages to route, then ``make signoff`` on from the top's ECO stage: both levels SIGNOFF PASS
     - part +33.2; top +8.3 (sign-off, ``func`` SS)
     - 0
     - part +12.3 ps; top +7.9 ps (FF, sign-off)
     - 0, 0
     - part 0; top 0
     - part 29,722; top 46,490
     - :doc:`33-top-signoff` (a50d381)
   * - 34
     - top (ECO)
     - the ECO revision on run 33's base, its checks, the DTX record and the hand-off: SIGNOFF PASS
     - +8.3 (sign-off, ``func`` SS)
     - 0
     - +7.5 ps (FF, sign-off)
     - 0, 0
     - 0
     - 46,538
     - :doc:`34-eco-revision` (a50d381 with ``eco_layout.tcl`` of d6820c2)
   * - 35
     - part, top
     - ``make signoff`` from a clean clone: at 88a0641 the top stopped in its tree stage (DPL-0036); at 2d1fdc9 both levels SIGNOFF PASS
     - part +32.7; top +8.5 (sign-off, ``func`` SS)
     - 0
     - part +12.9 ps; top +5.6 ps (FF, sign-off)
     - 0, 0
     - part 0; top 0
     - part 29,722; top 46,867
     - :doc:`35-clean-signoff` (8118e40, 88a0641, 2d1fdc9, 34aefe8)
   * - 36
     - top
     - run 33's top through its ECO stage, then the final step's setup aim: SIGNOFF PASS, ECO revision too
     - +16.5 (sign-off, ``func`` SS)
     - 0
     - +6.3 ps (FF, sign-off)
     - 0, 0
     - 0
     - 46,490
     - :doc:`36-top-final-aim` (2d1fdc9)
   * - 37
     - part, top
     - ``make signoff`` from a clean clone after the top's three RTL mends: partition SIGNOFF PASS, top SIGNOFF FAIL (hold at input port registers); ECO part stopped
     - part +35.8; top +5.7 (sign-off, ``func`` SS)
     - 0
     - part +12.9 ps; top -12.1 ps (FF, sign-off)
     - 0, 0
     - part 0; top 0
     - part 29,722; top 47,405
     - :doc:`37-rtl-mend` (3f5cd31 for the partition, 29be421)
   * - 38
     - top
     - run 37's top, final step again with the parasitics read before the SDC: stopped unfinished, no sign-off
     - +13.1 (final step's own timing)
     - n/a
     - -2.4 ps (final step's own timing)
     - 0, 0
     - n/a
     - n/a
     - :doc:`38-final-parasitics-first` (2ac4236)
   * - 39
     - part, top, ECO
     - ``make signoff`` in run 37's build folder, the top from its ECO rounds with the parasitics read first: partition, top and ECO revision SIGNOFF PASS
     - part +35.8; top +4.5; ECO +6.2 (sign-off, ``func`` SS)
     - 0
     - part +12.9 ps; top +8.2 ps; ECO +9.5 ps (FF, sign-off)
     - 0, 0
     - part 0; top 0
     - part 29,722; top 47,418
     - :doc:`39-eco-parasitics-first` (49b801f)
   * - 40
     - part, top
     - ``make signoff`` from a clean clone of 49b801f: partition SIGNOFF PASS, top SIGNOFF FAIL by 0.8 ps of setup at the merge's gate enable
     - part +31.4; top -0.8 (sign-off, ``func`` SS)
     - part 0; top 0.001
     - part +12.5 ps; top +7.7 ps (FF, sign-off)
     - 0, 0
     - part 0; top 0
     - part 29,722; top 47,541
     - :doc:`40-clean-signoff` (c448c63, pulled to 49b801f)
   * - 41
     - top
     - run 40's top, final step again with the repeated search: no move helps setup at the merge's gate enable; stopped, no sign-off
     - -4.1 (final step's own timing)
     - n/a
     - +8.3 ps (final step's own timing)
     - 0, 0
     - n/a
     - n/a
     - :doc:`41-final-retry` (2d81e62)
   * - 42
     - part, top
     - ``make signoff`` of c671310 in run 41's folder: partition SIGNOFF PASS; the top's first global route broke the merge's gated tree (83 clock buffers on its gate), stopped; again from global route on 001d107: top SIGNOFF PASS, flat timing FAIL (FF hold -1.8 ps at three ingress ports); ECO revision stopped by the session's end
     - part +31.4; top +7.9 (sign-off, ``func`` SS)
     - 0
     - part +12.5 ps; top +5.5 ps (FF, sign-off); flat -1.8 ps
     - 0, 0
     - part 0; top 0
     - part 29,722; top 47,129
     - :doc:`42-reg-ack-relayout` (c671310, 001d107)
   * - 43
     - part, top
     - ``make signoff`` at 592060f in run 42's folder, the top from its ECO rounds with 20 ps of hold on input port paths: partition and top SIGNOFF PASS, flat timing passes; the ECO revision SIGNOFF PASS (86 cells changed); hand-off built
     - part +31.4; top +7.8; ECO +5.7 (sign-off, ``func`` SS)
     - 0
     - part +12.5 ps; top +5.1 ps; ECO +5.3 ps (FF, sign-off); flat +5.1 ps
     - 0, 0
     - part 0; top 0
     - part 29,722; top 47,158
     - :doc:`43-port-hold-margin` (592060f)
   * - 44
     - part, top
     - ``make signoff`` from a clean clone, 02125ce pulled to 2b55444 before the top's ECO rounds: the rounds repaired a shared port clock buffer 126 um from its registers (105.5 ps at TT) and five antenna port nets (316 to 341 ps at SS); partition and top SIGNOFF PASS, flat timing passes; the ECO revision SIGNOFF PASS (76 cells changed); hand-off built; the ECO routes ended with 1,257 and 1,131 router violations, which sign-off's routing and LVS checks did not see
     - part +32.2; top +16.4; ECO +16.1 (sign-off, ``func`` SS)
     - 0
     - part +12.2 ps; top +7.1 ps; ECO +6.8 ps (FF, sign-off); flat +7.1 ps
     - 0, 0
     - part 0; top 0 after the main route, 1,131 after the ECO rounds (router)
     - part 29,722; top 46,926
     - :doc:`44-clean-slew` (2b55444)

Runs 02 and 05 are the flow of the landing that added this table; the
partition is the same in both, since the Booth setting applies to the top
only. Area: the partition's core is 94.608 x 190.080 um at 52.2%
utilization, the top's die 263.304 x 398.790 um from run 06 on (run 19's
LEF).
