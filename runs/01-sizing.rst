Run 01: first synthesis and the choice of LANES
================================================

RTL of commit 0c039ad with the flow of commit 69cb732, synthesis (``make part-synth``, ``make top-synth``),
Yosys 0.69 with inferred clock gates, LVT, RVT and SLVT at the slow corner.
The LANES 5 partition was synthesized from a copy of ``rtl/part`` whose
``bfc_part`` default was changed to 5, with the same settings, into a
scratch folder. Counts are from each run's ``synth_stat.txt``; buffers are
BUF and HB cells, ties are TIEHI and TIELO.

=====================  ============  =========  ======  ==========================
Level                  Cells, total  Buffers    Ties    Cells without buffers, ties
=====================  ============  =========  ======  ==========================
``bfc_part`` LANES 4   24,983        1,482      12      23,489
``bfc_part`` LANES 5   34,967        2,440      13      32,514
``bfc_top`` own logic  42,598        2,814      11      39,773
=====================  ============  =========  ======  ==========================

The plan's partition estimate is 27,000 cells. LANES 4 lands 2,017 below it
and LANES 5 7,967 above, so ``LANES`` stays at its default of 4. LANES 3 was
never a candidate, since it leaves the busiest partition 94% occupied and
stalls the ingress for 1,655 cycles a symbol.

The top is 2.5 times its planned 16,000 cells. The Gram-Schmidt unit alone
is about 30,800 of them (MAC 11,786, reciprocal square root 4,213, row pack
3,589, load 2,474, control and operand rows 8,774). The top's limit in the
specification's sign-off settings is 1.5 times 32,000 logic cells, so the
size check still has 8,200 cells of room. Shrinking the MAC (three
multipliers instead of four) and reading operands straight from the working
memory are the obvious savings, and are left open.

With the partitions at 24,983 cells, the whole design is about 142,500
synthesized cells before placement, against the plan's 124,000.

Lines from the reports::

    33518 9.76E+03 bfc_part          (an earlier, uncommitted partition before the lane rework)
    24983          bfc_part          (LANES 4, commit 0c039ad)
    34967          bfc_part          (LANES 5, same RTL)
    11786 1.46E+03   gs_mac$bfc_top.u_gs_unit.u_mac
     4213  516.424   gs_rsqrt$bfc_top.u_gs_unit.u_rsqrt
