# Tamale-BFC

Tamale-BFC is an uplink beamspace combiner with SRS weight update for one
100 MHz carrier (30 kHz, 273 PRBs) of a split-7.2x fronthaul gateway, in ASAP7
at 1.1 GHz. It takes decompressed IQ of 16 beamspace ports and forms 8 uplink
layers. The top level `bfc_top` steers the antenna stream to four copies of
one hardened partition `bfc_part`, stores the SRS channel estimates, computes
zero-forcing weights with a modified Gram-Schmidt unit and merges the four
layer streams. Each partition buffers its PRBs in two ping-pong SRAM windows
and combines them with its group's weights in four complex MAC lanes.

![routed partition](runs/img/09-part-route.png)

*The routed partition (run 09): the two window SRAMs (top) and the two weight
banks (bottom) on the west edge, and the logic towards the pins on the east
edge, which faces the spine.*

## Status

The partition was routed again from an empty build folder (run 09), with
repair margins for the two misses of run 07. Hold now passes at every corner
(+14.4 ps worst, at FF) and its sign-off run ends SIGNOFF FAIL with 25 checks
passing and one miss: 14 to 21 scan-enable pins on one net reach 324 ps (SS)
and 330 ps (FF) of slew against 320 ps. The top has its clock tree and
global route again (run 10), with setup at -97 ps and hold at -5.6 ps there,
against -247 ps and -145 ps in run 08. Its detailed route does not converge,
so it was taken through a single routing pass to GDS and sign-off (run 12),
which gives the first complete list of the top's misses. Nothing is signed
off: `signoff/pending` lists every open item with its figure.

The RTL is not frozen. The root gates' enable flops now sit in a module of
their own beside each gate (commit 27a9f5b), and run 10 points at one more
top change, a local reset register in the Gram-Schmidt unit (see below).

![routed top level](runs/img/12-top-route.png)

*The top after one routing pass (run 12): the four partitions around the
spine, the SRS macros in its south half and the Gram-Schmidt macro in the
north. The route is not finished.*

Measured figures come from the runs in `runs/` (the run table names the
commit of each) and from the testbench at the commit that last changed this
table. "Not run" means no run has measured it yet.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| `clk` setup at SS, 5% OCV, 30 ps uncertainty, placed | WNS no worse than -45 ps | partition +76.4 ps (run 02); top +17.5 ps, TNS 0 (run 10's placement) | runs 02, 10 |
| `clk` setup at SS, routed | WNS 0 | partition +30.0 ps (sign-off); top -97 ps at global route, -271 ps in sign-off after one routing pass, open | runs 09, 10, 12 |
| Hold at FF, routed | 0 | partition +14.4 ps (sign-off); top -5.6 ps at global route, -33 ps in sign-off after one routing pass, open | runs 09, 10, 12 |
| Flat timing across the hierarchy | setup and hold met | func SS setup -271.4 ps, func FF hold -25.5 ps, after one routing pass, open | run 12, `make checks` |
| Port registers from the mean clock arrival (DR-9) | within 45 ps | top -430 ps (the root gate enable flops at the end of chain 19) to +94 ps, five registers over, open | run 12 |
| Sustained throughput, `symbol_cycles` | at most 39,245 | 27,648 | testbench `test=workload` |
| Longest `tready` low at line rate, `ready_low_max` | stated, plan 631 | 595 (398 beats of source backlog) | testbench `test=workload` |
| Weight refresh per group, `refresh_cycles` | at most 2,200 | 2,002; set ready 60,336 cycles after its last SRS estimate (limit 78,490) | testbench `test=workload` |
| SLVT share of cells | at most 32% | partition 21.7% routed; top 19.5% placed | runs 09, 10 |
| Partition outline and utilization | 2:1 at 53% | 94.608 x 190.080 um core (2.01), 52.2% placed, 55.4% routed | runs 02, 09 |
| Channels between partitions | at most 12 um | 11.9 um | `scripts/check_floorplan.py` on the top floorplan |
| Partition size | about 27,000 cells | 24,983 synthesized, 29,841 routed (with tree and hold buffers) | runs 01, 09 |
| Top size | about 16,000 cells | 40,601 routed without buffers and ties, open | run 12, `make checks` |
| Design size | about 124,000 placed cells | 171,158, open | run 12, `make checks` |
| Line and branch coverage | 90% | top 99.6% and 98.4%, partition 100% and 99.5% | sign-off coverage check |
| Mutants caught, all / control | 26 of 30, 14 of 20 | top 28, 17; partition 27, 19 | `signoff --only mutants`, `doc/verification.rst` |
| Partition DRC, LVS, IR drop | clean, clean, 1% | 0 violations, clean, 0.23% | run 09 sign-off |
| Partition power at TT | stated | 34.7 mW, 26.1 mW of it in the SRAMs | run 09 sign-off |
| Top DRC, LVS, IR drop, idle power ratio | clean, clean, 2%, 15% | 12 DRC rules broken and 990 LVS shorts after one routing pass; IR drop 0.73%; idle power 8.7% | run 12 sign-off, `make checks` |
| Power at TT | stated | top 166.6 mW with the four partitions (34.7 mW each) and the SRAMs | run 12 sign-off |

## What is closed and what is open

Closed in this state: the specification and interface documents, the review
table (DR-1 to DR-13), the bit-exact model and its vectors, the full RTL of
both levels, the self-checking testbench (twelve runs pass, mutant and
coverage bars met), the steering restructure check, constraints for `func`
and `shift` at both levels, the partition from RTL to GDS with hold met and
four stitched scan chains (1,016 to 1,017 flops each, flushed by the scan
shift simulation on the run 09 netlist), the top through global route
with no overflow, and its 21 scan chains flushed on the run 12 netlist.

Open:

- The partition's one sign-off miss is the slew on one `scan_en` net in
  `u_mac_sum` (a `BUFx10` with 88 loads), 4 ps over at SS and 10 ps over at
  FF. It needs an ECO on the routed database.
- The top misses setup by 97 ps at global route (run 10), on the enables
  of the Gram-Schmidt unit's clock gate clones. The path runs from the reset
  synchronizer at the south edge, whose leaf is 159 ps slow, to the unit's
  clear near the north end. A local reset register in `gs_unit` would take
  the wire out of the path. The port registers reach +83 ps from the mean,
  and the root gate enable flops, which drive `scan_out[19]`, -446 ps.
- The top does not route clean yet. Its detailed router leaves 20,196
  violations after the first pass, 85% of them on M2 and M3, and its second
  pass did not get past 10% in five to seven minutes (run 10). The spine
  needs less crowding. Run 12 took the top through that single pass to GDS
  and a whole sign-off run, which lists its misses: setup -271 ps on a
  shift-only path that `func` also times, hold -36 ps at an ingress port,
  slew, port skew at the root gate enable flops, the placed partition LEF
  that differs from the routed one, unlisted lock-up latch and constant
  outputs, registers whose next states differ from the RTL in `egr_merge`
  (not analysed yet), and the shorts of the unfinished route. The scan
  shift simulation passes through all 21 chains of the routed top.
- The top is 2.5 times its planned cell count without buffers and ties,
  almost all of it in the Gram-Schmidt unit, and the whole design has
  171,158 cells against about 124,000 (runs 01, 06 and 12).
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
