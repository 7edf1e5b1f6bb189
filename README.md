# Oughterard-REN rename unit

`rename_unit` is the integer rename and late-allocation unit of one core of an
application processor. Each cycle it renames four micro-ops onto virtual tags,
gives four results a physical register only when they are written back,
turns eight source tags into 64-bit operands and releases the tags and
registers of four retiring micro-ops. It is built on ASAP7 at 800 MHz as a 4:1
strip with eight fakeregfile_64x64 macros, two for each of the four register
banks, and the map in flops.

![Layout after global route, run S2](runs/s2-global-route.png)

The block is **not signed off**. Run S2, `make signoff` from a clean
checkout of commit 9cb33a4, takes the block through placement, the clock tree
and a global route that overflows by 651 (89,790 in the first full pass, F1),
and was in detailed routing when this state was recorded. Its routed database,
GDS and the whole sign-off run on them are not part of this state (see
Status).

## RTL freeze

The RTL was frozen at commit 7443591. One change followed, with its reason
from a report: the map's lookup is split into eight `map_slice` instances of
sixteen tags (commit da594e8), since synthesis of the map as one module
paired tags from opposite ends of the north band and the map's wiring could
not be routed (runs P8 and P9). `make equiv-map` proves the sliced map equal,
cycle for cycle, to the frozen one at 128 and 160 tags.

At 52% starting utilization the RTL gives this outline (run S2):

| Item | Value |
|---|---|
| Synthesized cell area | 5,791.8 um2 (45,781 cells), macros 1,872.6 um2 |
| Core | 242.838 x 60.750 um, 14,752.4 um2 (aspect 4.00) |
| Die | 245.430 x 62.910 um, 15,440.0 um2 |

## Targets against results

Figures come from the run named in the last column (records in `runs/`). S2
is `make signoff THREADS=8 RECORD=1` in a fresh clone of commit 9cb33a4 with an
empty `build/`. B5 comes from the clean-checkout `make ci` of commit 9cb33a4,
which passed in 28 minutes, and the gate-level run beside it. `make ci` of
commit 3be5d31, with the new synthesis, passed on a clean checkout in 29
minutes. There is
one level, so the flat timing of the sign-off command is the sign-off timing.
The macro has a typical-only Liberty view, so every timing figure that
includes a macro path is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, 800 MHz at SS | setup met (uncertainty 37 ps, 5% OCV) | WNS +0.9 ps after the clock tree; -40.5 ps, TNS -577.4 ps on global-route parasitics after repair (estimates) | S2 |
| Hold at SS and FF | met | +17.0 ps SS, +9.3 ps FF after the clock tree; +18.0 ps SS, -21.6 ps FF on global-route parasitics | S2 |
| Sustained rename rate | 3.2 G renames/s | 3.2 | B5 (`+test=workload`) |
| Operand reads per cycle | 8 | 8.0 | B5 |
| Allocations per cycle | 4 | 4.0 | B5 |
| Placed cells | about 50,000 | 50,466 after placement, 54,410 after the clock tree, 56,528 at global route (without taps) | S2 |
| Outline | 4:1 at 52% starting utilization | core 242.8 x 60.8 um, 52.0% | S2 |
| Macro clock advance | about 30 ps at FF | 27.7 to 36.3 ps | S2 |
| Vt mix | SLVT at most 32% of cells | 1.5% SLVT at global route | S2 |
| Static IR drop | within 3% per rail | 2.28% VDD, 2.15% VSS (flow, before routing, 20% toggle rate) | F1 |
| Routing | signals on M1 to M7, clean | global route overflow 651; detailed route not finished | S2 |
| Scan | eight chains shift intact | pass on the F1 clock tree netlist (679, 680 and 66 flops) | F1 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (23 unreachable, 102 equivalent) | B5 |
| Coverage | 90% of lines and branches | 99.7% lines, 98.5% branches | B5 |
| Gate-level simulation | bench passes on the netlists | passes on the synthesized netlist from three random starts and all ones | B5 |
| Structure, equivalence, RTL comparison | pass | structure and equiv pass, rtl fails (872 registers, 173 outputs) on the global route database | S2 (`--only`) |
| Whole sign-off | `SIGNOFF PASS` | not run on a routed database | - |

