Run 41: run 40's final step with the repeated search
====================================================

A copy of run 40's build folder (taken at 07:56 UTC, after run 40's top
sign-off), pulled to 2d81e62, whose final step searches a check kind once
more after a move of another kind. Only ``top-final`` and
``top-final-report`` were redone (``TOP_PART_STAGE`` empty, so the
partition was left as built), from run 40's ECO database, and then the
top's sign-off, from 07:57 UTC. The run was stopped at 08:24, before its
step ended, since the question it asked had its answer.

The step's start is run 40's, and so are its first moves::

    [INFO FLW-0994] Threshold swaps, start: setup -20.1 ps, hold 8.3 ps, port register u_reg_if/u_req_sync/q$_DFF_P_ 49.8 ps from the mean, clock pin slew at TT 56.0 ps, data slew 289.1 ps at hold11448/A.
    [WARNING FLW-0996] Threshold swaps: none of 41 helps setup at u_egr_merge/_8644_/ENA (-4.1 ps).

After the first port register move, the search looked at setup again, and
again found no move that helps::

    [INFO FLW-0997] Threshold swap for port at u_reg_if/u_req_sync/q$_DFF_P_: clkbuf_3_6_0_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL. There -49.8 -> -47.5 ps, worst setup -4.1 -> -4.1 ps, hold 8.3 -> 8.3 ps, ...
    [WARNING FLW-0996] Threshold swaps: none of 41 helps setup at u_egr_merge/_8644_/ENA (-4.1 ps).

So the port register was not what kept the search from a move there, and
the repeated search (2d81e62) does not mend run 40's miss; the step would
have ended as run 40's did. Which of the step's rules rejects each of the 41
moves (the setup elsewhere, hold under 5 ps, or the clock slew) was not
logged and was not traced. No sign-off was run.
