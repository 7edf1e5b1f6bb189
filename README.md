# Oughterard-REN rename unit

`rename_unit` is the integer rename and late-allocation unit of one core of an
application processor. Each cycle it renames four micro-ops onto virtual tags,
gives four results a physical register only when they are written back,
turns eight source tags into 64-bit operands and releases the tags and
registers of four retiring micro-ops. It is built on ASAP7 at 800 MHz as a 4:1
strip with eight fakeregfile_64x64 macros, two for each of the four register
banks, and the map in flops.

![Placed layout, run F1](runs/f1-placed.png)

The block is **not signed off**. The first full pass (run F1) takes the
frozen RTL through placement, the clock tree and global routing, but the
global route overflows by 89,790 and the first round of detailed routing
leaves 437,315 violations. The routed database, its GDS and the whole
sign-off run on them (S1) are not part of this state (see Status).

## RTL freeze

The RTL is frozen at commit 7443591. Later RTL changes need a reason from a
report, the review table or a failing test.

At 52% starting utilization the frozen RTL gives this outline, which can join
the limits as a goal on `die_area_um2`:

| Item | Value |
|---|---|
| Synthesized cell area | 5,926.7 um2 (47,403 cells), macros 1,872.6 um2 |
| Core | 244.944 x 61.290 um, 15,012.6 um2 (aspect 4.00) |
| Die | 247.536 x 63.450 um, 15,706.2 um2 |

## Targets against results

Figures come from the run named in the last column (records in `runs/`).
F1 was built by `make final` in a fresh clone with an empty `build/`, from
the RTL of commit 7443591; its global route and detailed route stages were
rerun from commits b4b4e30 and ffe13a5 (see `runs/f1-first-pass.rst`). B4
comes from the clean-checkout `make ci` of commit df89133, and `make ci` of
commit 21e42c3 passed on a clean checkout in 28 minutes. There is one level, so the flat
timing of the sign-off command is the sign-off timing. The macro has a
typical-only Liberty view, so every timing figure that includes a macro
path is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, 800 MHz at SS | setup met (uncertainty 37 ps, 5% OCV) | WNS -0.4 ps, TNS -0.4 ps after the clock tree; -287.7 ps on global-route parasitics (estimates) | F1 |
| Hold at SS and FF | met | +14.1 ps SS, +9.6 ps FF after the clock tree; -81.8 ps FF on global-route parasitics | F1 |
| Sustained rename rate | 3.2 G renames/s | 3.2 | B4 (`+test=workload`) |
| Operand reads per cycle | 8 | 8.0 | B4 |
| Allocations per cycle | 4 | 4.0 | B4 |
| Placed cells | about 50,000 | 53,366 after placement, 57,374 after the clock tree (without taps) | F1 |
| Outline | 4:1 at 52% starting utilization | core 244.9 x 61.3 um, 52.0% | F1 |
| Vt mix | SLVT at most 32% of cells | 0.8% SLVT | F1 (clock tree) |
| Static IR drop | within 3% per rail | 2.28% VDD, 2.15% VSS (flow, before routing, 20% toggle rate) | F1 |
| Routing | signals on M1 to M7, clean | global route overflow 89,790; detailed route not finished | F1 |
| Scan | eight chains shift intact | pass on the clock tree netlist (679, 680 and 66 flops) | F1 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (101 equivalent) | B4 |
| Coverage | 90% of lines and branches | 99.7% lines, 98.5% branches | B4 |
| Gate-level simulation | bench passes on the netlists | passes on the synthesized netlist from three random starts and all ones | F1 (`--only gatesim`) |
| Structure, equivalence, crossings | pass | pass on the clock tree database | F1 (`--only`) |
| Whole sign-off | `SIGNOFF PASS` | not run | - |

## Status

Closed:
- Block specification, interface description and design review table
  (`doc/`), with each review case R1 to R14 tied to its run.
- Full-size RTL, frozen, with the macro model; the self-checking testbench
  with its reference model (ten runs, `BENCH PASS`); mutants, coverage and
  the four-state reset run in CI.
- The project's own Tcl flow through detailed routing: floorplan, power
  grid, scan insertion and stitching, placement, clock tree with the macro
  clock advance, and global and detailed routing on M2 to M7, with a
  database saved after each stage. The final stage (fill, OpenRCX
  extraction, final netlist and KLayout stream-out) is written but has not
  run yet.
- The project's own checks: scan shift through the eight chains, four-state
  reset run, Vt share, outline, stage margins and parasitic correlation.
  Each rejected its bad input when it was written, and
  `make checks-fail-all` repeats that. The stage margin and parasitic checks
  have not run on the block yet, since they need the final database.

Open:
- Routing. The global route overflows by 89,790 (M2, M4 and M6), in and
  beside the map band over the east half of the macro row. A west-end fence
  (P6) cut it by 4% and a 45% outline (P7) by a third, so the map's wiring
  must change before the block can route. Detailed routing of F1 was cut to
  its first rounds; the first left 437,315 violations.
- The whole sign-off run on a routed and streamed database (S1), and the
  project's own checks on it: stage margins and parasitic correlation, and
  the per-layer unit R and C fit into the technology set-up.
- Repair at global route, which stalled on the overflowing route.
- The macro clock advance came out 12 to 39 ps at FF in F1 rather than an
  even 30 ps. The flow now picks the taps of all bank pairs together, which
  gave 24 to 43 ps on the F1 placement in a trial, not yet in a full run. The
  register leaves spread over 71 ps at FF.
- Placed cells stand 7% over the planned 50,000 after placement, and 15%
  after the clock tree and hold repair.
- The hand-off views (LEF abstract and Liberty timing views).
- `scripts/check_floorplan.tcl` reads wires with a method that this OpenROAD
  lacks, so it can run on unrouted databases only.

Every miss stands in `signoff/pending` with its figure.

## Tools

The project needs these tools, as installed on the machine:

- `signoff`, the project's sign-off command. Only its `SIGNOFF PASS` counts.
- OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog 13 and
  KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
- `rumur` (Debian package) for `make model`, which installs it.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage through `signoff`, the four-state run and its failing copies, the flow through global placement with its checks, `signoff --early`, and the floorplan check |
| `make signoff` | every stage to GDS, the sign-off command on the final database and GDS, and the project's own checks beside it (`RECORD=1` renews `runs/signoff.csv`) |
| `make final` | synthesis, floorplan, placement, clock tree, routing, fill, extraction and GDS |
| `make checks-fail-all` | shows that each own check rejects its bad inputs |
| `make bench`, `make mutants`, `make coverage` | one sign-off group at a time |
| `make model` | the two Murphi protocol models (outside CI) |
| `make picture` | a picture of a stage's database (`PICTURE_CONGESTION` for the congestion map) |

`build/` holds every result. Make it a link to a folder under `/var/cache`
on a working machine. Every stage reruns when the content of its inputs
changes. `THREADS` (8 by default) is part of each stage's stamp, so that runs
repeat exactly, and a different count rebuilds from the floorplan.
