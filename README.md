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

**Run 35 is `make signoff` from a clean clone** (commit 2d1fdc9 for the
top, whose partition inputs equal those of the clone's first commit; its
record gives the sequence). Both levels end **SIGNOFF PASS**: the partition
(setup +32.7 ps at SS, hold +12.9 ps at FF, 54.7% routed) and the top
(setup +8.5 ps at SS, hold +5.6 ps at FF, 46,867 placed cells), and flat
timing across the hierarchy passes. Release 1.0 is not declared.

The design is not signed off in full:

- The ECO revision built on run 35's base does **not** sign off: setup
  -6.2 ps at SS at the SRS store's clock gate enable, whose base path the
  ECO's new loads on `u_clk_ctrl/_247_` slow, and 335 ps of slew (limit
  320) at scan enable pins whose net took a new flop. On run 33's route
  (run 36) the same ECO signs off, so both revisions have signed off, but
  not from one clean build.

- The own floorplan check fails `macro_pins` on the top: the gap between
  each facing pair of SRS memories, their shared pin channel, holds the
  top's logic (5,904 cells in run 31's placement; the top routes there with
  no violation). A placement blockage over the gaps (ecda2ec) left the spine
  too full, and run 35's first attempt stopped in the tree stage's
  legalization (DPL-0036), so the blockage was taken out again (2d1fdc9).
  Clearing the gaps needs their 3,025 um2 elsewhere in the spine; not built.
- The top's setup margin still follows the route. On run 33's route the
  final step's new setup aim reaches +16.5 ps (run 36); on run 35's clean
  rebuild the same steps reach +8.5 ps, 1.5 ps short of the 10 ps aim,
  after the final step's four aim swaps.

