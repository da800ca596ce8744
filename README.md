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

Both levels now end SIGNOFF PASS: the partition (runs 31 to 33, built from a
clean clone), the top of the current RTL (run 33, setup +8.3 ps at SS,
hold +7.9 ps at FF) and its ECO revision (run 34, with its comparison check
passing), and `make handoff` built the views of all three (run 34). The
design is not signed off in full all the same: the
own floorplan check fails on run 33's top (six inverters in an SRS pin
channel; the floorplan fix of commit ecda2ec passes it at placement but has
not been routed), no single `make signoff` from a clean checkout of one
commit has run end to end (run 33 took run 31's stages to the top's route by
content), and release 1.0 is not declared (`signoff run --release` was not
run).

What the runs of this state show, newest first (each figure names its run;
the run table in `runs/` gives each run's commit):

- **Run 34** (run 33's folder with `eco_layout.tcl` of d6820c2): the ECO
  revision on run 33's base. Layout in 19 minutes: 64 cells added (four
  flops, spliced into scan chains 16 and 17), 16 removed, 153 nets touched.
  **SIGNOFF PASS** (`signoff/bfc_top_eco.toml`, 29 checks, `frozen` among
  them; setup +8.3 ps, hold +7.5 ps), and the comparison check passes (80
  cells changed, 223 nets rerouted, none beyond the window). The DTX record
  and `make handoff` (partition, base and ECO top, 27 files with checksums,
  `runs/34-handoff.sha256`) ran there too.
- **Run 33** (commit a50d381, with `eco_layout.tcl` of 16a6bc9 and
  `dtx_record.py` of a1af9c5 copied in): run 31's stages through the top's
  route, then `make signoff` on from the top's ECO stage with two slew
  repairs added. Top sign-off: **SIGNOFF PASS**, 28 checks passed (setup
  +8.3 ps at SS, hold +7.9 ps at FF, clock slew 49.8 ps, port skew
  41.6 ps, 168.0 mW at TT, IR drop 0.62%, DRC and LVS clean). Flat timing
  passes (`func` SS setup +8.3 ps, FF hold +4.1 ps), and so do idle power,
  cell counts, scan shift, reset X and the RTL freeze; the floorplan check
  fails as in run 32. The ECO revision's layout passed (64 cells added, 16
  removed, four flops spliced into chains 16 and 17); its sign-off, stopped
  after 25 checks, failed only electrical: a new isolation buffer (`BUFx2`)
  drove 146 um to four ECO gates, 360 ps of slew against 320 (fixed in
  d6820c2, rebuilt in run 34).
- **Run 32** (commit ed5809b, run 31's stages through the route, taken by
  content): the top's ECO stage with the new hold cell trim. Top sign-off:
  setup +9.5 ps at SS, hold +8.4 ps at FF, SIGNOFF FAIL on slew only (one
  scan enable net at 347.5 ps against 320, and one port register's clock
  pin at 78.2 ps at TT against 60). Flat timing passes (`func` SS setup
  +9.5 ps, FF hold +4.7 ps; `shift` FF hold +13.1 ps), as do idle power
  (8.8% of load), cell counts (top 31,677 logic cells against the plan's
  31,677) and the other own checks but one: the floorplan check's
  `macro_pins` fails on six glue inverters that placement left in the pin
  channel between facing SRS memories. The ECO revision's layout stopped on
  DRT-1231 at an untouched pin, since its retry read the pin from the wrong
  text (fixed in 16a6bc9).
- **Run 31** (commit df0e505, `make signoff` from a clean clone, from
  21:00 UTC): the partition signs off (SIGNOFF PASS, setup +33.2 ps at SS,
  hold +12.3 ps at FF, 54.7% routed, 3,875 hold cells at global route,
  29,722 cells); the top routed clean, but read -141.1 ps of setup before
  its ECO stage, the Gram-Schmidt memory's write data behind two HB4 hold
  cells in series (280 ps at SS). The run was stopped after the route
  (2 h 13 min from its start), and the ECO stage was changed to take delay
  back from such cells (run 32).

Not yet measured: a top built with the floorplan fix of commit ecda2ec (a
placement blockage over the SRS memories' shared pin channel, which makes
the placed top pass `macro_pins`), and so `make signoff` from a clean
checkout of the current commit end to end. Its wall time is estimated from
runs 31 and 32 at about 4 h (2 h 13 min to the top's route, then 34 minutes
of ECO and about an hour of sign-off, checks and the ECO revision); the top's
global route stage took 49 minutes of it, against 11 in run 30, in its
per-pin hold repair.

The RTL is frozen at commit 401d3bb. Against the previous freeze (c2a705f,
the RTL of the last two SIGNOFF PASS runs, partition run 13 and top run 19)
it changes the top only: the Gram-Schmidt unit's clock gate takes its enable
from a flop decided a cycle early, with the register interface's early START
and REFRESH_MAX sources (DR-18), the weight pack's shift stage has a gate of
its own and a register stage ahead of the shifter, the MAC has three real
products, the reciprocal square root is sequential, and the unit keeps one Y
operand row and packs one word a cycle. The top synthesizes to 31,677
cells without buffers and ties (39,961 before), and `refresh_cycles` is
2,065 (limit 2,200). `signoff/rtl_freeze.sha256` holds the checksums, and CI
fails on any change under `rtl/`. Later changes go into `eco/` as patches.

