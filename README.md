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

The partition is signed off. Run 13 routed it again with its scan chains
reordered by clock leaf after the tree and its largest scan enable nets
split after global route, and its whole sign-off run ended SIGNOFF PASS
(commit c073e51). Its implementation figures still miss one target of our
own: 55.3% utilization against 53 +- 2.

The top is not signed off, but it now routes clean. Run 14 took it to GDS
with the chains reordered there too (1,757 hold-named buffers against
5,786), a lighter Gram-Schmidt end of the spine and the routed partition
views at every stage. The detailed router ended with no violations after
six passes. Sign-off without its DRC deck, bench, coverage and mutants
leaves setup at -27.4 ps (the Gram-Schmidt MAC), hold at -33.4 ps, slew,
clock slew and port skew misses, and registers whose next states do not
match the RTL. `signoff/pending` lists each with its figure.

The RTL is not frozen. Since run 12 the Gram-Schmidt unit registers its
reset locally (b35a771) and the merge keeps its packet buffers in a packed
array (3b83704).

![routed top level](runs/img/14-top-route.png)

*The routed top (run 14): the four partitions around the spine, the SRS
macros in its south half and the Gram-Schmidt macro in the north.*

Measured figures come from the runs in `runs/` (the run table names the
commit of each) and from the testbench at the commit that last changed this
table. "Not run" means no run has measured it yet.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| `clk` setup at SS, 5% OCV, 30 ps uncertainty, placed | WNS no worse than -45 ps | partition +76.4 ps (run 02); top +22.6 ps, TNS 0 (run 14's placement) | runs 02, 14 |
| `clk` setup at SS, routed | WNS 0 | partition +27.8 ps (sign-off, passed); top -27.4 ps (sign-off), open | runs 13, 14 |
| Hold at FF, routed | 0 | partition +14.9 ps (sign-off, passed); top -30.1 ps (sign-off, -33.4 ps at SS), open | runs 13, 14 |
| Flat timing across the hierarchy | setup and hold met | func SS setup -27.4 ps, func FF hold -30.1 ps, shift FF hold -7.7 ps, open | run 14, flat timing check |
| Port registers from the mean clock arrival (DR-9) | within 45 ps | top 72 ps at SS in sign-off (`stretch_q[3]`), two registers over, open | run 14 sign-off |
| Sustained throughput, `symbol_cycles` | at most 39,245 | 27,648 | testbench `test=workload` |
| Longest `tready` low at line rate, `ready_low_max` | stated, plan 631 | 595 (398 beats of source backlog) | testbench `test=workload` |
| Weight refresh per group, `refresh_cycles` | at most 2,200 | 2,002; set ready 60,336 cycles after its last SRS estimate (limit 78,490) | testbench `test=workload` |
| SLVT share of cells | at most 32% | partition 22.0% routed; top 18.6% placed | runs 13, 14 |
| Partition outline and utilization | 2:1 at 53% | 94.608 x 190.080 um core (2.01), 52.2% placed, 55.3% routed, open | runs 02, 13 |
| Channels between partitions | at most 12 um | 11.9 um | `scripts/check_floorplan.py` on the top floorplan |
| Partition size | about 27,000 cells | 24,983 synthesized, 29,519 routed (with tree and hold buffers) | runs 01, 13 |
| Top size | about 16,000 cells | 40,431 routed without buffers and ties, open | run 14, cell count check |
| Design size | about 124,000 placed cells | 166,700, open | run 14, cell count check |
| Line and branch coverage | 90% | top 99.6% and 98.4%, partition 100% and 99.5% | sign-off coverage check |
| Mutants caught, all / control | 26 of 30, 14 of 20 | top 28, 17; partition 27, 19 | `signoff --only mutants`, `doc/verification.rst` |
| Partition DRC, LVS, IR drop | clean, clean, 1% | 0 violations, clean, 0.22% | run 13 sign-off |
| Partition power at TT | stated | 34.7 mW, 26.1 mW of it in the SRAMs | run 13 sign-off |
| Top DRC, LVS, IR drop, idle power ratio | clean, clean, 2%, 15% | router clean, DRC deck not run; LVS clean; IR drop passes; idle power 8.7% (run 12) | run 14 sign-off, run 12 |
| Power at TT | stated | top 166.6 mW with the four partitions (34.7 mW each) and the SRAMs | run 14 sign-off |

## What is closed and what is open

Closed in this state: the specification and interface documents, the review
table (DR-1 to DR-13), the bit-exact model and its vectors, the full RTL of
both levels, the self-checking testbench (twelve runs pass, mutant and
coverage bars met), the steering restructure check, constraints for `func`
and `shift` at both levels, and the partition from RTL to GDS, signed off
(run 13) with four scan chains of 1,016 to 1,017 flops flushed by the scan
shift simulation. The top routes clean (run 14), and its 21 chains were
flushed on its routed netlist.

Open:

- The partition's utilization is 55.3% routed against our figure of
  53 +- 2, because its hold margin of 20 ps puts a buffer on most scan
  links (3,682 hold buffers).
- The top (run 14) misses setup by 27 ps in the Gram-Schmidt MAC and hold
  by 33 ps inside `srs_store`, which routing took from a 10 ps margin. The
  slew misses are on scan links that the reorder made long and that the
  top's global route does not repair, the clock slew misses on the merge's
  gated trees since their double-spacing rule is cleared, and the port
  skew on the reset stretcher (72 ps). The `rtl` check finds 1,060
  registers whose next states differ, starting with a register in
  `gs_unit` whose bits do not pair up. Its DRC deck and a whole sign-off run
  were not run.
- Global route of the top estimated 51 ps short on a merge clock gate's
  enable, which `m_axis_lyr_tready` reaches without a register, since
  synthesis made the output slice's load select a clock gate. Whether that
  endpoint is among the 104 that miss in the routed top was not looked at.
- The top is 2.5 times its planned cell count without buffers and ties
  (40,431 routed against 16,000), almost all of it in the Gram-Schmidt unit,
  and the whole design has 166,700 cells against about 124,000 (run 14).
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
