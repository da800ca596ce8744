# Tamale-BFC

Tamale-BFC is an uplink beamspace combiner with SRS weight update for one
100 MHz carrier (30 kHz, 273 PRBs) of a split-7.2x fronthaul gateway, in ASAP7
at 1.1 GHz. It takes decompressed IQ of 16 beamspace ports and forms 8 uplink
layers. The top level `bfc_top` steers the antenna stream to four copies of
one hardened partition `bfc_part`, stores the SRS channel estimates, computes
zero-forcing weights with a modified Gram-Schmidt unit and merges the four
layer streams. Each partition buffers its PRBs in two ping-pong SRAM windows
and combines them with its group's weights in four complex MAC lanes.

![routed partition](runs/img/28-part-route.png)

*The routed partition (run 28): the two window SRAMs (top) and the two weight
banks (bottom) on the west edge, and the logic towards the pins on the east
edge, which faces the spine.*

## Status

The design is not signed off. `make signoff` has now been run from a clean
clone (run 30): the partition signs off there (SIGNOFF PASS, setup
+32.3 ps at SS, hold +12.2 ps at FF, 54.7% routed), and the top of the
current RTL routes clean, but its ECO stage stopped on a register move named
on an older route (first pass, commit e6af5f4, 1 h 56 min). With that move
dropped (commit a0b11b4), the second pass ran both ECO rounds, which ended
at -68.1 ps of setup and +10.0 ps of hold in the flow's own timing; the
top's final step, sign-off, flat timing and hand-off of that pass had not
finished when this state was written, so no top sign-off figure of the
current RTL is given here.

The RTL is frozen at commit 401d3bb. Against the previous freeze (c2a705f,
the RTL of the last two SIGNOFF PASS runs, partition run 13 and top run 19)
it changes the top only: the Gram-Schmidt unit's clock gate takes its enable
from a flop decided a cycle early, with the register interface's early START
and REFRESH_MAX sources (DR-18), the weight pack's shift stage has a gate of
its own and a register stage ahead of the shifter, the MAC has three real
products, the reciprocal square root is sequential, and the unit keeps one Y
operand row and packs one word a cycle. The top now synthesizes to 31,677
cells without buffers and ties (39,961 before), and `refresh_cycles` is
2,065 (limit 2,200). `signoff/rtl_freeze.sha256` holds the checksums, and CI
fails on any change under `rtl/`. Later changes go into `eco/` as patches.

The flow changed as well:

- A clean rebuild differed from the signed-off build only because the tap
  step created its endcaps in another order, which changed the order of the
  supply pins that the detailed router reads (run 22). Routed twice from one
  database, the router wrote byte-identical results (run 24). The taps and
  endcaps are now created again in name order before the supply nets are
  connected, and two floorplan runs give the same DEF.
- The partition repairs hold at global route, whose estimate is within
  12 ps of the routed extraction where hold is close, with the smallest
  delay cell that covers each shortfall (run 25); the top keeps its hold
  repair after the tree and uses the same procedure at global route for
  what is left. The partition's routed
  utilization fell from 55.3% to 54.5%, inside its target, and its sign-off
  passed every check but slew on two delay cells in front of a window SRAM
  (run 25). SRAM inputs now keep a larger hold margin, and design rules are
  repaired once more after the hold cells.
- The top's post-route steps find their edits by timing in the database at
  hand: an ECO round routes only the nets it touched and keeps every other
  wire, and the final step chooses its threshold swaps by slack, where it
  used to name ten cells of one route (run 29, tried on run 18's and 19's
  databases).

Run 25 built the partition with the new hold repair (commit fe9848f):
3,478 hold cells, nine in ten of them smaller than before, routed clean at
54.5%, and sign-off passed every check but electrical. Run 28 built it again
from a clean clone at commit 9c787a0, with the SRAM inputs' margin and the
second design-rule repair: 3,724 hold cells, 54.6%, routed clean, the same
DEF as run 25 through placement and the tree, and SIGNOFF PASS (setup
+31.6 ps at SS, hold +11.8 ps at FF). Run 27 builds
the top from the current RTL against run 25's partition views. With hold
left to global route, 12,882 endpoints were short there and the per-pin
repair did not end within an hour, so the top repairs hold after its tree
again, and run 27 goes on from the tree with that.

The ECO revision (early gate close for cell DTX) has its RTL patch
(`eco/rtl.patch`, about 50 cells and 4 flops in `ing_steer` and `clk_ctrl`)
and its bench runs (`eco/tb.patch`): `make eco-bench` passes all 14 runs on
the patched copy, and the two ECO runs fail on the base RTL. The layout
step (`make eco-layout`), its database comparison check and
`signoff/bfc_top_eco.toml` are written and were tried on run 19's routed top
only; the ECO of the current base top has not been built or signed off.

