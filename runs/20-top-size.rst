Run 20: three attempts to shrink the top
========================================

The top has 39,961 cells after synthesis without buffers and ties, against
the plan's 16,000 and the 32,000 that the specification's limits give as a
ceiling (sign-off's own bar is 1.5 times that, and passes). With the RTL
frozen at 08e7e07, we tried three ways to bring it down, to see whether the
freeze should be undone. Each was judged at synthesis with ``make
top-synth`` on the routed partition's views. The two RTL changes are kept
as patches beside this record (``runs/20-top-size``, for ``git apply`` on
08e7e07) and are not on main.

=======================  ============================  ================================================
Attempt                  Where                         What changed
=======================  ============================  ================================================
MAC with three products  ``mac-three-products.patch``  ``gs_mac``: k1 = b_re (a_re + a_im),
                                                       k2 = a_re (b_im - b_re), k3 = a_im (b_re + b_im)
                                                       in carry-save form, a narrower rounding shifter,
                                                       narrower registers, still seven stages
Sequential root          ``rsqrt-sequential.patch``    ``gs_rsqrt``: one work register and one 25 x 9
                                                       multiplier take the Newton step's three products
                                                       in turn, still 8 cycles from start to result
Area mapping             main (08e7e07),               ABC's area script in place of the speed script
                         ``ABC_AREA=1``
=======================  ============================  ================================================

Results
-------

Cells are those of the synthesized netlist without buffers and ties, the
SRAMs and partitions left out, as the cell count check counts them.

=====================================  ===========  ===========  ========  ==============
Netlist                                ``bfc_top``  ``gs_unit``  Change    Bench, 12 runs
=====================================  ===========  ===========  ========  ==============
Main, frozen RTL                       39,961       28,073       n/a       pass
MAC with three products                35,804       23,915       -4,157    pass
Sequential root                        37,347       25,357       -2,614    pass
Both patches                           33,456       21,421       -6,505    pass
Area mapping                           47,479       33,827       +7,518    main's RTL
=====================================  ===========  ===========  ========  ==============

``gs_mac`` fell from 10,588 to 6,689 cells and ``gs_rsqrt`` from 4,577 to
1,846. The area script gives more cells, so it moves the count the wrong
way. Both RTL changes keep the unit's results bit for
bit: the bench passed on each and on both together, with ``refresh_cycles``
at 2,002 as on main. The MAC was also compared cycle for cycle with the
frozen one and the model's arithmetic over about 4.3 million cycles a seed
in a separate harness, and the root against the model for every normalized
input, with no difference.

Timing was only estimated, with OpenSTA on the synthesized netlist at SS
(ideal clocks, no wires). The MAC's worst internal path went from 652.5 to
506.5 ps, and the root's from 651.3 to 652.8 ps. The root's exponent now
also drives its own shifter, and its path to a clock gate enable of the unit
grew from 340.5 to 442.6 ps, with 377 ps of slack. None of this has been
placed or routed.

Two smaller savings were found by reading the code and not built: one Y
operand row in place of two in ``gs_unit`` (about 250 cells, by moving the Y
reads to two free cycles of the op slot) and one complex word a cycle in
``gs_pack`` (about 800 cells, for about 64 more cycles a group, 2,066
against the limit of 2,200).

Outcome
-------

Every attempt misses the plan's 16,000 +- 20%, and even all four savings
together (about 32,400) stay above the 32,000 ceiling. The plan's figure
counted the Gram-Schmidt unit as one complex MAC and one reciprocal square
root. The unit also holds its operand rows, the back substitution's
control, the weight pack and the SRS load, 21,421 cells with both changes,
and the merge keeps four receivers' packets in flops (5,879 cells). So the
RTL stays frozen as it signed off (c2a705f), the cell count stays in
``signoff/pending`` with its figure, and the two patches are kept for the
next rebuild of the top. Taking them would reopen the RTL and need the top
routed and closed again from synthesis.

Not run on the patched RTL: placement, routing, sign-off, mutants, coverage,
gate-level simulation and the model tests.
