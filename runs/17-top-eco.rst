Run 17: the ECO stage again, with its database written before extraction
========================================================================

Run 15's routed top through ``top-eco`` at commit ccc113b, which writes
``6_1_fill.odb`` right after the route and the fillers instead of after the
stage's closing extraction (run 16)::

    make top-final-report NUM_CORES=12

The stage made the same edits as in run 16 (``5_4_eco.log``: two clock
buffers moved, 2 cells resized for setup, 121 drivers for slew, 98 delay
cells on 90 endpoints) and the detailed router the same passes
(18,224 / 2,777 / 2,151 / 76 / 10 / 7 / 0). The closing summary and the
flow's final report equal run 16's: setup -4.0 ps at the slow corner,
hold -12.9 ps at the fast corner, port registers -17.3 to +45.0 ps from
the mean. The GDS grew from 115.3 to 121.7 MB with the patches.

Sign-off, a whole run without ``--record``::

    signoff run signoff/bfc_top.toml -j 8 --out build/signoff-top17

When this record was written, 1,042 s into that run, its items so far::

    PASS  electrical   13 of 13
    PASS  clocks       16 of 16
    OPEN  slack        33 of 36 (the same three items as run 16)
    FAIL  lvs          7 of 8: only the pending row bfc_top:lvs:gds/wires, under which nothing fails
    FAIL  routing      6 of 7: only the pending row bfc_top:routing:rules/*/*, under which nothing fails

So writing the database before the extraction brings back the router's
patches, and with them the 17 M2 shapes that run 16's GDS lacked. Both
rows are gone. Lock, placement, size, design, grid, structure, parasitics,
corners, crossings, exceptions, constrained, sdc, coverage, macros and
power had passed too.

The run went on until the session that started it ended, about 50 minutes
in, and was stopped then. Its log (read afterwards) shows these items
finished as well::

    PASS  bench        16 of 16
    PASS  equiv        6 of 6
    PASS  ir           2 of 2
    PASS  gatesim      24 of 24
    PASS  rtl          7 of 7
    PASS  mutants      2 of 2 (the same five survivors as run 16)

DRC had not finished: 102 of its 216 sampled windows had a report, 8 more
had started, and the run left no ``report.json``. DRC on the ECO stage's route
is judged in run 18, and the two DRC rows of ``signoff/pending`` stay until
then.
