# Tamale-BFC

Tamale-BFC is an uplink beamspace combiner with SRS weight update for one
100 MHz carrier (30 kHz, 273 PRBs) of a split-7.2x fronthaul gateway, in ASAP7
at 1.1 GHz. It takes decompressed IQ of 16 beamspace ports and forms 8 uplink
layers. The top level `bfc_top` steers the antenna stream to four copies of
one hardened partition `bfc_part`, stores the SRS channel estimates, computes
zero-forcing weights with a modified Gram-Schmidt unit and merges the four
layer streams. Each partition buffers its PRBs in two ping-pong SRAM windows
and combines them with its group's weights in four complex MAC lanes.

![routed partition](runs/img/13-part-route.png)

*The routed partition (run 13): the two window SRAMs (top) and the two weight
banks (bottom) on the west edge, and the logic towards the pins on the east
edge, which faces the spine.*

## Status

Both levels end SIGNOFF PASS, each in a whole `signoff run --record`: the
partition in run 13 (commit c073e51, and again on the same layout at
e7a88d4) and the top in run 19 (commit d849180). The design is not signed
off in full, because two targets of our own still miss and stand in
`signoff/pending`: the partition's utilization is 55.3% against 53 +- 2,
and the top has 2.5 times its planned cells. The databases were also built
stage by stage over runs 09 to 19, and `make signoff` has not yet been run
from a clean checkout end to end (a clean rebuild repeats them up to global
route, run 22).

The RTL is frozen at commit c2a705f, which is the RTL that both sign-off
runs read (`rtl/part` and `rtl/common` have not changed since c073e51).
`signoff/rtl_freeze.sha256` holds its checksums, and CI fails on any change
under `rtl/`. A later change goes into `eco/` as a patch on a copy.

The top closed in three post-route steps. Run 18 put run 15's routed top
through the ECO stage (`top-eco`) in two rounds: hold delay cells on the
short paths, larger drivers for the long weight nets, the late port
registers' clock buffers moved to the middle of their wires, one reset
register moved to an earlier clock leaf, and setup repaired by sizing, with
the whole top routed again after each round. Hold then passed at every
corner, but the second route left setup at -8.3 ps on three Gram-Schmidt
gate enables, and port register `port_valid` 0.3 ps past the port skew
limit. Run 19 adds a final step that swaps ten cells' threshold flavor
without touching the routing (`flow/scripts/final_top.tcl`): setup is
+3.7 ps at SS and hold +7.1 ps at FF in sign-off, and flat timing across
the hierarchy passes. Sign-off ran DRC on the deck's sample of 216 of 1,080
windows.

`make handoff` collects the hand-off views of these databases in
`build/handoff`: the GDS, the LEF, Liberty at SS, TT and FF, the netlists
and parasitics of both levels, and the constraints of `func` and `shift`
(`doc/integration.rst`).

![routed top level](runs/img/19-top-final.png)

*The routed top (run 19): the four partitions around the spine, the SRS
macros in its south half and the Gram-Schmidt macro in the north.*

