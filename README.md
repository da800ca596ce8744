# Tamale-BFC

Tamale-BFC is an uplink beamspace combiner with SRS weight update for one
100 MHz carrier (30 kHz, 273 PRBs) of a split-7.2x fronthaul gateway, in ASAP7
at 1.1 GHz. It takes decompressed IQ of 16 beamspace ports and forms 8 uplink
layers. The top level `bfc_top` steers the antenna stream to four copies of
one hardened partition `bfc_part`, stores the SRS channel estimates, computes
zero-forcing weights with a modified Gram-Schmidt unit and merges the four
layer streams. Each partition buffers its PRBs in two ping-pong SRAM windows
and combines them with its group's weights in four complex MAC lanes.

![placed top level](runs/img/top-small.png)

*Top level after global placement (run 05): the four partitions in R0, MY, MX
and R180 around the spine, SRS macros in the south half of the spine and the
Gram-Schmidt macro in the north.*

## Status

The design is at full size and placed at both levels. It is not signed off:
clock tree, routing, GDS and the whole sign-off run are still to come, and
`signoff/pending` lists what is open.

Measured figures come from the runs in `runs/` at the commit that added
this table, unless a row names another. "Not run" means no run has measured
it yet.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| `clk` setup at SS, 5% OCV, 30 ps uncertainty, placed | WNS no worse than -45 ps | partition +76.4 ps on functional paths (-32.4 ps on the flow-only `scan_en` path); top -77.1 ps, open | runs 02 and 05 |
| Hold at FF | 0 | not run (no clock tree yet) | |
| Sustained throughput, `symbol_cycles` | at most 39,245 | 27,648 | testbench `test=workload` |
| Longest `tready` low at line rate, `ready_low_max` | stated, plan 631 | 595 (398 beats of source backlog) | testbench `test=workload` |
| Weight refresh per group, `refresh_cycles` | at most 2,200 | 2,002; set ready 60,336 cycles after its last SRS estimate (limit 78,490) | testbench `test=workload` |
| SLVT share of cells | at most 32% | partition 25.0%, top 16.7% | runs 02 and 05 |
| Partition outline and utilization | 2:1 at 53% | 94.608 x 190.080 um core (2.01), 52.2% | run 02, `scripts/check_floorplan.py` |
| Channels between partitions | at most 12 um | 11.9 um | `scripts/check_floorplan.py` on the top floorplan |
| Partition size | about 27,000 cells | 24,983 synthesized (23,489 without buffers and ties), `LANES` 4 | run 01 |
| Top size | about 16,000 cells | 43,287 synthesized (39,945 without buffers and ties), open | run 05 synthesis |
| Mutants caught, all / control | 26 of 30, 14 of 20 | top 27, 17; partition 27, 19 | `signoff --only mutants`, `doc/verification.rst` |
| Static IR drop, idle power ratio, DRC, LVS | 3%, 15% | not run | |

## What is closed and what is open

Closed in this state: the specification and interface documents, the review
table, the bit-exact model and its vectors, the full RTL of both levels with
`LANES` 4, the self-checking testbench (nine runs pass, mutant bars met), the
steering restructure check (identical port trace over 166,966 cycles of the
sustained workload, and a delayed-credit reference caught), constraints for
`func` and `shift` at both levels (early sign-off passes at both), and the
flow through global placement at both levels.

Open:

- The top misses the placed setup target by 32 ps, inside the Gram-Schmidt
  MAC's partial products (run 05 says what comes next). Three more failing
  endpoints, at -55 ps, are in `srs_store`, where `srs_valid` reaches
  `srs_ready` through 8 gates with no input register, against the plan's
  rule that every top port is registered.
- The top is 2.7 times its planned cell count, almost all of it in the
  Gram-Schmidt unit (run 01).
- Scan chains are not stitched yet, so `scan_out` carries nothing and the
  top's post-placement report stops on 16 unconstrained `scan_out` ports.
- The Gram-Schmidt macro stands closer than 5 um to one partition's pin edge.
- Clock trees, routing, GDS, the whole sign-off run, coverage, gate-level
  simulation, the four-state reset simulation, flat timing and the power and
  IR figures have not been run.

`signoff/pending` lists the open items of the project's own checks.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): RTL and testbench through `signoff`, mutants, model tests, steering check, the partition through global placement, early sign-off of both levels' constraints, floorplan and scan targets |
| `make part`, `make top` | the flow of one level through placement, with reports; each stage also has its own target (`part-synth`, `part-floorplan`, `part-place`, `part-report`, `part-abstract`, and `top-` alike) |
| `make steer-check` | the restructured steering against the one-cycle reference, cycle for cycle over the sustained workload |
| `make cases`, `make cases-check` | write, or check, the vector files in `tests/cases` from the model |
| `make model-test` | pytest of the model |

The flow needs the machine's OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator 5, Python 3 with numpy and pytest, and the
sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts. Build results go to `build/`, which may be a link to a
cache folder. A stage runs again only when the content of its inputs changes.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the specification (`spec.rst`), the port and register interface (`interface.rst`), the partition and top-unit contracts, the Gram-Schmidt number formats, the review table, verification and integration notes |
| `rtl/` | SystemVerilog: `top/`, `part/`, `common/` (SRAM, clock-gate and synchronizer wrappers) and `models/` (simulation models of the macros and the clock gate) |
| `model/` | the bit-exact Python model and the vector generator |
| `tb/`, `tests/` | the top-level testbench, the model tests, the steering check and the floorplan checker's broken case |
| `flow/` | ORFS settings by level, Tcl hooks, the floorplan generator and the constraints |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | the run table, a record of each deciding run and the layout pictures |
