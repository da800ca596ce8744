Run 19: threshold swaps in the final step
=========================================

Run 18's ECO result (``6_1_fill.odb``, unchanged) through ``top-final`` at
commit d849180, whose final report first swaps ten cells' threshold flavor
(``flow/scripts/final_top.tcl``) and leaves the routing as it is::

    make top-final-report NUM_CORES=12

``6_report.log`` shows the ten swaps (FLW-0995): Gram-Schmidt gate clones 10,
13 and 14 from RVT to SLVT, the two buffers behind each from LVT to RVT, and
the leaf buffer of ``clknet_leaf_51_clk_regs`` from LVT to SLVT. The list
was chosen on run 18's layout with sign-off's own timing scripts and
parasitics, with the swaps made by ``replace_cell`` (worst slack in ps)::

                      setup SS   hold SS   hold TT   hold FF   port_valid clock at SS
    run 18 as routed    -8.29     26.40     20.11      7.13     693.7
    leaf buffer          -8.29     26.40     20.11      7.13     684.4
    + gates to SLVT      -1.82      7.72      8.00      4.22     684.4
    + buffers to RVT     +3.73     17.64     13.99      7.13     684.4

The shift mode gave the same hold figures and setup of 218 ps or more.

The flow's final report (``final_summary_slow.txt``, ``final_summary_fast.txt``,
``final_clock_arrivals.rpt``)::

    setup WNS +3.7 ps, TNS 0 at SS: u_gs_unit/load_group_q[1] to gate clone 15's enable
    hold  WNS +13.8 ps at SS; -3.5 ps at FF from test_mode, which both sign-off modes hold constant
    port registers -12.1 to +39.8 ps from the mean at SS, -12.4 to +35.0 at FF
    55,221 cells; LVT 26.6%, RVT 59.0%, SLVT 14.4%

Our own checks (``make checks``)::

    flat_timing   PASS  func SS setup +3.7 ps, func FF hold +7.1 ps, shift FF hold +13.1 ps
    reset_x       PASS  RTL and synthesized netlist
    scan_shift    PASS  partition 4 chains, top 21 chains (25,291 flops), no bit wrong
    idle_power    PASS  idle standard-cell power 8.9% of load (4.461 against 50.055 mW), at most 15%
    floorplan     FAIL  the partition's utilization, 55.3% against 53 +- 2 (as since run 13); the top met all 9 targets
    cell_counts   FAIL  top 39,961 synthesized and 40,656 placed without buffers and ties against 16,000;
                        the design 173,297 placed cells against about 124,000 (+39.8%)

Sign-off, a whole run with ``--record`` (an earlier start into
``build/signoff-top19`` was stopped about 8 minutes in, once its slack item had passed, to drop the pending rows of
the top's setup, hold and DRC, since nothing failed under them, and a
restart into the same folder was refused while that run was still
stopping)::

    signoff run signoff/bfc_top.toml --record -j 12 --out build/signoff-top19b

    SIGNOFF PASS bfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    slack     36 of 36: setup +3.7 ps at SS (func), hold +7.1 ps at FF;
              func SS hold +17.6, TT setup +153.2, TT hold +14.0, FF setup +215.2;
              shift setup +218.4 ps or more, hold as in func
    clocks    16 of 16, port skew included
    drc       3 of 3 in 2,686 s, on 216 of the die's 1,080 windows; 85,043 markers
              in 16 rules that stock blocks break too are not judged
    lvs       7 of 7 (the GDS's metal and vias traced to the cells' pins)
    ir        VDD 0.71%, VSS 0.73% (at most 2%), static, at u_part3
    power     166.8 mW at TT on the workload, 159.1 mW of it in the partitions and SRAMs
    coverage  lines 99.6%, branches 98.4%
    mutants   28 of 30 (93.3%), control 17 of 20 (85%); the same five survivors as run 16
    equiv, gatesim, bench, rtl, routing, electrical, crossings, sdc and the rest pass

``runs/signoff.csv`` holds the recorded figures (setup 0.003725 ns, hold
0.007134 ns, power 166.82 mW).