What the runs of this state show, newest first (each figure names its run;
the run table in `runs/` gives each run's commit):

- **Run 36** (2d1fdc9, run 33's build folder, so every stage to the top's
  ECO taken by content): the final step's setup aim on a signed-off top.
  One threshold swap, a delay buffer on the Gram-Schmidt memory's clock
  branch from LVT to RVT, took sign-off's setup from +8.3 to **+16.5 ps**
  (hold +7.9 to +6.3 ps). Top **SIGNOFF PASS** (29 checks), ECO revision
  **SIGNOFF PASS** (30 checks, setup +16.5 ps, hold +6.3 ps) with its
  comparison check passing, DTX record and hand-off built; 17 of 18 steps
  passed, the floorplan check failed as above.
- **Run 35** (clean clone): the first attempt, at 88a0641 with the SRS gap
  blockage, built and signed off the partition in 52 minutes and stopped in
  the top's tree stage. The second, at 2d1fdc9 in the same folder, took
  the partition by content and built the top in 2 h 30 min to its final
  database (tree 9 minutes, global route 20, detailed route 28, ECO 58,
  final step 20). The ECO stage left the top at -27.4 ps (the SRS store's
  and the merge's clock gate enables); the final step's six moves (nine
  cells: two clock gates to SLVT, seven clock buffers to other flavors)
  took it to +8.5 ps. The ECO revision's layout stopped on a dummy load buffer of the
  tree with an open output (fixed in 34aefe8) and was run again with the
  rest of `make signoff`'s ECO part: 66 cells added, 16 removed, sign-off
  failed on setup (-6.2 ps) and slew (335 ps) as above.
- Runs 31 to 34 (previous state): the partition of run 31 (clean clone of
  df0e505) and the top of runs 32 to 34, built from run 31's route with the
  ECO stage's hold cell trim and slew repairs, both signed off, with the
  ECO revision (run 34).

Repeatability (runs 24, 31 and 35): the router repeats on one database, and
two clean builds of the partition give DEF-equal databases through global
route but differing routes, with the same cell count and sign-off slack
within 0.6 ps. Their databases differ in some thousand bytes from the first
floorplan step on, outside everything that a dump compared (instances,
pins, ids, net order, special wires); what those bytes hold was not found.

The RTL is frozen at commit 401d3bb. Against the previous freeze (c2a705f)
it changes the top only: the Gram-Schmidt unit's clock gate takes its enable
from a flop decided a cycle early, with the register interface's early START
and REFRESH_MAX sources (DR-18), the weight pack's shift stage has a gate of
its own and a register stage ahead of the shifter, the MAC has three real
products, the reciprocal square root is sequential, and the unit keeps one Y
operand row and packs one word a cycle. The top synthesizes to 31,677
cells without buffers and ties (39,961 before), and `refresh_cycles` is
2,065 (limit 2,200). `signoff/rtl_freeze.sha256` holds the checksums, and CI
fails on any change under `rtl/`. Later changes go into `eco/` as patches.

The flow:

- The partition repairs hold at global route with the smallest delay cell
  that covers each shortfall (run 25) and sits at 54.7% routed utilization,
  inside its target of 53 +- 2 (runs 31, 35).
- The top's post-route ECO stage finds every edit by timing, slew and
  location in the database at hand, routes only the nets it touched and
  keeps every other wire (runs 29 to 35). It takes delay back from hold
  cells on failing setup paths, and repairs slew where sizing cannot (runs
  32, 33). Its final step swaps threshold flavors by timing, to 2 ps of
  setup and on to 12 ps for at most four swaps (runs 35, 36).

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
check over the stretch read 170.461 mW for the base top and 170.482 mW for
the ECO revision (run 36; the top's own standard cells 8.515 and 8.536 mW); the
partition's saving is not in that figure, since sign-off counts a partition
at its own run's power.

![routed top level](runs/img/35-top-final.png)

*The routed top of run 35 (clean build, SIGNOFF PASS): the four partitions
around the spine, the SRS memories in its south half and the Gram-Schmidt
memory in the north.*

Measured figures come from run 35 (the run table names its commit) unless a
row names another run, and from the testbench at the commit that last
changed this table. `runs/signoff.csv` holds run 35's sign-off figures of
the partition and the base top, and run 34's of the ECO revision.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| `clk` setup at SS, 5% OCV, 30 ps uncertainty, placed | WNS no worse than -45 ps | partition +76.4 ps (run 02); top +70.3 ps (run 26, ideal clocks) | runs 02, 26 |
| `clk` setup at SS, routed | WNS 0 (aim +10 ps at the top) | partition +32.7 ps, top +8.5 ps (sign-off); top +16.5 ps on run 33's route | runs 35, 36 |
| Hold at FF, routed | 0 | partition +12.9 ps, top +5.6 ps (sign-off) | run 35 |
| Flat timing across the hierarchy | setup and hold met | `func` SS setup +8.5 ps, FF hold +5.6 ps; `shift` SS setup +133.3 ps, FF hold +15.2 ps | run 35, flat timing check |
| Port registers from the mean clock arrival (DR-9) | within 45 ps | 41.0 ps at SS (sign-off passes) | run 35 |
| Clock and data slew | 60 ps clock, 320 ps data | clock 51.5 ps at TT; data 316.8 ps worst at SS | run 35 |
| Sustained throughput, `symbol_cycles` | at most 39,245 | 27,648 | testbench `test=workload` |
| Longest `tready` low at line rate, `ready_low_max` | stated, plan 631 | 595 (398 beats of source backlog) | testbench `test=workload` |
| Weight refresh per group, `refresh_cycles` | at most 2,200 | 2,065 | testbench `test=workload` (run 35's sign-off figures) |
| SLVT share of cells | at most 32% | partition 21.8%, top 14.4%, design 19.7% | run 35, floorplan figures |
| Partition outline and utilization | 2:1 at 53 +- 2% | 94.608 x 190.080 um core (2.01); 54.7% routed | run 35, floorplan check |
| Die area (locked goal) | partition at most 18,700 um2, top at most 106,000 um2 | partition 18,603 um2; top 102,763 um2 (257.688 x 398.790 um) | run 35 sign-off |
| Channels between partitions | at most 12 um | 11.88 um | floorplan check |
| Macro pin channels (floorplan check) | clear of cells | **fails**: the SRS pairs' pin gaps hold the top's logic; a blockage over them stopped the tree stage | runs 35 (both attempts), 36 |
| Partition size | about 27,000 cells | 24,983 synthesized, 29,722 placed with tree and hold cells | run 35, cell count check |
| Top size | 31,677 cells (the plan, corrected from 16,000) | 31,677 synthesized without buffers and ties, 46,867 placed | run 35, cell count check |
| Design size | 139,677 cells (4 x 27,000 + 31,677) | 165,755 placed (+18.7%, tree, hold and repair cells); the check passes | run 35, cell count check |
| Line and branch coverage | 90% | partition 100% and 99.5%; top 99.7% and 98.5% | run 35 sign-off |
| Mutants caught, all / control | 26 of 30, 14 of 20 | partition 93.3%, 95.0%; top 96.7%, 85.0% | run 35 sign-off |
| Partition DRC, LVS, IR drop | clean, clean, 1% | DRC sample and LVS pass, IR drop 0.23% | run 35 sign-off |
| Partition power at TT | stated | 35.2 mW | run 35 sign-off |
| Top DRC, LVS, IR drop, idle power ratio | clean, clean, 2%, 15% | DRC sample and LVS pass, IR drop 0.86%, idle power 9.4% of load | run 35 |
| Power at TT | stated | 168.3 mW (the four partitions at their own run's power and the SRAMs included) | run 35 sign-off |
| ECO revision sign-off and comparison | SIGNOFF PASS, at most 300 cells changed | run 36 (run 33's route): SIGNOFF PASS, setup +16.5 ps, hold +6.3 ps, 80 cells changed, 223 nets rerouted, all within the window; run 35 (clean build): **SIGNOFF FAIL**, setup -6.2 ps, slew 335 ps | runs 36, 35 |
| Cell-DTX record (ECO revision against base) | a record | RTL: partition 2 gated 162 more cycles of 157,118; sign-off power over the DTX stretch 170.461 mW base, 170.482 mW ECO (partitions at their own run's power) | `make dtx-power`, run 36 |
| Hand-off views of both revisions | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of both modes | built by `make handoff` for partition, base and ECO top in runs 35 and 36, 27 files each (run 35's ECO views are of a revision that failed sign-off); run 35's list is `runs/35-handoff.sha256` | runs 35, 36 |
| `make signoff` wall time | under 5 h (aim) | not measured in one piece: the partition took 52 minutes in the first attempt, and the second attempt took 3 h 17 min from its start to the end of the top's sign-off and own checks (05:33 to 08:50 UTC), the ECO part after the fix of 34aefe8 1 h 31 min more (08:50 to 10:22), on a machine shared with run 36 and release runs | run 35 |

## What is closed and what is open

Closed in this state: the specification and interface documents, the review
table (DR-1 to DR-18), the bit-exact model and its vectors, the RTL of both
levels, frozen at 401d3bb, the self-checking testbench (twelve runs pass,
mutant and coverage bars met, and each remaining survivor explained in
`doc/verification.rst`, two of them by argument and simulation rather than
proof), the steering restructure check, constraints for `func` and `shift`
at both levels, the partition (SIGNOFF PASS from a clean clone, runs 31 and
35, inside its utilization target), the top's plan corrected to its
synthesis and met (cell count check), the top's setup and hold in sign-off
and in flat timing from a clean build (run 35), idle power, the ECO
revision's RTL patch and bench runs, the cell-DTX bench stretch with its RTL
gated-cycle counts, and CI in four lanes. 

Open:

- The floorplan check's `macro_pins` fails on the top (above). Two
  attempts: none (runs 31 to 36) and a placement blockage over the gaps
  (run 35's first attempt, which stopped in the tree stage). A third, a
  spine with the gaps' area added elsewhere, is not built.
- The top's sign-off setup is +8.5 ps on the clean build against the aim of
  +10 ps (+16.5 ps on run 33's route): the ECO stage leaves clock gate
  enables of the SRS store and the merge short (-27.4 ps), and the final
  step's threshold swaps then stop at their four aim swaps.
- The top's global route stage's per-pin hold repair gives memory inputs a
  37 ps margin that, with HB4 cells three to four times slower at SS than at
  FF, cost the Gram-Schmidt memory's write data up to 280 ps of setup; the
  ECO stage takes it back (run 32), but the repair itself should size to
  the setup room it measures. Not changed.
- The Gram-Schmidt working memory's clock comes about 30 ps before its
  registers' at SS and 40 to 70 ps after them at FF (run 31); run 36's swap
  delays that branch at every corner. Not changed in the tree.
- Sign-off counts each partition at its own run's power, so the cell-DTX
  record shows the partitions' gating as gated cycles (RTL simulation), not
  as power; a flat power figure of the DTX stretch was not made.
- Two clean builds route the partition differently (above); the cause was
  not found.
- The ECO revision does not sign off on the clean build (run 35): its new
  loads on a base gate cost a clock gate enable 6.2 ps of setup, and a new
  flop's scan enable load takes that net's slew to 335 ps. The ECO layout
  has no timing or slew repair after its route; it needs one (the final
  step's threshold swaps, and a scan enable buffer for new flops).
- Release 1.0 is not declared: `signoff run --release` passes on run
  35's partition and base top (SIGNOFF PASS, 29 and 30 checks), but the ECO
  revision of that build fails sign-off, so its release run was not made.
  On run 36 (run 33's route) `make release` passed all three
  configurations (partition 29, base top 30, ECO top 31 checks); that build
  is not a clean one, so no release is declared on it.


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

A dry run on a clean clone of commit 5667b7a passed all 16 steps in
1,473 s (24.6 minutes) at low priority, beside run 35's ECO sign-off and
four release runs on the same machine; one of 88a0641 passed in 644 s
beside run 35's partition route. A quiet machine has not been measured.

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