The flow changed as well:

- A clean rebuild differed from the signed-off build only because the tap
  step created its endcaps in another order (run 22); routed twice from one
  database, the router wrote byte-identical results (run 24), and taps and
  endcaps are now created in name order. Runs 30 and 31, two clean builds of
  the same flow inputs, gave the same partition cell count (29,722) and hold
  cells (3,875) but routed timing 0.1 to 0.9 ps apart, so their routes are
  not byte-identical; why was not examined.
- The partition repairs hold at global route with the smallest delay cell
  that covers each shortfall (run 25) and sits at 54.7% routed utilization,
  inside its target of 53 +- 2 (runs 30, 31).
- The top's post-route ECO stage finds every edit by timing, slew and
  location in the database at hand, routes only the nets it touched and
  keeps every other wire (runs 29 to 33). It now takes delay back from hold
  cells on failing setup paths (a size down at a time, an HB1 to a BUFx2, or
  out, while every load keeps 8 ps of hold), which took run 31's routed top
  from -141.1 ps to +9.5 ps in sign-off (run 32), and it repairs slew where
  sizing cannot: a copy of a port register's clock buffer beside the
  register, and a split of a net whose driver has no larger size (run 33).

The ECO revision (early gate close for cell DTX) has its RTL patch
(`eco/rtl.patch`) and bench runs (`eco/tb.patch`, all 14 runs pass on the
patched copy and the two ECO runs fail on the base); its layout step,
comparison check, sign-off configuration and hand-off views are written and
run by `make signoff`. The cell-DTX record (`make dtx-power`) runs the
workload with `+dtx`, which ends on a stretch of every other symbol muted at
line rate with an SRS set going on. In RTL simulation the ECO revision gates
partition 2 for 162 more cycles of that stretch's 157,118 (95,394 against
95,232; the others unchanged): 31 cycles at each of its two muted symbols
and 25 at the end of each of four weight-row bursts sent to partition 2
during the first, by a probe of its gate. Sign-off's power check over the stretch read
170.462 mW for the base top and 170.483 mW for the ECO revision (run 34):
the top's own standard cells draw 0.021 mW more with the ECO's 64 cells,
and the partition's saving is not in that figure, since sign-off counts a
partition at its own run's power.

![routed top level](runs/img/33-top-final.png)

*The routed top of run 33 (SIGNOFF PASS): the four partitions around the
spine, the SRS memories in its south half and the Gram-Schmidt memory in
the north.*

