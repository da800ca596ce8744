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

**The current RTL (frozen at c671310) signs off at both levels in run 44,
a `make signoff` from a clean clone in one piece: the partition SIGNOFF
PASS (setup +32.2 ps, hold +12.2 ps), the top SIGNOFF PASS (setup
+16.4 ps, hold +7.1 ps, clock pin slew 52.3 ps at TT, data slew 286.6 ps
at SS), and flat timing across both levels passes. The ECO revision (early
gate close for cell DTX), laid out on that base, signs off as well
(SIGNOFF PASS, setup +16.1 ps, hold +6.8 ps, 76 cells changed).** The
design is not signed off as a whole, since one own check misses: the
floorplan check's `macro_pins` fails on the top, and stands in
`signoff/pending` with its figure, so the `floorplan_figures` step of
`make signoff` reads OPEN (`floorplan_figures.py` on run 44's databases).
Beside it, the top's ECO routes end with about 1,200 router
violations that sign-off's routing and LVS checks do not find, and
release 1.0 is not declared; the open list below has each with its
reasons.

Commit c671310 changes the register port alone: `reg_ack` is the
acknowledge flop ANDed with the `cfg_clk` reset synchronizer's output, so
that an acknowledge meeting the first edge of a two-cycle `cfg_rst_n` no
longer reaches the port as a one-cycle pulse with the cut access's data.
Commits 265d2ac and 0229782 mended three defects of `bfc_top` before that:
the Gram-Schmidt unit's back substitution keeps Y at 2^-b of Q's scale
(b = t_max - t_min + 1, held to 1 to 4), so groups with two correlated
layers get weights within about 1% of the pseudo-inverse instead of 20 to
50% off; the ingress, SRS and egress ports close in the second cycle after
`rst_n` falls; a slot strobe held through a reset no longer counts when it
ends. Each mend has a test that fails on the RTL before it (model tests,
the `correlated` case set in `test=srs_reset`, and checks in
`test=reset_clk`, `test=strobe_cases` and `test=reset_cfg`).

Run 44 is `make signoff` from a clean clone, pulled from 02125ce to
2b55444 while the top was in detailed route; 2b55444 changes only the top's
post-route ECO rounds, which had not started, so the run builds 2b55444
from an empty folder. The ECO rounds repair slew that sizing a driver
cannot: a flop or latch clock pin over 54 ps at TT gets a larger clock
buffer, a moved one or a copy near it, and an input port net over 288 ps,
which the SDC drives through a `BUFx2`, gets its buffer moved to the pin,
two sizes up. On run 44's route, before the rounds, the two port registers
of `clk_ctrl` shared a clock buffer copy about 126 um from them (105.5 ps
at TT), and five antenna port nets crossed some 110 um of the channel
between the partitions (316 to 341 ps at SS); after the first round
neither was left.

What the runs of this state show, newest first (each figure names its run;
the run table in `runs/` gives each run's commit):

- **Run 44** (clean clone, 02125ce pulled to 2b55444): partition 57
  minutes to its final report, top synthesis to the end of its final step
  1 h 47 min (ECO rounds 42 minutes, final step 14 minutes), top sign-off
  40 minutes beside the own checks; the whole `make signoff` took 5 h 11
  min. 46,926 placed cells. The ECO rounds' routes ended with 1,257 and
  1,131 router violations (see the open list). ECO layout 28 minutes (62
  cells added, 14 removed; its final step made no swap), its sign-off 61
  minutes.
- **Run 43** (run 42's folder at 592060f): ECO rounds 40 minutes, final
  step 46 minutes (six cells; setup +5.1 ps, hold +5.1 ps in its own
  timing), top sign-off 46 minutes beside the own checks. 47,158 placed
  cells. ECO layout 20 minutes (66 cells added, 19 removed; its final
  step made one hold swap, from +3.7 to +5.3 ps in its own timing), its
  sign-off 67 minutes.
- **Run 42** (run 41's folder at c671310, then 001d107): the top from
  synthesis. Its first global route hung 83 clock buffer copies on the
  merge's clock gate and was stopped; 001d107 shares copies among late port
  registers, and the top then routed clean (28 minutes, 0 violations) and
  signed off (SIGNOFF PASS, +7.9 ps, +5.5 ps); flat timing failed as above.
  The ECO revision was stopped with the session.
- **Run 40** (clean clone of 49b801f): partition 73 minutes, top synthesis
  to the end of its final step 2 h 31 min. Top SIGNOFF FAIL by 0.8 ps of
  setup at the merge's gate enable; the partition's database from this
  run is the one signed off in runs 42 and 43.
- **Run 39** (run 37's build folder at 49b801f, the RTL of 0229782): both
  levels and the ECO revision SIGNOFF PASS (top +4.5 ps, +8.2 ps; ECO
  revision +6.2 ps, +9.5 ps, 78 cells changed).
- **Run 37** (clean clone, partition at 3f5cd31 and the top at 29be421):
  partition 54 minutes; top synthesis to sign-off 3 h 9 min; SIGNOFF FAIL
  on hold at eight input port registers (-12.1 ps at FF), which led to the
  parasitics being read before and after the SDC in the ECO stages
  (b5283d8).
- **Runs 35 and 36** (the RTL before the mends): both levels SIGNOFF PASS
  (top setup +8.5 ps in run 35, +16.5 ps on run 33's route in run 36).

Repeatability: the router repeats on one database, and clean builds of the
partition gave DEF-equal databases through global route but differing
routes (runs 24, 31, 35 and 37; run 40's was not compared). Those databases
differ in some thousand bytes from the first floorplan step on, outside
everything that a dump compared; what those bytes hold was not found. Five
clean builds have the same cell count (29,722) and sign-off setup within
4.4 ps (+32.2 ps in run 44, +31.4 ps in run 40; +32.7, +33.2 and +35.8 ps
before). A top built on another partition route differs too (runs 39, 40
and 44): on run 44's, five antenna port nets and one shared port clock
buffer broke the slew limits before the ECO rounds, which the rounds of
02125ce did not repair.

The RTL is frozen at commit c671310 (`signoff/rtl_freeze.sha256`, and CI
fails on any change under `rtl/`); later changes go into `eco/` as patches.
Against the previous freeze (0229782) it changes `reg_if.sv` only, and
against 401d3bb the top only, with the mends above. `refresh_cycles` stays 2,065 (limit 2,200).

The flow:

- The partition repairs hold at global route with the smallest delay cell
  that covers each shortfall (run 25) and sits at 54.7% routed utilization,
  inside its target of 53 +- 2 (runs 31, 35, 43).
- At the top's global route, a port register over 30 ps late moves to a
  copy of an earlier clock buffer of its own tree; registers that copy the
  same buffer share copies, at most 12 to one (run 42).
- The top's post-route ECO stage finds every edit by timing, slew and
  location in the database at hand, routes only the nets it touched and
  keeps every other wire (runs 29 to 35). It takes delay back from hold
  cells on failing setup paths, and repairs slew where sizing cannot (runs
  32, 33): clock pins over 54 ps at TT by a larger, moved or copied clock
  buffer, and input port nets over 288 ps by moving the port's buffer to
  its pin (run 44). It holds input port paths to 20 ps of hold and others
  to 8 ps (run 43). Its final step swaps threshold flavors by timing, to 2 ps of
  setup and on to 12 ps for at most four swaps (runs 35, 36), and repairs
  data slew over 305 ps the same way. Both read the parasitics before the
  SDC and again after it, as sign-off does, so that port paths count from
  a clock pin ranked on extracted arrivals (run 39).
- The ECO revision is laid out on the base's final database by a script
  that edits, places, clocks, stitches and routes only what the ECO
  touches, and then goes through the base's final step with the clock tree
  kept as the base's (runs 39, 43).

The ECO revision (early gate close for cell DTX) has its RTL patch
(`eco/rtl.patch`) and bench runs (`eco/tb.patch`, all 14 runs pass on the
patched copy and the two ECO runs fail on the base); `make signoff` builds
and signs it off after the base. The cell-DTX record (`make dtx-power`)
runs the workload with `+dtx`, which ends on a stretch of every other symbol
muted at line rate with an SRS set going on. In RTL simulation the ECO
revision gates partition 2 for 162 more cycles of that stretch's 157,118
(95,394 against 95,232; the others unchanged): 31 cycles at each of its two
muted symbols and 25 at the end of each of four weight-row bursts sent to
partition 2 during the first, by a probe of its gate. Sign-off's power check over the stretch read
170.517 mW for the base top and 170.539 mW for the ECO revision (run 44;
the top's own standard cells 8.565 and 8.588 mW). The partition's saving is not in that figure, since sign-off counts a
partition at its own run's power.

![routed top level](runs/img/44-top-final.png)

*The routed top of run 44 (the RTL of c671310, SIGNOFF PASS): the four
partitions around the spine, the SRS memories in its south half and the
Gram-Schmidt memory in the north.*

Measured figures come from run 44 (`make signoff` from a clean clone of
2b55444) unless a row names another run, and from the testbench at the
commit that last changed this table. `runs/signoff.csv` holds run 44's
sign-off figures of all three configurations.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| `clk` setup at SS, 5% OCV, 30 ps uncertainty, placed | WNS no worse than -45 ps | partition +76.4 ps (run 02); top -26.6 ps (run 37, ideal clocks) | runs 02, 37 |
| `clk` setup at SS, routed | WNS 0 (aim +10 ps at the top) | partition +32.2 ps, top +16.4 ps, ECO revision +16.1 ps (sign-off) | run 44 |
| Hold at FF, routed | 0 | partition +12.2 ps, top +7.1 ps, ECO revision +6.8 ps | run 44 |
| Flat timing across the hierarchy | setup and hold met | `func` SS setup +21.9 ps, hold +10.4 ps, FF hold +7.1 ps; `shift` SS setup +166.0 ps, FF hold +7.1 ps | run 44, flat timing check |
| Port registers from the mean clock arrival (DR-9) | within 45 ps | 36.9 ps at SS, 18.6 ps at FF (sign-off's clock check passes) | run 44 |
| Clock and data slew | 60 ps clock, 320 ps data | clock 52.3 ps at TT; data 286.6 ps worst at SS | run 44 |
| Sustained throughput, `symbol_cycles` | at most 39,245 | 27,648 | testbench `test=workload` |
| Longest `tready` low at line rate, `ready_low_max` | stated, plan 631 | 595 (398 beats of source backlog) | testbench `test=workload` |
| Weight refresh per group, `refresh_cycles` | at most 2,200 | 2,065 | testbench `test=workload` (run 44's sign-off figures) |
| Weights against the pseudo-inverse (model) | about 1% up to a condition number of 50 | correlated groups at most 1.25% each, 1% mean, at noise levels 384, 256 and 192 (condition numbers 13 to 59) | `tests/model/test_gs.py` |
| SLVT share of cells | at most 32% | partition 21.8%, top 13.1%, design 19.4% | run 44, floorplan figures |
| Partition outline and utilization | 2:1 at 53 +- 2% | 94.608 x 190.080 um core (2.01); 54.7% routed | run 44, floorplan check |
| Die area (locked goal) | partition at most 18,700 um2, top at most 106,000 um2 | partition 18,603 um2; top 102,936 um2 | run 44 sign-off |
| Channels between partitions | at most 12 um | 11.88 um | floorplan check |
| Macro pin channels (floorplan check) | clear of cells | **fails**, listed in `signoff/pending`: 5,732 cells stand in the SRS pairs' two 18.27 x 84 um pin gaps; a blockage over them stopped the tree stage | runs 35, 44 |
| Partition size | about 27,000 cells | 24,983 synthesized, 29,722 placed with tree and hold cells | run 44, cell count check |
| Top size | 31,677 cells (the plan, corrected from 16,000) | 32,441 synthesized without buffers and ties (+2.4%), 46,926 placed | run 44, cell count check |
| Design size | 139,677 cells (4 x 27,000 + 31,677) | 165,814 placed (+18.7%, tree, hold and repair cells); the check passes | run 44, cell count check |
| Line and branch coverage | 90% | partition 100% and 99.5%; top 99.6% and 98.5% | run 44 sign-off |
| Mutants caught, all / control | 26 of 30, 14 of 20 | partition 93.3%, 95.0%; top 96.7%, 80.0% | run 44 sign-off |
| Partition DRC, LVS, IR drop | clean, clean, 1% | DRC sample and LVS pass, IR drop 0.23% | run 44 sign-off |
| Partition power at TT | stated | 35.2 mW | run 44 sign-off |
| Top DRC, LVS, IR drop, idle power ratio | clean, clean, 2%, 15% | DRC sample and LVS pass (the ECO routes' own router counts are open, below), IR drop 0.62%, idle power 9.0% of load | run 44 |
| Power at TT | stated | 168.00 mW (the four partitions at their own run's power and the SRAMs included) | run 44 sign-off |
| ECO revision sign-off and comparison | SIGNOFF PASS, at most 300 cells changed | SIGNOFF PASS, 76 cells changed (62 added, 14 removed), 191 nets rerouted, none beyond the window | run 44 |
| Cell-DTX record (ECO revision against base) | a record | RTL: partition 2 gated 162 more cycles of 157,118; sign-off power over the DTX stretch 170.517 mW base, 170.539 mW ECO (partitions at their own run's power) | `make dtx-power`, run 44 |
| Hand-off views of both revisions | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of both modes | built by `make handoff` (27 files, `runs/44-handoff.sha256`) | run 44 |
| `make signoff` wall time | under 5 h (aim) | 5 h 11 min from a clean clone in one piece (07:31 to 12:42 UTC), with a CI dry run and two router experiments on the machine beside it for part of that time; over the aim by 11 minutes | run 44 |

## What is closed and what is open

Closed in this state: the specification and interface documents, the review
table (DR-1 to DR-18), the bit-exact model and its vectors, the RTL of both
levels, frozen at c671310, the self-checking testbench (twelve runs pass,
mutant and coverage bars met, and each remaining survivor explained in
`doc/verification.rst`, two of them by argument and simulation rather than
proof), the steering restructure check, constraints for `func` and `shift`
at both levels, the partition (SIGNOFF PASS from clean clones, runs 31, 35,
37, 40 and 44, and again in runs 39, 42 and 43, inside its utilization
target), the top of the current RTL (SIGNOFF PASS and flat timing, run 44,
from a clean clone) and the ECO revision on it (SIGNOFF PASS, 76
cells changed, run 44), the top's plan met (cell count check), idle power, the ECO revision's RTL
patch and bench runs (14 runs pass on the current RTL), the cell-DTX bench
stretch with its RTL gated-cycle counts, and CI in four lanes.

Open:

- The top's ECO routes are not judged by their router violation count.
  In run 44 they ended with 1,257 (round 1) and 1,131 (round 2) router
  violations, 572 of them shorts, in the spine's middle and most on the
  weight nets whose drivers the slew step sized up; the main detailed
  route had ended with 0. Sign-off's routing check (0 shorts, 0 rule
  violations) and LVS (0 shorts) passed on the final database, and at two
  of the short markers the database's wires stand 0.1 and 0.23 um apart.
  A repeat of round 1 with the rounds of 02125ce, which lack the clock
  pin and port net repairs, ended at 1,200, so the count comes from the
  rounds' other edits. Which reading is right, and why the router's count
  stays flat over its last 25 passes, was not found. The ECO revision's
  route ended with 533. Earlier runs' ECO route counts were not recorded.
- The top's setup aim of +10 ps is met on run 44's build (+16.4 ps), after
  the final step swapped the merge's clock gate to SLVT and a delay buffer
  above it to RVT; runs 39 to 43 missed it (+4.5 to +7.8 ps), and run 40
  missed sign-off by 0.8 ps, on the same path from `m_axis_lyr_tready` to
  the gate's enable: the specification's 410 ps input budget, four cells
  and the port wire (about 170 ps), and a gate clocked about 260 ps ahead
  of the mean register arrival leave little room, and whether the final
  step finds a swap depends on the build. A clone of the gate lower in its
  tree, clocked later, would give the path room; it is not built.
- Port nets that stay under the ECO rounds' 288 ps keep their buffer
  beside the register: in run 44 the worst data pin is such a port
  buffer's input, `input238/A` (`s_axis_ant_tdata[42]`), at 286.6 ps at SS
  against sign-off's 320 ps. The port buffers are not placed at their pins
  before routing.
- The port registers sit 36.9 ps from the mean clock arrival at SS in run
  44 (the specification's limit 45.45 ps; 43.4 ps in run 43). The egress
  `main_q` registers hang on shared clock buffer copies under the merge's
  gate.
- The floorplan check's `macro_pins` fails on the top (above), and its
  row in `signoff/pending` gives the cells in the gaps by kind. Two
  attempts: none (runs 31 to 44) and a placement blockage over the gaps
  (run 35's first attempt). A third, a spine with the gaps' area added
  elsewhere, is not built. CI checks the top's floorplan with no pending
  rows, since only the taps are placed there.
- Flat timing and sign-off count port delays from different reference
  pins (the mean over both levels' registers against the top's own), 9.4
  ps apart at FF in run 42. The ECO rounds' 20 ps on input port paths
  covers that gap on this build; nothing in the flow measures it.
- The ECO revision's final step made one hold swap in run 43 and none in
  run 44; its slew and
  setup repairs, written for run 35's misses, have not yet acted on an ECO
  database.
- The flow's final summaries (`final_summary_*.txt`) time the SDC that
  the flow wrote at the tree, whose reference clock pins were ranked on
  the placement estimate, so their port path slack differs from
  sign-off's; the run records quote sign-off for those paths.
- The top's global route stage's per-pin hold repair gives memory inputs a
  37 ps margin that, with HB4 cells three to four times slower at SS than at
  FF, cost the Gram-Schmidt memory's write data up to 280 ps of setup; the
  ECO stage takes it back (run 32). Not changed.
- The Gram-Schmidt working memory's clock comes about 30 ps before its
  registers' at SS and 40 to 70 ps after them at FF (run 31). Not changed
  in the tree.
- Sign-off counts each partition at its own run's power, so the cell-DTX
  record shows the partitions' gating as gated cycles (RTL simulation), not
  as power.
- Clean builds route the partition differently (above); the cause was not
  found. Each top built on a new partition route has so far needed a flow
  change before it signed off (runs 37, 40, 44).
- Release 1.0 is not declared (`make release` has not been run on this
  state).

## Using it

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): RTL and testbench through `signoff` with mutants and coverage, the gate-closing check, the RTL freeze check, model tests, steering check, the partition through placement and the top through floorplan, early sign-off of both levels, floorplan and scan targets, and each own check rejecting its bad input |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each (the partition's beside the top's flow, the top's beside the own checks), the own checks, the ECO revision with its sign-off and comparison check, the DTX record and the hand-off views, with the wall time in `build/checks/signoff_time.txt`; it takes hours |
| `make part`, `make top` | the flow of one level; each stage has its own target (`part-synth` to `part-final-report`, `part-abstract`, and `top-` alike) |
| `make bench` | the testbench with the gate-closing check bound in |
| `make eco-src`, `make eco-bench` | the ECO revision's RTL and bench, patched from `eco/` into a copy in `build/eco/src`, and its 14 runs |
| `make checks`, `make checks-selftest` | the own checks on the final databases, and each one on its bad input |
| `make release` | after `make signoff`: `signoff run --release` on the partition, base top and ECO top configurations side by side, each into a folder of its own (`build/signoff/release_*`), with the verdicts in `build/checks/release_verdicts.txt` |
| `make handoff` | for the partition, the base top and the ECO top: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of `func` and `shift`, in `build/handoff/{bfc_part,base,eco}` with one checksum list |
| `make dtx-power` | the cell-DTX record of both revisions: sign-off's power over the workload's DTX stretch (`signoff/bfc_top_dtx.toml`, `bfc_top_eco_dtx.toml`) and each partition's gated cycles in RTL simulation, in `build/checks/dtx_power.txt` |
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

A dry run on a clean clone of commit dcd0d92 passed all 16 steps in 699 s
(12 minutes) at `nice -n 19` with no other run on the machine.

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