## Status

Closed:
- Block specification, interface description and design review table
  (`doc/`), with each review case R1 to R14 tied to its run.
- Full-size RTL with the macro model, and the sliced map proved equal to the
  frozen one; the self-checking testbench with its reference model (ten
  runs, `BENCH PASS`, with a sweep of every map entry); mutants, coverage and
  the four-state reset run in CI.
- The project's own Tcl flow: floorplan with the map registers in tag order
  and the macro tie cells beside their pins, power grid, scan insertion and
  stitching, placement in fences (map, operand read, rename stage and tag
  free list, allocators of banks 2 and 3, each port buffer with its unit),
  clock tree with the macro clock advance, global route with repair of
  design, setup and hold on its parasitics, detailed routing on M2 to M7,
  and the final stage (fill, OpenRCX extraction, final netlist, KLayout
  stream-out). A database is saved after each stage.
- The global route overflow, 89,790 in F1, is 651 in S2, after the map was
  sliced and placed in tag order and the port buffers fenced (runs P8 to
  P11).
- The hand-off view target: `make views` writes the LEF abstract, a Liberty
  model for each corner in a session of its own, and the SDC without driving
  cells, and collects them with the GDS, netlist and SPEF. It has run on a
  clock tree database with estimated parasitics only.
- The project's own checks: scan shift through the eight chains, four-state
  reset run, Vt share, outline, stage margins, parasitic correlation, map
  equivalence and the floorplan check (which now reads routed wires too).
  Each rejected its bad input when it was written, and
  `make checks-fail-all` repeats that.

Open:
- Detailed routing, the final stage and the whole sign-off run of S2 on its
  routed and streamed database, with the project's own checks on it (stage
  margins, parasitic correlation, scan shift on the final netlist) and the
  per-layer unit R and C fit into the technology set-up. `make views` has run
  only on a clock tree database.
- Setup at global route misses by 40.5 ps on the allocation path from the
  retire stage's release queue into the free count of bank 1, part of whose
  allocator sits east along the shared release buses; a fence for the
  allocators of banks 0 and 1 made global placement diverge (P12). Hold at
  FF misses by 21.6 ps on global-route parasitics.
- The sign-off command's RTL comparison fails on the S2 global route
  database (`--only structure,equiv,rtl`: structure and equiv pass), with 872
  registers and 173 outputs that differ. Yosys infers the rename stage's
  two-entry arrays as memories and `opt_mem` drops their constant-0 lanes,
  so the flops of a decode entry are numbered over 88 of its 91 bits and
  match the wrong RTL bits; four `wb_reg` bank bits were merged into the
  equal grant registers. Commit 3be5d31 maps arrays to flops before memory
  optimization and keeps every register; a synthesis and floorplan with it
  passed the rtl check (6 of 6 items, `--only rtl` on the floorplan
  database), but the full flow has not run on it.
- The remaining overflow of 651 lies over the macros of banks 1 and 2, where
  M6 is the only horizontal layer.
- Placed cells stand 1% over the planned 50,000 after placement and 13% at
  global route.
- Mutant 23 of the sliced map shows only when two ports write one tag in a
  cycle, which the interface forbids, so no legal test reaches it.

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
| `make views` | the hand-off views (LEF, Liberty per corner, SDC, with the GDS, netlist and SPEF) in `build/flow/views/` |
| `make equiv-map` | proves the sliced map equal to the frozen map of commit 7443591 |
| `make checks-fail-all` | shows that each own check rejects its bad inputs |
| `make bench`, `make mutants`, `make coverage` | one sign-off group at a time |
| `make model` | the two Murphi protocol models (outside CI) |
| `make picture` | a picture of a stage's database (`PICTURE_CONGESTION` for the congestion map) |

`build/` holds every result. Make it a link to a folder under `/var/cache`
on a working machine. Every stage reruns when the content of its inputs
changes. `THREADS` (8 by default) is part of each stage's stamp, so that runs
repeat exactly, and a different count rebuilds from the floorplan.
