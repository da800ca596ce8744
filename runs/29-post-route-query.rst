Run 29: the top's post-route steps by query, on run 18's and run 19's databases
==============================================================================

Until now the top's ECO stage routed the whole top again after each round,
and its final step swapped ten cells named on run 18's route. A rebuild
routes differently (run 22), so a name list serves one route only. Both
steps now find their edits by timing in the database at hand:

* ``flow/scripts/eco_top.sh`` runs each round as three OpenROAD sessions:
  extraction with sign-off's rules into a SPEF (``extract_top.tcl``, which
  never writes the database), timing and edits (``eco_top.tcl``: every other
  cell locked, the touched nets' wires removed and their global routes
  updated), and detailed route with every other wire kept
  (``eco_route_top.tcl``, which frees the nets of a DRT-1231 stop and routes
  again, at most three times, and lists the kept wires it changed).
* ``flow/scripts/final_top.tcl`` times the extracted final database at SS,
  TT and FF and repairs the worst setup miss, then hold, then port registers
  over 45 ps from the mean, by threshold swaps of cells on the worst path
  and on its launch or capture clock branch alone, single or compound (a
  faster clock cell with the buffers behind it one step slower). A swap
  stays only if it helps its target and leaves the other checks within their
  limits; every swap is logged (FLW-0997), and with nothing missing the step
  changes nothing (FLW-0995).

The tests ran on copies of the signed-off top's databases at four threads,
one session at a time, with the scripts of the merged commit.

ECO round
---------

A third round on run 18's result (``6_1_fill.odb``, before the final swaps):
the edit session (3 min, 3.9 GB) made one threshold swap, five pin swaps, 19
slew resizes and one ``HB1xp67``, 27 cells on 65 nets, and estimated setup
at -0.1 ps (-8.3 before). The route session (73 min, 20.4 GB) routed 70
nets, the 65 and five whose wires the resizer had removed:

==================  ==========  ==========
Router step         Time (min)  Violations
==================  ==========  ==========
pin access          10.4
pass 0              26.8        415
pass 1              28.3        45
pass 2              1.1         44
pass 3              1.9         1
pass 4              0.3         1
pass 5              2.1         0
==================  ==========  ==========

Beyond the touched nets the router changed 45 of 55,728 kept wires (25
signal and 20 clock nets, the ``clk`` trunk among them). Extracted again,
setup read -6.8 ps, 6.7 ps below the edit session's estimate.

Final step
----------

=============================  =============================  =====================  ======================
Database                       Before (setup, hold, worst     Swap chosen            After
                               port register)
=============================  =============================  =====================  ======================
run 18                         -8.3 ps, +7.1 ps, 45.7 ps      ``clkbuf_1_1_0_clk``   +3.6 ps, +7.1 ps,
                                                              SLVT to RVT            36.2 ps
run 18, after the third round  -6.8 ps, +7.8 ps, 46.3 ps      the same               +4.7 ps, +10.1 ps,
                                                                                     36.7 ps
run 19 (signed off)            +3.7 ps, +7.1 ps, 39.8 ps      none                   netlist and DEF equal
                                                                                     to run 19's
=============================  =============================  =====================  ======================

The step's figures before the swap matched sign-off's to 0.01 ps, and
``signoff run --only slack,clocks`` on run 18 with the swap passed: setup
+3.586 ps, hold +7.089 ps, port skew 36.2 ps and clock slew 48.7 ps at TT.

What this leaves
----------------

The rounds are not faster: the router's first two passes still walk the
whole die, about 55 minutes at four threads, and it still moved the clock
trunk. What they gain is that every other wire stays where it was. The swap
that the final step chose slows a buffer of the register tree's first level,
which moves half the registers' clock; timing accepts it, but it is a broad
change. Not run here: the round-1 edits that move port register clocks, the
DRT-1231 retry, and sign-off's checks beyond slack and clocks on a swapped
database.