![routed top level](runs/img/19-top-final.png)

*The routed top of the previous RTL (run 19): the four partitions around the
spine, the SRS macros in its south half and the Gram-Schmidt macro in the
north.*

Measured figures come from the runs in `runs/` (the run table names the
commit of each) and from the testbench at the commit that last changed this
table. Figures of runs 13 and 19 are of the previous RTL (c2a705f); "not run"
means no layout of the current RTL has measured it yet.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| `clk` setup at SS, 5% OCV, 30 ps uncertainty, placed | WNS no worse than -45 ps | partition +76.4 ps (run 02); top +70.3 ps (run 26, ideal clocks) | runs 02, 26 |
| `clk` setup at SS, routed | WNS 0 | partition +32.3 ps (sign-off, run 30); top not run for the current RTL (+3.7 ps in run 19's sign-off) | runs 30, 19 |
| Hold at FF, routed | 0 | partition +12.2 ps (sign-off, run 30); top not run for the current RTL (+7.1 ps in run 19) | runs 30, 19 |
| Flat timing across the hierarchy | setup and hold met | not run for the current RTL; run 19: func SS setup +3.7 ps, func FF hold +7.1 ps, shift FF hold +13.1 ps | run 19, flat timing check |
| Port registers from the mean clock arrival (DR-9) | within 45 ps | not run for the current RTL; run 19: -12.1 to +39.8 ps at SS, sign-off passes | run 19 |
| Sustained throughput, `symbol_cycles` | at most 39,245 | 27,648 | testbench `test=workload` |
| Longest `tready` low at line rate, `ready_low_max` | stated, plan 631 | 595 (398 beats of source backlog) | testbench `test=workload` |
| Weight refresh per group, `refresh_cycles` | at most 2,200 | 2,065 | testbench `test=workload` (run 28's sign-off figures) |
| SLVT share of cells | at most 32% | partition 22.1% routed (run 25), 21.9% (run 28); top not run for the current RTL | runs 25, 28 |
| Partition outline and utilization | 2:1 at 53% | 94.608 x 190.080 um core (2.01); 54.5% routed (run 25), 54.6% (run 28), passes | runs 25, 28, floorplan check |
| Die area (locked goal) | partition at most 18,700 um2, top at most 106,000 um2 | partition 18,603 um2 (run 28's sign-off); top 105,003 um2 (263.304 x 398.790 um) | run 28, floorplan |
| Channels between partitions | at most 12 um | 11.88 um | `scripts/check_floorplan.py` on the top floorplan |
| Partition size | about 27,000 cells | 24,983 synthesized, 29,571 routed with tree and hold cells (run 28) | runs 01, 28 |
| Top size | 31,677 cells (the plan, corrected from 16,000) | 31,677 synthesized without buffers and ties at 401d3bb | run 26, cell count check |
| Design size | 139,677 cells (4 x 27,000 + 31,677) | not run for the current RTL | cell count check |
| Line and branch coverage | 90% | partition 100% and 99.5% (run 28's sign-off); top 1,777 of 1,782 lines, 840 of 853 branches at 401d3bb (functional sign-off items) | sign-off coverage check |
| Mutants caught, all / control | 26 of 30, 14 of 20 | partition 28, 19 (run 28's sign-off); top 29, 17 (functional sign-off items at 401d3bb with this bench) | run 28, `doc/verification.rst` |
| Partition DRC, LVS, IR drop | clean, clean, 1% | DRC sample and LVS pass, IR drop 0.20% (run 28) | run 28 sign-off |
| Partition power at TT | stated | 35.2 mW (run 28) | run 28 sign-off |
| Top DRC, LVS, IR drop, idle power ratio | clean, clean, 2%, 15% | not run for the current RTL; run 19: DRC sample and LVS pass, IR drop 0.71% and 0.73%, idle power 8.9% | run 19 |
| Power at TT | stated | not run for the current RTL; run 19: 166.8 mW | run 19 |

## What is closed and what is open

Closed in this state: the specification and interface documents, the review
table (DR-1 to DR-18), the bit-exact model and its vectors, the RTL of both
levels, frozen at 401d3bb, the self-checking testbench (twelve runs pass,
mutant and coverage bars met, and each remaining survivor explained in
`doc/verification.rst`, two of them by argument and simulation rather than
proof), the steering restructure check,
constraints for `func` and `shift` at both levels, a repeatable flow up to
detailed routing (a clean clone gave the same partition DEF through the
tree as the build in place, run 28, and CI's clean build gave the same
placed partition), the partition's utilization inside its
target, the top's plan corrected to its synthesis, the ECO revision's RTL
patch and bench runs, and CI in four lanes.

Open:

- The top of the current RTL has not been routed or signed off, so the
  design is not signed off; the partition of the current flow has (run 28).
  `make signoff` from a clean checkout, which now runs the partition's
  sign-off beside the top's flow and writes its wall time, has not been run
  end to end; the partition alone took 1 h 39 min to its views and 31
  minutes of sign-off in run 28.
- The top's SRAM inputs of the Gram-Schmidt working memory
  (`u_gs_unit/u_work/u_macro`) read 34 to 77 ps of hold short at FF at
  global route with only 100 to 130 ps of setup to spare at SS, so the
  repair there leaves them to the ECO stage, which run 19 needed for the
  same pins.
- The ECO rounds keep every untouched wire, but the router still walks the
  whole die in its first passes (about 55 minutes at four threads, run 29).
- The ECO revision's layout step, its own comparison check and its sign-off
  configuration are not built, so neither revision ships yet.
- With hold left to global route, the new top had 12,882 short endpoints
  there, where run 15 had 563 after its tree's repair; why is not known yet,
  and the tree stage's repair hides it.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): RTL and testbench through `signoff` with mutants and coverage, the gate-closing check, the RTL freeze check, model tests, steering check, the partition through placement and the top through floorplan, early sign-off of both levels, floorplan and scan targets, and each own check rejecting its bad input |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each (the partition's beside the top's flow, the top's beside the own checks), the own checks and the hand-off views, with the wall time in `build/checks/signoff_time.txt`; it takes hours |
| `make part`, `make top` | the flow of one level; each stage has its own target (`part-synth` to `part-final-report`, `part-abstract`, and `top-` alike) |
| `make bench` | the testbench with the gate-closing check bound in |
| `make eco-src`, `make eco-bench` | the ECO revision's RTL and bench, patched from `eco/` into a copy in `build/eco/src`, and its 14 runs |
| `make checks`, `make checks-selftest` | the own checks on the final databases, and each one on its bad input |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and the SDC of each mode, in `build/handoff` with checksums |
| `make steer-check` | the restructured steering against the one-cycle reference, cycle for cycle over the sustained workload |
| `make cases`, `make cases-check` | write, or check, the vector files in `tests/cases` from the model |
| `make model-test` | pytest of the model |

The flow needs the machine's OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3
with numpy and pytest, and the sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts. Build results go to
`build/`, which may be a link to a cache folder. A stage runs again only when
the content of its inputs changes.

## CI

CI runs `.ci/run` on a clean clone, which installs its packages and then
runs `make ci` (`scripts/ci.sh`). The steps run in four lanes side by side,
with 15 threads in all:

| Lane | Threads | Steps, in order |
|---|---|---|
| flow | 8 | `part-flow` (the partition through placement), `top-flow` (the placed partition's views, the top through floorplan), then `top-early` (6 threads) beside `top-targets` (1) |
| top function | 3 | `top-function` (lock, design, bench, mutants and coverage in sign-off) |
| partition | 2 | `part-function`, then `part-early` and `part-targets` once the partition is placed |
| benches | 2 | `model`, `rtl-freeze`, `cases`, `gate-closing`, `steering`, `broken-targets`, `crowded-channel`, `own-checks-reject` |

The flow lane is the longest chain, and its stages run at the thread counts
pinned in the `Makefile`, so it sets the time of CI. Every step runs even
when an earlier one has failed, each writes its log to `build/ci`, and the
output ends with the logs and a table of each step's start and time.

A dry run on a clean clone of commit 7bb3b49 passed all 16 steps in
1,396 s, beside the top's global route and the partition's sign-off on the
same machine; the flow lane took 950 s for the partition, 338 s for its
views and the top and 108 s for the top's early sign-off. An earlier dry run
at f2573f4 took 1,363 s under a similar load. Neither shows the 20-minute
aim met; a quiet machine has not been measured.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the specification (`spec.rst`), the port and register interface (`interface.rst`), the partition and top-unit contracts, the Gram-Schmidt number formats, the review table, verification and integration notes |
| `rtl/` | SystemVerilog: `top/`, `part/`, `common/` (SRAM, clock-gate and synchronizer wrappers) and `models/` (simulation models of the macros and the clock gate) |
| `model/` | the bit-exact Python model and the vector generator |
| `tb/`, `tests/` | the top-level testbench, the model tests, the steering check, and in `tests/cases` the vectors and the bad inputs of the own checks |
| `flow/` | ORFS settings by level, Tcl hooks, the floorplan generator and the constraints |
| `mk/` | the make stages of each level, the own checks and the bench |
| `scripts/` | CI, the content stamps, the floorplan checker and the own checks |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | the run table, a record of each deciding run, the layout pictures and `signoff.csv` |
