Run 38: the top's final step with the parasitics read first
=============================================================

Run 37's build folder, pulled to 2ac4236, whose final step reads the
parasitics before the SDC. Only ``top-final`` is redone (its script
changed), from the ECO stage's database of run 37, then ``top-final-report``
and the top's sign-off. Started at 02:22 UTC. This record was written at
03:35 while the final step was still running; the step was stopped
unfinished at about 03:46, so the run has no sign-off result. Run 39 took
the top again from its ECO rounds instead.

With the parasitics read first, the step sees sign-off's reference pin, and
its start differs from run 37's on both checks::

    run 37  [INFO FLW-0994] Threshold swaps, start: setup -73.9 ps, hold 8.2 ps, ...
    run 38  [INFO FLW-0994] Threshold swaps, start: setup -29.1 ps, hold -16.3 ps, port register u_egr_merge/skid_q[56]$_DFFE_PP_ 29.3 ps from the mean, clock pin slew at TT 46.5 ps.

The step's moves by 03:31 (figures after each move, in ps):

==============================  ==============================================  =======  =====  ===========
Target                          Move                                            Setup    Hold   Port
                                                                                                register
==============================  ==============================================  =======  =====  ===========
merge gate enable ``_8644_``    gate to SLVT, its buffer to RVT                 -1.0     -16.3  29.2
merge gate enable               ``delaybuf_65_clk`` LVT to RVT                  8.6      -16.3  27.4
merge gate enable               ``clkbuf_leaf_7_clk`` LVT to RVT                15.7     -16.3  27.4
``srs_data[31]`` register       the SRS store's gate ``_5215_`` to SLVT         15.7     -11.5  27.4
``srs_data[31]`` register       ``delaybuf_92_clk`` LVT to SLVT                 15.7     -9.4   27.4
``tdata[23]`` register          ``delaybuf_113_clk`` LVT to SLVT                15.7     -8.5   25.8
``srs_data[31]`` register       ``clkbuf_1_0_0_clk`` LVT to SLVT                11.6     -7.6   27.7
Gram-Schmidt gate enable        ``_13711_`` RVT to SLVT                         17.0     -7.6   27.7
``tdata[23]`` register          hold buffer ``hold9322`` SLVT to RVT            17.0     -7.0   27.7
``srs_data[31]`` register       ``clkbuf_leaf_16_clk`` LVT to SLVT              17.0     -5.8   33.2
``tdata[28]`` register          hold buffer ``hold9619`` SLVT to RVT            17.0     -5.2   33.2
``srs_data[31]`` register       ``delaybuf_95_clk`` LVT to SLVT                 17.0     -3.7   39.4
``tdata[25]`` register          hold buffer ``hold9967`` SLVT to RVT            17.0     -3.6   39.4
``srs_data[31]`` register       the root buffer to SLVT and three others        17.0     -2.5   41.4
``srs_data[31]`` register       ``clkbuf_1_0_0_clk`` back to SLVT               13.1     -2.4   44.3
==============================  ==============================================  =======  =====  ===========

Setup is met with margin, but the input port registers' hold is taken back
one or two ps a move by clock cells on their branch, each move takes four to
five minutes, and the port register spread has reached 44.3 ps of the step's
45 ps limit. The step is unlikely to reach its 5 ps hold margin this way.
The direct repair is a delay cell on each failing input path (the setup
room there is large), which the final step cannot make; the ECO rounds
can, once their sessions also read the parasitics before the SDC. Neither
was done in this run.
