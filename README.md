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

**The current RTL (frozen at c671310) is not yet signed off: its top is
being laid out again in run 42, whose results are not in this state. The RTL before it signs off at both levels
on run 39's databases, and a clean build of that RTL (run 40) misses the
top's setup by 0.8 ps.** Commit c671310 changes the register port alone:
`reg_ack` is the acknowledge flop ANDed with the `cfg_clk` reset
synchronizer's output, so that an acknowledge meeting the first edge of a
two-cycle `cfg_rst_n` no longer reaches the port as a one-cycle pulse with
the cut access's data. The partition is unchanged, and run 42 signs it off
again (SIGNOFF PASS, setup +31.4 ps, hold +12.5 ps, run 40's database).
Commits 265d2ac and 0229782 mended three defects of `bfc_top` before that:
the Gram-Schmidt unit's back substitution keeps Y at 2^-b of Q's scale
(b = t_max - t_min + 1, held to 1 to 4), so groups with two correlated
layers get weights within about 1% of the pseudo-inverse instead of 20 to
50% off; the ingress, SRS and egress ports close in the second cycle after
`rst_n` falls; a slot strobe held through a reset no longer counts when it
ends. Each mend has a test that fails on the RTL before it (model tests,
the `correlated` case set in `test=srs_reset`, and checks in
`test=reset_clk`, `test=strobe_cases` and `test=reset_cfg`).

Run 39 is `make signoff` in run 37's clean-clone build folder, pulled to
49b801f (with `flow/scripts/hold_repair.tcl` at its content before
c448c63, a comment-only change, so that the partition and the top's
global route stay taken by content). The top was redone from its ECO
rounds. The partition signs off again (**SIGNOFF PASS**, setup +35.8 ps at
SS, hold +12.9 ps at FF, 54.7% routed), the top **SIGNOFF PASS** (setup
+4.5 ps at SS, hold +8.2 ps at FF), and flat timing passes. The ECO
revision, laid out on that base, signs off as well (**SIGNOFF PASS**, setup
+6.2 ps, hold +9.5 ps, 78 cells changed).

A clean build of the same flow does not yet repeat that. Run 40, `make
signoff` from a clean clone of 49b801f, rebuilt the partition (SIGNOFF
PASS, setup +31.4 ps, hold +12.5 ps) and the top on its views, and the top
missed sign-off by 0.8 ps of setup at one endpoint, the path from the
`m_axis_lyr_tready` input to the merge's clock gate enable, which is also
run 39's worst path and the final step's first target in runs 37 to 40.
Its final step had given up on setup before it moved a late port register,
and did not look again. 2d81e62 searches again after such a move, but run
41, run 40's final step again with it, found no helping move there either,
so run 40's miss stands.

What made the difference: the ECO rounds and the final step now read the
parasitics as sign-off does, before the SDC and again after it (b5283d8).
The SDC's port delays count from the clock pin nearest the mean extracted
arrival; with the SDC read first, the rounds counted from the pin that the
placement estimate had chosen at the tree, and left input port registers
that run 37's sign-off failed by 12.1 ps of hold. In run 39 the first round
gave eleven antenna port registers a delay cell each, and the SRS port
registers were above its margin. The ECO revision now goes through the
base's final step after its route, with its clock tree kept (49b801f).

The design is not signed off in full: a clean build misses the top's setup
by 0.8 ps (run 40), the own floorplan check fails `macro_pins` on the top,
the top's +10 ps setup aim is missed (+4.5 ps in run 39), and release 1.0
is not declared (`make release` has not been run on this state). The open
list below has each with its reasons.

What the runs of this state show, newest first (each figure names its run;
the run table in `runs/` gives each run's commit):

- **Run 42** (run 41's folder at c671310, then 001d107): partition SIGNOFF
  PASS again (+31.4 ps, +12.5 ps); the top from synthesis to global route
  in 39 minutes, stopped and restarted at global route as the open list
  says, then detailed route 28 minutes (0 violations), ECO rounds 41
  minutes, final step 35 minutes. Not finished in this state.
- **Run 40** (clean clone of 49b801f, beside run 39): partition 73
  minutes, top synthesis to the end of its final step 2 h 31 min. Top
  SIGNOFF FAIL, setup -0.8 ps at SS at the merge's gate enable; hold
  (+7.7 ps) and every other check passed, and flat timing passes (setup
  +10.6 ps, FF hold +8.3 ps). Its ECO part was still running when this
  list was written, and is not recorded.
- **Run 39** (run 37's build folder at 49b801f): ECO rounds 50 minutes,
  final step 22.5 minutes (three moves, from -28.7 ps of setup to +12.1 ps
  in its own timing; hold +8.2 ps throughout), top sign-off 51 minutes
  beside the own checks. 47,418 placed cells. ECO layout with its final
  step 23 minutes (no swap needed), its sign-off 58 minutes beside run
  40's top; 65 cells added and 13 removed, 230 nets rerouted.
- **Run 37** (clean clone, partition at 3f5cd31 and the top at 29be421):
  partition 54 minutes; top synthesis to sign-off 3 h 9 min. The top
  synthesizes to 35,026 cells (32,532 without buffers and ties). SIGNOFF
  FAIL on hold at eight input port registers (-12.1 ps at FF); the ECO
  part was stopped.
- **Run 36** (2d1fdc9, run 33's build folder, the RTL before the mends):
  the final step's setup aim took sign-off's setup to +16.5 ps, and both
  revisions signed off.
- **Run 35** (clean clone, the RTL before the mends): both levels SIGNOFF
  PASS (top setup +8.5 ps, hold +5.6 ps); the ECO revision, with no repair
  after its route, failed sign-off (setup -6.2 ps, slew 335 ps at scan
  enable pins).

Repeatability: the router repeats on one database, and clean builds of the
partition gave DEF-equal databases through global route but differing
routes (runs 24, 31, 35 and 37; run 40's was not compared). Those databases
differ in some thousand bytes from the first floorplan step on, outside
everything that a dump compared; what those bytes hold was not found. Four
clean builds have the same cell count (29,722) and sign-off setup within
4.4 ps (+31.4 ps in run 40; +32.7, +33.2 and +35.8 ps before). A top built
on another partition route differs too (runs 39 and 40 above).

The RTL is frozen at commit c671310 (`signoff/rtl_freeze.sha256`, and CI
fails on any change under `rtl/`); later changes go into `eco/` as patches.
Against the previous freeze (0229782) it changes `reg_if.sv` only, and
against 401d3bb the top only, with the mends above. `refresh_cycles` stays 2,065 (limit 2,200).

The flow:

- The partition repairs hold at global route with the smallest delay cell
  that covers each shortfall (run 25) and sits at 54.7% routed utilization,
  inside its target of 53 +- 2 (runs 31, 35).
- At the top's global route, a port register over 30 ps late moves to a
  copy of an earlier clock buffer of its own tree; registers that copy the
  same buffer share copies, at most 12 to one (run 42).
- The top's post-route ECO stage finds every edit by timing, slew and
  location in the database at hand, routes only the nets it touched and
  keeps every other wire (runs 29 to 35). It takes delay back from hold
  cells on failing setup paths, and repairs slew where sizing cannot (runs
  32, 33). Its final step swaps threshold flavors by timing, to 2 ps of
  setup and on to 12 ps for at most four swaps (runs 35, 36), and repairs
  data slew over 305 ps the same way. Both read the parasitics before the
  SDC and again after it, as sign-off does, so that port paths count from
  a clock pin ranked on extracted arrivals (run 39).
- The ECO revision is laid out on the base's final database by a script
  that edits, places, clocks, stitches and routes only what the ECO
  touches, and then goes through the base's final step with the clock tree
  kept as the base's (run 39).

The ECO revision (early gate close for cell DTX) has its RTL patch
(`eco/rtl.patch`) and bench runs (`eco/tb.patch`, all 14 runs pass on the
patched copy and the two ECO runs fail on the base); `make signoff` builds
and signs it off after the base. The cell-DTX record (`make dtx-power`)
runs the workload with `+dtx`, which ends on a stretch of every other symbol
muted at line rate with an SRS set going on. In RTL simulation the ECO
revision gates partition 2 for 162 more cycles of that stretch's 157,118
(95,394 against 95,232; the others unchanged): 31 cycles at each of its two
muted symbols and 25 at the end of each of four weight-row bursts sent to
partition 2 during the first, by a probe of its gate. Sign-off's power
check over the stretch read 170.512 mW for the base top and 170.534 mW for
the ECO revision (run 39; the top's own standard cells 8.564 and 8.586 mW); the
partition's saving is not in that figure, since sign-off counts a partition
at its own run's power.

![routed top level](runs/img/39-top-final.png)

*The routed top of run 39 (the RTL of 0229782, SIGNOFF PASS): the four partitions
around the spine, the SRS memories in its south half and the Gram-Schmidt
memory in the north.*

Measured figures come from run 39 (commit 49b801f; the partition's database
is run 37's, from a clean clone) unless a row names another run, and from
the testbench at the commit that last changed this table. Run 39's layout
is of the RTL of 0229782, before the register port mend of c671310, and
rows for runs 35 and 36 are of the RTL before the earlier mends. `runs/signoff.csv` holds run 39's
sign-off figures of all three configurations.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| `clk` setup at SS, 5% OCV, 30 ps uncertainty, placed | WNS no worse than -45 ps | partition +76.4 ps (run 02); top -26.6 ps (run 37, ideal clocks) | runs 02, 37 |
| `clk` setup at SS, routed | WNS 0 (aim +10 ps at the top) | partition +35.8 ps, top +4.5 ps, ECO revision +6.2 ps (sign-off); the top of the RTL before the mends +8.5 ps (run 35), +16.5 ps on run 33's route (run 36) | runs 39, 35, 36 |
| Hold at FF, routed | 0 | partition +12.9 ps, top +8.2 ps, ECO revision +9.5 ps | run 39 |
| Flat timing across the hierarchy | setup and hold met | `func` SS setup +12.1 ps, hold +21.4 ps, FF hold +6.4 ps; `shift` SS setup +146.3 ps, FF hold +23.6 ps | run 39, flat timing check |
| Port registers from the mean clock arrival (DR-9) | within 45 ps | 27.9 ps at FF (sign-off's clock check passes) | run 39 |
| Clock and data slew | 60 ps clock, 320 ps data | clock 46.5 ps at TT; data 294.3 ps worst at FF | run 39 |
| Sustained throughput, `symbol_cycles` | at most 39,245 | 27,648 | testbench `test=workload` |
| Longest `tready` low at line rate, `ready_low_max` | stated, plan 631 | 595 (398 beats of source backlog) | testbench `test=workload` |
| Weight refresh per group, `refresh_cycles` | at most 2,200 | 2,065 | testbench `test=workload` (run 39's sign-off figures) |
| Weights against the pseudo-inverse (model) | about 1% up to a condition number of 50 | correlated groups at most 1.25% each, 1% mean, at noise levels 384, 256 and 192 (condition numbers 13 to 59) | `tests/model/test_gs.py` |
| SLVT share of cells | at most 32% | partition 21.8%, top 12.7%, design 19.2% | run 39, floorplan figures |
| Partition outline and utilization | 2:1 at 53 +- 2% | 94.608 x 190.080 um core (2.01); 54.7% routed | runs 37 and 39, floorplan check |
| Die area (locked goal) | partition at most 18,700 um2, top at most 106,000 um2 | partition 18,603 um2; top 102,936 um2 | run 39 sign-off |
| Channels between partitions | at most 12 um | 11.88 um | floorplan check |
| Macro pin channels (floorplan check) | clear of cells | **fails**: the SRS pairs' pin gaps hold the top's logic; a blockage over them stopped the tree stage | runs 35, 39 |
| Partition size | about 27,000 cells | 24,983 synthesized, 29,722 placed with tree and hold cells | run 39, cell count check |
| Top size | 31,677 cells (the plan, corrected from 16,000) | 32,532 synthesized without buffers and ties (+2.7%), 47,418 placed | run 39, cell count check |
| Design size | 139,677 cells (4 x 27,000 + 31,677) | 166,306 placed (+19.1%, tree, hold and repair cells); the check passes | run 39, cell count check |
| Line and branch coverage | 90% | partition 100% and 99.5%; top 99.6% and 98.5% | run 39 sign-off |
| Mutants caught, all / control | 26 of 30, 14 of 20 | partition 93.3%, 95.0%; top 96.7%, 80.0% | run 39 sign-off |
| Partition DRC, LVS, IR drop | clean, clean, 1% | DRC sample and LVS pass, IR drop 0.23% | run 39 sign-off |
| Partition power at TT | stated | 35.2 mW | run 39 sign-off |
| Top DRC, LVS, IR drop, idle power ratio | clean, clean, 2%, 15% | DRC sample and LVS pass, IR drop 0.99%, idle power 8.9% of load | run 39 |
| Power at TT | stated | 168.0 mW (the four partitions at their own run's power and the SRAMs included) | run 39 sign-off |
| ECO revision sign-off and comparison | SIGNOFF PASS, at most 300 cells changed | SIGNOFF PASS, 78 cells changed (65 added, 13 removed), 230 nets rerouted, none beyond the window | run 39 |
| Cell-DTX record (ECO revision against base) | a record | RTL: partition 2 gated 162 more cycles of 157,118; sign-off power over the DTX stretch 170.512 mW base, 170.534 mW ECO (partitions at their own run's power) | `make dtx-power`, run 39 |
| Hand-off views of both revisions | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of both modes | built by `make handoff` (27 files, `runs/39-handoff.sha256`) | run 39 |
| `make signoff` wall time | under 5 h (aim) | not measured from a clean checkout in one piece: run 39 took 3 h 33 min with the partition and the top up to its route taken from run 37's folder; run 37's partition took 54 minutes and its top 3 h 9 min from synthesis to sign-off | runs 39, 37 |

## What is closed and what is open

Closed in this state: the specification and interface documents, the review
table (DR-1 to DR-18), the bit-exact model and its vectors, the RTL of both
levels, frozen at c671310, the self-checking testbench (twelve runs pass,
mutant and coverage bars met, and each remaining survivor explained in
`doc/verification.rst`, two of them by argument and simulation rather than
proof), the steering restructure check, constraints for `func` and `shift`
at both levels, the partition (SIGNOFF PASS from clean clones, runs 31, 35,
37 and 40, and again in runs 39 and 42, inside its utilization target), the
top of the RTL of 0229782 (SIGNOFF PASS and flat timing, run 39) and the ECO
revision on it (SIGNOFF PASS, 78 cells changed, run 39), the top's plan met
(cell count check), idle power, the ECO revision's RTL patch and bench runs
(14 runs pass on the current RTL), the cell-DTX bench stretch with its RTL
gated-cycle counts, and CI in four lanes.

Open:

- The top of the current RTL (c671310) and the ECO revision on it are not
  yet signed off. Run 42 lays them out again from synthesis on the
  partition of run 40. Its first global route left the merge's clock gate
  driving 84 buffer inputs (one clock buffer copy for each of 83 late
  egress port registers) and was stopped; with 001d107 the same tree
  reaches global route at setup -40.1 ps and hold +2.1 ps in the flow's
  timing. The top then routed clean and ended its final step at setup
  +8.0 ps and hold +5.5 ps in the flow's timing, with an egress port
  register 44.5 ps from the mean clock arrival (limit 45). Its sign-off
  and the ECO revision had not ended in this state.
- A clean build (run 40) misses the top's setup by 0.8 ps on the path from
  `m_axis_lyr_tready` to the merge's clock gate enable: the specification's
  410 ps input budget, four cells and the port wire (about 170 ps), and a
  gate clocked about 260 ps ahead of the mean register arrival leave no
  room. The final step finds no threshold swap that helps there (runs 40
  and 41; which of its rules rejects each move was not traced). A clone of
  the gate lower in its tree, clocked later, would give the path room; it
  is not built.
- The floorplan check's `macro_pins` fails on the top (above). Two
  attempts: none (runs 31 to 37) and a placement blockage over the gaps
  (run 35's first attempt). A third, a spine with the gaps' area added
  elsewhere, is not built.
- The top's setup aim of +10 ps is missed (+8.5 ps in run 35, +4.5 ps in
  run 39). In run 39 the final step reached +12.1 ps in its own timing,
  and sign-off read +4.5 ps on an input port path: a session with three
  corners loaded sets one reference clock pin for its port delays, and
  sign-off one a corner. The step does not allow for that gap.
- The ECO revision's final step (run 39) made no swap, so its slew and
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
  found.
- Release 1.0 is not declared.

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

A dry run on a clean clone of commit 51baef4 passed all 16 steps in 1,847 s
(30.8 minutes) at the lowest priority, beside run 42's detailed route on 12
threads; one of d1f02d8 passed in 752 s beside run 42's top placement and
tree. A quiet machine has not been measured.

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
