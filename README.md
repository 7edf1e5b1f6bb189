# Oughterard-REN rename unit

`rename_unit` is the integer rename and late-allocation unit of one core of an
application processor. Each cycle it renames four micro-ops onto virtual tags,
gives four results a physical register only when they are written back,
turns eight source tags into 64-bit operands and releases the tags and
registers of four retiring micro-ops. It is built on ASAP7 at 800 MHz as a 4:1
strip with eight fakeregfile_64x64 macros, two for each of the four register
banks, and the map in flops.

![Cells by unit on the final database, run S7](runs/s7-final.png)

The block is **signed off**: on run S7 the sign-off command gives
`SIGNOFF PASS` (28 checks pass, six not applicable), and the release bars
(`signoff run --release`) give `SIGNOFF PASS` as well (29 checks pass, five not applicable). Release 1.1 is commit
6d152f7 (tag `v1.1`), and its figures come from run S7 (record
`runs/s7-full-pass.rst`): `make signoff THREADS=8 ROUTE_THREADS=14` in a
fresh clone with the locked limits beside it, then `signoff run
signoff/rename_unit.toml --release` on the same build. One of the project's
own checks misses its target and stands in `signoff/pending`: the parasitic
correlation of long nets (66.2% within 15%, against 90%).

Release 1.0 (commit 1a0a4bd, tag `v1.0`, run S5) went out `SIGNOFF OPEN`,
with 12 pins up to 10.4 ps over the 320 ps slew limit at SS. S7 repeats S5's
stages to the last digit up to the ECO stage, which now also swaps the
driver of each net over the slew limit to a faster Vt (commits 44cdd73 and
f8189fb): one swap took the 12 pins under the limit (worst 309.3 ps).

Two changes before S5 made the timing close (commits 49cdf8c and bbe3516).
The repair before routing works to margins: nets are split at 32 loads, slew
and capacitance are repaired 20% inside their limits, and setup 20 ps beyond
zero after the clock tree and 25 ps at global route. The ECO stage swaps
cells on the paths that still fail setup to a faster Vt, which changes no
wire: on S7, as on S5, it swapped 15 cells and took setup from -10.2 ps to
+19.7 ps.

## RTL freeze

The RTL was frozen at commit 7443591. Three changes followed, each with its
reason from a report:

- The map's lookup is split into eight `map_slice` instances of sixteen tags
  (commit da594e8), since synthesis of the map as one module paired tags
  from opposite ends of the north band and the map's wiring could not be
  routed (runs P8 and P9). `make equiv-map` proves the sliced map equal,
  cycle for cycle, to the frozen one at 128 and 160 tags.
- Each unit takes its own copy of the clk reset register (commits a087bb8
  and 99ec191), since the worst rename and retire paths at S3's global route
  (-164.1 and -205.1 ps before repair) start at the one register and cross
  the block through eleven buffers of its net. The copies are equal in
  function and cycle, so the reset sequence is unchanged; the bench and the
  four-state run pass.
- The map's slices take the low tag nibbles in binary and decode them for
  their own entries (commit d10bcbc), since the 192 one-hot lookup and write
  lines ran the whole map band, 104 to 127 and 51 to 54 of them across each
  cut of S3's global route, where the detailed router left most of its
  violations. Design review case C1 covers it. `make equiv-map` proves the
  map equal to the frozen one at 128, 136, 140, 160 and 192 tags, and the
  bench, mutants and coverage pass as before. The cells grow from 45,642 to
  46,271 (5,789.5 to 5,867.9 um2, 52.5% starting utilization in the frozen
  outline).

The frozen RTL, with these three changes, is that of commit d10bcbc. Any later
RTL change needs a reason from a report, a review or a failing test.
Synthesis keeps every flop under its RTL name (commit 4052521); with it the
design has 4,837 flops, the eleven reset copies among them.

At 52% starting utilization the RTL gives this outline (run S3, on the
synthesis of commit fc15471; a synthesis of commit 4052521 gives 7,624.1 um2
of cells and macros against 7,627.1 um2, so the same outline):

| Item | Value |
|---|---|
| Synthesized cell area | 5,792.5 um2 (45,717 cells), macros 1,872.6 um2 |
| Core | 242.838 x 60.750 um, 14,752.4 um2 (aspect 4.00) |
| Die | 245.430 x 62.910 um, 15,440.0 um2 |

The floorplan takes this core and die as numbers (commit 0dd86e0), so later
changes of cell area no longer move the outline, and the locked limits hold
the die area to it.

