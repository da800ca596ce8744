# Tamale-BFC

Tamale-BFC is an uplink beamspace combiner with SRS weight update for one
100 MHz carrier (30 kHz, 273 PRBs) of a split-7.2x fronthaul gateway, in ASAP7
at 1.1 GHz. It takes decompressed IQ of 16 beamspace ports and forms 8 uplink
layers. The top level `bfc_top` steers the antenna stream to four copies of
one hardened partition `bfc_part`, stores the SRS channel estimates, computes
zero-forcing weights with a modified Gram-Schmidt unit and merges the four
layer streams. Each partition buffers its PRBs in two ping-pong SRAM windows
and combines them with its group's weights in four complex MAC lanes.

![placed top level](runs/img/06-top-place.png)

*Top level after global placement (run 06): the four partitions in R0, MY, MX
and R180 around the spine, SRS macros in the south half of the spine and the
Gram-Schmidt macro in the north, 5 um clear of the NE partition's pins.*

## Status

The partition is routed, with a GDS, per-corner views and a whole sign-off
run that ends SIGNOFF OPEN (25 checks pass, hold and slew open). The top is
placed with setup met and has its clock tree and global route (run 08), with
setup and hold still failing there; its detailed route, GDS and sign-off run
are not recorded yet. Nothing is signed off: `signoff/pending` lists the open
items of the partition's sign-off run and of the project's own checks, each
with its figure.

The RTL is not frozen yet. Run 08 calls for two more top changes, in
`clk_ctrl` and in the Gram-Schmidt unit's clock gate enable (see below).

Measured figures come from the runs in `runs/` (the run table names the
commit of each) and from the testbench at the commit that last changed this
table. "Not run" means no run has measured it yet.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| `clk` setup at SS, 5% OCV, 30 ps uncertainty, placed | WNS no worse than -45 ps | partition +76.4 ps (run 02); top +40.5 ps, TNS 0 (run 06) | runs 02, 06 |
| `clk` setup at SS, routed | WNS 0 | partition +28.1 ps on functional paths; top -247 ps at global route, open | runs 07, 08 |
| Hold at FF, routed | 0 | partition -0.96 ps at one SRAM input; top -145 ps at global route, open | run 07 sign-off, run 08 |
| Port registers from the mean clock arrival (DR-9) | within 45 ps | top -429 to +148 ps after the tree, open | run 08 |
| Sustained throughput, `symbol_cycles` | at most 39,245 | 27,648 | testbench `test=workload` |
| Longest `tready` low at line rate, `ready_low_max` | stated, plan 631 | 595 (398 beats of source backlog) | testbench `test=workload` |
| Weight refresh per group, `refresh_cycles` | at most 2,200 | 2,002; set ready 60,336 cycles after its last SRS estimate (limit 78,490) | testbench `test=workload` |
| SLVT share of cells | at most 32% | partition 21.9% routed; top 19.3% placed | runs 07, 06 |
| Partition outline and utilization | 2:1 at 53% | 94.608 x 190.080 um core (2.01), 52.2% placed, 55.4% routed | runs 02, 07 |
| Channels between partitions | at most 12 um | 11.9 um | `scripts/check_floorplan.py` on the top floorplan |
| Partition size | about 27,000 cells | 24,983 synthesized, 29,703 routed (with tree and hold buffers) | runs 01, 07 |
| Top size | about 16,000 cells | 42,502 placed (39,882 without buffers and ties), open | run 06 |
| Line and branch coverage | 90% | top 99.6% and 98.4%, partition 100% and 99.5% | sign-off coverage check |
| Mutants caught, all / control | 26 of 30, 14 of 20 | top 26, 17; partition 27, 19 | `signoff --only mutants`, `doc/verification.rst` |
| Partition DRC, LVS, IR drop | clean, clean, 1% | 0 violations, clean, passed | run 07, sign-off |
| Top DRC, LVS, IR drop, idle power ratio | clean, clean, 2%, 15% | not run | |

## What is closed and what is open

Closed in this state: the specification and interface documents, the review
table (DR-1 to DR-13), the bit-exact model and its vectors, the full RTL of
both levels, the self-checking testbench (twelve runs pass, mutant and
coverage bars met), the steering restructure check, constraints for `func`
and `shift` at both levels, the partition from RTL to GDS with four
stitched scan chains (1,016 to 1,017 flops each, flushed by the scan shift
simulation), the top through placement with setup met, and the top's clock tree and
global route with no overflow.

Open:

- The partition misses hold at the fast corner by 0.96 ps at one SRAM
  write-data input, and 14 scan-enable pins reach 325 ps of slew against
  320 ps. Both need an ECO on the routed database (run 07).
- The top misses setup by 247 ps and hold by 145 ps at global route (run
  08). Synthesis merges the root gate enable flops `root_enable_q` with
  `open_q`, which has the same next state, so an early root-branch flop also
  drives leaf logic and ends scan chain 19; the two must stay apart. The
  Gram-Schmidt unit's clock gate is clocked about 630 ps ahead of the leaves
  that launch its enable, which needs the root gates' treatment (decision a
  cycle ahead, enable flop beside the gate). The port registers spread from
  -429 to +148 ps around the mean arrival, against 45 ps.
- The top's detailed route, GDS and whole sign-off run are not recorded, so
  flat timing across the hierarchy, the top's scan shift simulation, its
  power and IR figures and the idle-power ratio have no figure from a routed
  top. RTL freeze waits for the two RTL changes above.
- The top is 2.7 times its planned cell count, almost all of it in the
  Gram-Schmidt unit (runs 01 and 06).
- The ECO revision (early gate close for cell DTX) is specified but not
  built. Its sent-recently count is already in the base, and the bench checks
  its rule in every run.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): RTL and testbench through `signoff` with mutants and coverage, the gate-closing check, model tests, steering check, the partition through global placement and the top through floorplan, early sign-off of both levels, floorplan and scan targets, and each own check rejecting its bad input |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, then the own checks (`make checks`); it takes hours |
| `make part`, `make top` | the flow of one level; each stage has its own target (`part-synth` to `part-final-report`, `part-abstract`, and `top-` alike) |
| `make bench` | the testbench with the gate-closing check bound in |
| `make checks`, `make checks-selftest` | the own checks on the final databases, and each one on its bad input |
| `make steer-check` | the restructured steering against the one-cycle reference, cycle for cycle over the sustained workload |
| `make cases`, `make cases-check` | write, or check, the vector files in `tests/cases` from the model |
| `make model-test` | pytest of the model |

The flow needs the machine's OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3
with numpy and pytest, and the sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts. Build results go to
`build/`, which may be a link to a cache folder. A stage runs again only when
the content of its inputs changes.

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