Measured figures come from the runs in `runs/` (the run table names the
commit of each) and from the testbench at the commit that last changed this
table. The partition of runs 31 to 33 is one build (run 31, clean clone of
df0e505); the top of runs 32 and 33 is run 31's route with each run's ECO
stage. `runs/signoff.csv` holds run 33's sign-off figures of both levels.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| `clk` setup at SS, 5% OCV, 30 ps uncertainty, placed | WNS no worse than -45 ps | partition +76.4 ps (run 02); top +70.3 ps (run 26, ideal clocks) | runs 02, 26 |
| `clk` setup at SS, routed | WNS 0 | partition +33.2 ps, top +8.3 ps (sign-off) | runs 31, 33 |
| Hold at FF, routed | 0 | partition +12.3 ps, top +7.9 ps (sign-off) | runs 31, 33 |
| Flat timing across the hierarchy | setup and hold met | `func` SS setup +8.3 ps, FF hold +4.1 ps; `shift` SS setup +209.2 ps, FF hold +12.8 ps | run 33, flat timing check |
| Port registers from the mean clock arrival (DR-9) | within 45 ps | port skew 41.6 ps (sign-off passes) | run 33 |
| Clock and data slew | 60 ps clock, 320 ps data | clock 49.8 ps worst; data within limit (sign-off's electrical check passes) | run 33 (run 32 failed both) |
| Sustained throughput, `symbol_cycles` | at most 39,245 | 27,648 | testbench `test=workload` |
| Longest `tready` low at line rate, `ready_low_max` | stated, plan 631 | 595 (398 beats of source backlog) | testbench `test=workload` |
| Weight refresh per group, `refresh_cycles` | at most 2,200 | 2,065 | testbench `test=workload` (run 33's sign-off figures) |
| SLVT share of cells | at most 32% | partition 21.8%, top 14.4%, design 19.7% | run 33, floorplan figures |
| Partition outline and utilization | 2:1 at 53 +- 2% | 94.608 x 190.080 um core (2.01); 54.7% routed | run 31, floorplan check |
| Die area (locked goal) | partition at most 18,700 um2, top at most 106,000 um2 | partition 18,603 um2; top 102,763 um2 (257.688 x 398.790 um) | runs 31, 33 sign-off |
| Channels between partitions | at most 12 um | 11.88 um | floorplan check |
| Macro pin channels (floorplan check) | clear of cells | **fails** on run 33's top (six inverters between facing SRS memories); passes on the top placed at ecda2ec, not routed | runs 32, 33; placement at ecda2ec |
| Partition size | about 27,000 cells | 24,983 synthesized, 29,722 placed with tree and hold cells | run 31, cell count check |
| Top size | 31,677 cells (the plan, corrected from 16,000) | 31,677 synthesized without buffers and ties, 46,490 placed | run 33, cell count check |
| Design size | 139,677 cells (4 x 27,000 + 31,677) | 165,378 placed (+18.4%, tree, hold and repair cells); the check passes | run 33, cell count check |
| Line and branch coverage | 90% | partition 100% and 99.5%; top 99.7% and 98.5% | runs 31, 33 sign-off |
| Mutants caught, all / control | 26 of 30, 14 of 20 | partition 93.3%, 95.0%; top 96.7%, 85.0% | runs 31, 33 sign-off |
| Partition DRC, LVS, IR drop | clean, clean, 1% | DRC sample and LVS pass, IR drop 0.23% | run 31 sign-off |
| Partition power at TT | stated | 35.2 mW | run 31 sign-off |
| Top DRC, LVS, IR drop, idle power ratio | clean, clean, 2%, 15% | DRC sample and LVS pass, IR drop 0.62%, idle power 8.8% of load | run 33 |
| Power at TT | stated | 168.0 mW (161.0 mW of it macros: the four partitions at their own run's power and the SRAMs) | run 33 sign-off |
| ECO revision sign-off and comparison | SIGNOFF PASS, at most 300 cells changed | SIGNOFF PASS (setup +8.3 ps, hold +7.5 ps); 80 cells changed, 223 nets rerouted, all within the window | run 34 |
| Cell-DTX record (ECO revision against base) | a record | RTL: partition 2 gated 162 more cycles of 157,118; sign-off power over the DTX stretch 170.462 mW base, 170.483 mW ECO (partitions at their own run's power) | `make dtx-power`, run 34 |
| Hand-off views of both revisions | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of both modes | built for partition, base and ECO top, 27 files, `runs/34-handoff.sha256` | run 34 |
| `make signoff` wall time | under 5 h (aim) | not measured in one piece; run 31 took 2 h 13 min to the top's route, run 33 67 minutes of ECO and 32 minutes of the top's sign-off on a shared machine | runs 31, 33 |

## What is closed and what is open

Closed in this state: the specification and interface documents, the review
table (DR-1 to DR-18), the bit-exact model and its vectors, the RTL of both
levels, frozen at 401d3bb, the self-checking testbench (twelve runs pass,
mutant and coverage bars met, and each remaining survivor explained in
`doc/verification.rst`, two of them by argument and simulation rather than
proof), the steering restructure check, constraints for `func` and `shift`
at both levels, the partition (SIGNOFF PASS from a clean clone, runs 31 to
33, inside its utilization target), the top's plan corrected to its
synthesis and met (cell count check, run 32), the top's setup and hold in
sign-off and in flat timing (runs 32 and 33), idle power, the ECO revision (RTL patch, bench runs, layout, SIGNOFF PASS
and comparison check, run 34), the hand-off views of both revisions (run
34), the cell-DTX bench stretch with its RTL gated-cycle
counts, and CI in four lanes.

Open:

- Both revisions signed off and were handed over from runs 33 and 34, but
  those runs were not one `make signoff` of one commit: they took run 31's
  stages by content and had later files copied in (their records say which).
  The hand-off therefore does not yet stand as a release.
- The floorplan fix of ecda2ec (a placement blockage over each SRS pair's
  shared pin channel) has been placed but not routed: no top of the current
  commit has been built end to end, so `make signoff` from a clean checkout
  of it has not been run, and release 1.0 is not declared.
- The top's global route stage spends most of its 49 minutes in the per-pin
  hold repair (1,227 pins in its first pass, run 31), and the repair gives
  memory inputs a 37 ps margin that, with HB4 cells three to four times
  slower at SS than at FF, cost the Gram-Schmidt memory's write data up to
  280 ps of setup; the ECO stage takes it back (run 32), but the repair
  itself should size to the setup room it measures. Not changed yet.
- The Gram-Schmidt working memory's clock comes about 30 ps before its
  registers' at SS and 40 to 70 ps after them at FF (run 31), which narrows
  its data window at both corners; the clock branch to the macro was not
  changed.
- Sign-off counts each partition at its own run's power, so the cell-DTX
  record shows the partitions' gating as gated cycles (RTL simulation), not
  as power; a flat power figure of the DTX stretch was not made.
- Runs 30 and 31 built the partition from the same inputs to the same cell
  count, but their routed timing differs by up to 0.9 ps; the cause was not
  examined.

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

A dry run on a clean clone of commit a1af9c5 passed all 16 steps in
1,056 s (17.6 minutes), and one of 9ea0d41 in 1,156 s, each at low priority
beside two of the top's ECO and sign-off runs on the same machine; a quiet
machine has not been measured.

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