## Targets against results

Figures come from run S7, whose stages ran at commit f8189fb in one fresh
clone with 8 threads (14 for detailed routing); the sign-off command and the
release bars then ran on it at commit 6d152f7, which changes only the pending
list (record `runs/s7-full-pass.rst`). `.ci/run` (`make ci`) passed on a
clean checkout of commit 8464b24 with an empty `HOME` (`ci: 6 passed, 0
failed`); later commits change only the documents. There is one level, so
the sign-off command's flat timing is the sign-off timing. The macro has a
typical-only Liberty view, so every timing figure that includes a macro path
is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, 800 MHz at SS | setup met (uncertainty 37 ps, 5% OCV) | +19.7 ps (estimate); -10.2 ps extracted before the ECO's 15 Vt swaps, +25.2 ps at global route | S7 |
| Hold at SS and FF | met | +0.4 ps at FF, +13.7 ps at SS (estimate) | S7 |
| Sustained rename rate | 3.2 G renames/s | 3.2 | S7 (sign-off `bench`, `+test=workload`) |
| Operand reads per cycle | 8 | 8.0 | S7 |
| Allocations per cycle | 4 | 4.0 | S7 |
| Placed cells | about 50,000 | 51,490 after placement, 54,242 after the clock tree, 54,679 at global route (without taps and fill); 45,964 synthesized | S7 |
| Outline | 4:1 at 52% starting utilization, die at most 15,441 um2 | core 242.838 x 60.750 um, die 15,440 um2; 63.5% at the end | S7 (`check-outline`, goal `die_area_um2`) |
| Port register skew | at most 62.5 ps | 37.3 ps (0 of 1,592 port registers over) | S7 |
| Clock slew at TT | at most 60 ps | 48.6 ps | S7 |
| Slew, capacitance | Liberty limits | met; worst slew 309.3 ps at SS (limit 320), worst capacitance 16.3 fF (limit 23.0) | S7 |
| Vt mix | SLVT at most 32% of cells | 0.6% | S7 (`check-vt`) |
| Static IR drop | within 3% per rail | sign-off 1.51%; 2.17% before routing | S7 |
| Power at TT | reported | 78.1 mW on the workload (estimate: typical-only macro view) | S7 |
| Routing | signals on M1 to M7, clean | no overflow; no router violation after 28 rounds (10,946 s at 14 threads); sign-off routing passes | S7 |
| DRC and LVS | no class beyond a stock block's | pass, no violation outside the stock classes; LVS no short and no open | S7 |
| Scan | eight chains shift intact | pass on the final netlist | S7 (`scan-shift`) |
| Parasitic correlation | per layer class within 10%, 90% of nets over 20 um within 15% | classes +4.6%, -4.9%, -1.2% (fitted on P17); long nets 66.2%, fails | S7 (`check-parasitics`) |
| Stage margins | endpoints that met 90 ps at placement and 60 ps after the tree meet at sign-off | all 15,522 meet | S7 (`check-margins`) |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95.0% (19 of 20) | S7 |
| Coverage | 90% of lines and branches | 99.7% lines, 98.5% branches | S7 |
| Whole sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`: 28 checks pass, six are not applicable (`record` among them, since the run wrote `runs/signoff.csv`) | S7 |
| Release bars | `signoff run --release` | `SIGNOFF PASS`: 29 checks pass (`record` among them, against the figures that the sign-off wrote), five not applicable | S7 |

Stage times of S7 in seconds: floorplan 78, global placement 329, repair
137, detailed placement 145, clock tree 531, global route 386, detailed
route 10,946, ECO 308, final 365 (synthesis is not timed by the flow). The whole pass, with the views, the
sign-off command and the own checks, took about 4 h 20 min, inside the five
hours that the plan allows.

## Status

Closed:
- Block specification, interface description, integration guide and design
  review table (`doc/`), with each review case tied to its run. The
  specification's floorplan, clock tree and power grid sections describe the
  flow as it builds them, with their sizes derived, and hold the correlation
  table.
- Full-size RTL with the macro model, and the sliced map proved equal to the
  frozen one; the self-checking testbench with its reference model (twelve
  runs, `BENCH PASS`), among them `reset_core_ports` and `reset_axi_ports`,
  which take every port through each reset window and into its first cycle
  after each reset; mutants, coverage and the four-state reset run in CI.
- The project's own Tcl flow from synthesis to GDS and the hand-off views,
  with a database saved after each stage. Synthesis sorts the design, so that
  one commit gives one netlist (commit 505df6b, after S4; S4's synthesis predates it).
- Sign-off: `SIGNOFF PASS` on S7 (make signoff at commit 6d152f7).
- Timing: setup and hold pass at sign-off on S7, and every endpoint that
  met its placement and clock tree margins meets at sign-off.
- Slew and capacitance: the ECO stage's slew Vt swap took S5's 12 pins over
  the slew limit to none on S7 with one swap (worst 309.3 ps against 320 ps).
- A clean route: in S7, as in S5, the global route has no overflow and the
  detailed router ends with no violation after 28 rounds.
- The unit RC fit on the global route's own lengths (fitted on P17, checked
  on S4, S5 and S7): every layer class lies within 10% of OpenRCX on S7.
- The project's own checks. Each rejected its bad input when it was written,
  and `make checks-fail-all` repeats that.
- The causes of S3's congestion, found and removed in trials P14 to P17
  (`runs/p16-global-route.rst`).

Open:
- The ECO stage repairs by Vt swaps alone, which need no reroute, and runs
  no round of repair with new cells: on S4 the reroute of one round's 393
  changed nets stalled at 3,995 violations in the rename and retire fences
  (`runs/s4-full-pass.rst`), and the cause is not found. A later change that
  needs new cells after routing has no working stage for them.
- S7's detailed route took 28 rounds and 10,946 s (S5: 10,630 s), against S4's 22 and
  4,613 s. With the repair margins the fences hold 1 to 3 points more of all
  cells, and from the eleventh round on each round took 7 to 23 minutes on
  one hot spot of commit map nets at x = 40 to 45 um, y = 20 to 25 um, where
  61 of the 163 cells are repair buffers at 84% local cell area
  (`runs/s5-full-pass.rst`).
- Long nets miss the correlation target (66.2% within 15% on S7, against
  90%). No set of unit values can reach it, since the global route's lengths
  and the extracted capacitance per um each spread by about 15%
  (`runs/p17-eco.rst`).
- Hold at FF passes with only +0.4 ps on S7, inside the 4 to 6 ps by which
  flat timing in a larger design has read hold worse than the block alone;
  the flow repairs hold 10 ps beyond zero before routing, and routing took
  the rest.
- Hold repair still makes more than half of the added cells. The largest
  share sits on the 81 port registers of each allocator, whose gated leaves
  arrive up to 22 ps after the mean clock arrival that the input budgets
  count from.
- `repair_design` passes over one rename stage net with an input tied low
  through a constant port, at every stage. The global route stage now
  buffers such nets (S7 buffered one, as S5).
- Mutant 23 of the sliced map shows only when two ports write one tag in a
  cycle, which the interface forbids, so no legal test reaches it.
- A flush presented in the last recovery cycle holds `dec_ready` low one
  more cycle. The interface description lets `dec_ready` rise from cycle 5
  of a recovery without requiring it, and no target counts it.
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
| `make final` | synthesis, floorplan, placement, clock tree, routing, the ECO stage, fill, extraction and GDS |
| `make eco` | extraction of the routed database, for each round that `setup.tcl` sets (none at present) repair on it with the block's own edits and a reroute of what changed, then Vt swaps on the paths that still fail setup and on the drivers of nets over the slew limit |
| `make check-parasitics`, `make fit-rc` | the correlation check on the routed database, and the unit RC fit from its net table (`FIT_RUN` names the run in the generated file) |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, SDC of each mode) in `build/flow/views/`, each read back by its consumer |
| `make cut-crossings`, `make cell-growth` | nets across cuts of the global route by layer and bus, and cells added by stage, type and unit |
| `make equiv-map` | proves the sliced map equal to the frozen map of commit 7443591 |
| `make checks-fail-all` | shows that each own check rejects its bad inputs |
| `make bench`, `make mutants`, `make coverage` | one sign-off group at a time |
| `make model` | the two Murphi protocol models (outside CI) |
| `make picture` | a picture of a stage's database (`PICTURE_CONGESTION` for the congestion map) |

`build/` holds every result. Make it a link to a folder under `/var/cache`
on a working machine. Every stage reruns when the content of its inputs
changes. `THREADS` (8 by default) is part of each stage's stamp, so that runs
repeat at one thread count, and a different count rebuilds from the
floorplan. Synthesis gave a different order of wires in each run until
commit 505df6b, so runs before it do not repeat.
`ROUTE_THREADS` (`THREADS` by default) sets the threads of detailed routing
alone, and is part of that stage's stamp only.