Measured figures come from the runs in `runs/` (the run table names the
commit of each) and from the testbench at the commit that last changed this
table. "Not run" means no run has measured it yet.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| `clk` setup at SS, 5% OCV, 30 ps uncertainty, placed | WNS no worse than -45 ps | partition +76.4 ps (run 02); top +22.6 ps, TNS 0 (run 14's placement) | runs 02, 14 |
| `clk` setup at SS, routed | WNS 0 | partition +27.8 ps (sign-off, passed); top +3.7 ps (sign-off, passed) | runs 13, 19 |
| Hold at FF, routed | 0 | partition +14.9 ps (sign-off, passed); top +7.1 ps (sign-off, passed; SS +17.6, TT +14.0) | runs 13, 19 |
| Flat timing across the hierarchy | setup and hold met | func SS setup +3.7 ps, func FF hold +7.1 ps, shift FF hold +13.1 ps, passed | run 19, flat timing check |
| Port registers from the mean clock arrival (DR-9) | within 45 ps | top -12.1 to +39.8 ps at SS (flow's final report); sign-off passes | run 19 |
| Sustained throughput, `symbol_cycles` | at most 39,245 | 27,648 | testbench `test=workload` |
| Longest `tready` low at line rate, `ready_low_max` | stated, plan 631 | 595 (398 beats of source backlog) | testbench `test=workload` |
| Weight refresh per group, `refresh_cycles` | at most 2,200 | 2,002; set ready 60,336 cycles after its last SRS estimate (limit 78,490) | testbench `test=workload` |
| SLVT share of cells | at most 32% | partition 22.0% routed; top 14.4% routed | runs 13, 19 |
| Partition outline and utilization | 2:1 at 53% | 94.608 x 190.080 um core (2.01), 52.2% placed, 55.3% routed, open; about 54.6% with 2,651 hold cells a size smaller (estimate, not applied) | runs 02, 13, 21 |
| Channels between partitions | at most 12 um | 11.9 um | `scripts/check_floorplan.py` on the top floorplan |
| Partition size | about 27,000 cells | 24,983 synthesized, 29,519 routed (with tree and hold buffers) | runs 01, 13 |
| Top size | about 16,000 cells | 40,656 routed without buffers and ties, open; 33,456 synthesized at best in run 20's attempts, not on main | runs 19, 20, cell count check |
| Design size | about 124,000 placed cells | 173,297, open | run 19, cell count check |
| Line and branch coverage | 90% | top 99.6% and 98.4% (run 19 sign-off), partition 100% and 99.5% | sign-off coverage check |
| Mutants caught, all / control | 26 of 30, 14 of 20 | top 28, 17 (run 19 sign-off); partition 27, 19 | sign-off mutants check, `doc/verification.rst` |
| Partition DRC, LVS, IR drop | clean, clean, 1% | 0 violations, clean, 0.22% | run 13 sign-off |
| Partition power at TT | stated | 34.7 mW, 26.1 mW of it in the SRAMs | run 13 sign-off |
| Top DRC, LVS, IR drop, idle power ratio | clean, clean, 2%, 15% | DRC passes on the deck's sample (216 of 1,080 windows; sign-off does not judge 85,043 markers in 16 rules that stock blocks break too), LVS passes (metal and vias traced to the cells' pins; the kit has no device extraction), IR drop 0.71% VDD and 0.73% VSS; idle power 8.9% of load (standard cells) | run 19 sign-off, idle power check |
| Power at TT | stated | top 166.8 mW with the four partitions (34.7 mW each) and the SRAMs | run 19 sign-off |

## What is closed and what is open

Closed in this state: the specification and interface documents, the review
table (DR-1 to DR-13), the bit-exact model and its vectors, the full RTL of
both levels, frozen at c2a705f, the self-checking testbench (twelve runs
pass, mutant and coverage bars met), the steering restructure check,
constraints for `func` and `shift` at both levels, the partition from RTL to
GDS with SIGNOFF PASS (run 13) and four scan chains of 1,016 to 1,017 flops
flushed by the scan shift simulation, the top from RTL to GDS with SIGNOFF
PASS (run 19), its 21 chains flushed on its routed netlist and flat timing
across the hierarchy met in both modes at SS and FF, and the hand-off views
of both (`make handoff`).

Open:

- `make signoff` has not been run from a clean checkout end to end. The
  signed-off databases were built stage by stage, each stage skipped when
  the content of its inputs was unchanged. A clean rebuild (run 22) gave
  the same databases up to global route at both levels, at the pinned
  thread counts, but detailed routing came out different, so a rebuilt
  layout is not the signed-off one and has to be signed off again. The
  rebuilt top, through its ECO and final step, read -4.8 ps of setup in the
  flow's final report on another path (in the weight pack), where the
  signed-off one reads +3.7 ps. The hand-off is taken from the signed-off
  databases.
- The partition's utilization is 55.3% routed against our figure of
  53 +- 2, because the tree stage's hold repair (20 ps on placement
  parasitics) put a buffer on most scan links (3,682 hold buffers). Routed,
  the median buffer has 59 ps of hold slack at FF, and swapping 2,651
  HB4xp67 cells to HB1xp67 would leave each at least 20 ps and bring the
  utilization near 54.6% (run 21, an estimate). That ECO changes the
  partition's views, so the top would be built again from its tree.
- Each ECO round routes the whole top again (about an hour at 12
  threads), and that moves each path by several ps: run 18's second round
  estimated +3.3 ps of setup before its route and read -8.3 ps after it.
  A trial without extraction in the editing session (run 23) kept the
  other wires and met 165 violations after the first pass around 40 new
  cells, where run 16's try with extraction had 720,151; it was stopped
  before the count reached zero. The final threshold swaps
  (`flow/scripts/final_top.tcl`) and the moved clock pin in the ECO stage
  name cells and nets of the clock tree, which a rebuild repeats (run 22),
  but they were chosen on run 18's route and may not suit another one; a
  missing name stops the step.
- The top's worst setup path (+3.7 ps at SS) runs from a register behind
  the Gram-Schmidt unit's own clock gate through eleven levels of gates to
  the enables of that gate's clones at the clock root, which see the clock
  360 to 400 ps before that register does at SS. A route that moves it by more
  than its margin misses again.
- Global route of the top still estimates the merge clock gate's enable
  from `m_axis_lyr_tready` 31 ps short (run 15), since synthesis made the
  output slice's load select a clock gate; the routed top meets it.
- The top is 2.5 times its planned cell count without buffers and ties
  (40,656 routed against 16,000), almost all of it in the Gram-Schmidt unit,
  and the whole design has 173,297 cells against about 124,000 (run 19).
  Three attempts at synthesis (run 20) missed the plan and the 32,000
  ceiling: a MAC with three real products and a sequential reciprocal
  square root, both bit-exact and kept as patches with the record, bring it to
  33,456 together, and ABC's area script raises it. The RTL stays frozen,
  and the two changes wait for the next rebuild of the top.
- The ECO revision (early gate close for cell DTX) is specified but not
  built. Its sent-recently count is already in the base, and the bench checks
  its rule in every run.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): RTL and testbench through `signoff` with mutants and coverage, the gate-closing check, the RTL freeze check, model tests, steering check, the partition through placement and the top through floorplan, early sign-off of both levels, floorplan and scan targets, and each own check rejecting its bad input |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, then the own checks (`make checks`); it takes hours |
| `make part`, `make top` | the flow of one level; each stage has its own target (`part-synth` to `part-final-report`, `part-abstract`, and `top-` alike) |
| `make bench` | the testbench with the gate-closing check bound in |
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

A dry run at commit f2573f4 passed all 16 steps in 1,363 s, beside other
layout runs that kept the machine's one-minute load average, this run
included, between 19 and 32 on its 15 cores. The flow lane took
1,356 s of it, with 871 s for the partition, 372 s for its views and the top
and 113 s for the top's early sign-off. Synthesis and floorplan of the
partition got only 68 to 80% of a core in that run.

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
