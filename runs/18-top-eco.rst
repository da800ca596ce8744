Run 18: the ECO stage in two rounds
===================================

Run 15's routed top through ``top-eco`` at commit a2ca806: two rounds, the
clock pin of ``u_gs_unit/local_rst_n`` moved to an earlier leaf, up to eight
delay cells an endpoint, and 25 ps of estimated setup kept at each delay
cell's pin::

    make top-final-report NUM_CORES=12

The stage took 2 h 14 min (14:43 to 16:57), almost all of it in the two
detailed routes.

Round 1 (``5_4_eco.log``), on the extraction of run 15's route::

    start            setup -10.3 ps, hold -39.0 ps, 449 pins over 288 ps of slew
    edits            2 port clock buffers moved to their wires' midpoints
                     local_rst_n/CLK from clknet_leaf_52_clk_regs to clknet_leaf_51_clk_regs
                     2 cells resized for setup (estimate after: +5.5 ps)
                     121 drivers sized for slew
                     102 delay cells on 90 endpoints, none left (srs_ready took 8)
                     319 cells and 1,161 nets touched
    detailed route   18,381 / 2,735 / 2,115 / 92 / 4 / 0 violations
    extracted again  setup -0.8 ps, hold -4.8 ps, 74 pins over 288 ps

Round 2, on the extraction of round 1's route::

    edits            1 cell resized for setup (estimate after: +3.3 ps)
                     41 drivers sized for slew; wire2231 (BUFx24) has no larger size, 326.0 ps
                     13 delay cells on 9 endpoints: HB2 at stretch_q[0..2], 5 HB1 in srs_ready's cone
                     65 cells and 653 nets touched
    detailed route   18,592 / 2,842 / 2,133 / 64 / 9 / 8 / 8 / 0 violations
    extracted again  setup -8.3 ps, hold +1.9 ps, 35 pins over 288 ps

So the second round mended hold (the stretcher flops behind the moved clock
buffer and what was left of ``srs_ready``), but its route moved the setup
paths into the Gram-Schmidt gate enables by 11.6 ps against its own
estimate: each round removes every signal wire and routes the whole top
again.

The flow's final report (``final_summary_slow.txt``, ``final_summary_fast.txt``)::

    setup WNS -8.3 ps, TNS -23.7 ps at SS (u_gs_unit/load_group_q[1] to gate clone 10's enable)
    hold  WNS -3.5 ps at FF, from test_mode, which both sign-off modes hold constant
    port registers -14.8 to +45.7 ps from the mean at SS, worst u_srs_store/port_valid
    55,221 cells; SLVT 14.4%

The worst setup path (SS, ``final_paths_max_slow.rpt``, shortened)::

    638.1  load_group_q[1]/CLK   behind u_gs_unit/u_core_gate (GCLK slew 160 ps)
    698.4  QN, then clone7998, rebuffer8003
   1054.0  eleven levels of SLVT gates: NAND2, OA211, OR3, AND3, OR3, AOI21, OAI21, AO21,
           two placement buffers, AND5, INV
   1086.1  u_gs_unit_u_core_gate_u_icg_clone_10/ENA (ICGx1, RVT)
   1077.8  required: clock at 242.4 ps after the edge, 30 ps uncertainty, 66.7 ps library setup
     -8.3  slack

Sign-off, whole with ``--record``::

    signoff run signoff/bfc_top.toml --record -j 11 --out build/signoff-top18

was stopped at about 1,250 s, after these items, to give the machine to run
19 (which changes only the final step)::

    PASS  lock, placement, design, size, structure, grid, bench, coverage,
          parasitics, electrical, corners, crossings, macros, equiv,
          constrained, exceptions, sdc, gatesim, power, routing, lvs, ir
    FAIL  slack   35 of 37: setup/func/SS -8.3 ps, u_gs_unit/load_group_q[1]/QN to
                  u_gs_unit_u_core_gate_u_icg_clone_10/ENA, 3 of 19,847 endpoints by
                  23.7 ps in all; and the pending hold row, under which nothing fails
    FAIL  clocks  15 of 16: port_skew/func/SS/clk 45.74 ps (at most 45.45),
                  u_srs_store/port_valid at 654.3 ps against a mean of 608.5

Hold passes at every corner in both modes, and the routing check passes. DRC,
the mutants and the RTL check had not finished, so the run wrote no figures
to ``runs/signoff.csv``. Our own checks (``make checks``) were stopped with
it: flat timing failed only in func at SS (setup -8.3 ps, TNS -23.7 ps;
hold in func and shift at FF passed), and the reset X check and the
partition's scan shift passed. The rest did not run.

Two causes: the enables of the gate clones, clocked near the root, are
reached from a register behind the original gate through eleven levels of
gates, and the route of every round moves that path by several ps; and
``clknet_leaf_51_clk_regs``, to which the stage moved ``local_rst_n``,
also clocks ``port_valid``, which was already the latest port register.
Both were taken on by threshold swaps in the final step (run 19).

