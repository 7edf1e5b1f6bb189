# Oughterard-REN rename unit

`rename_unit` is the integer rename and late-allocation unit of one core of an
application processor. Each cycle it renames four micro-ops onto virtual tags,
gives four results a physical register only when they are written back,
turns eight source tags into 64-bit operands and releases the tags and
registers of four retiring micro-ops. It is built on ASAP7 at 800 MHz as a 4:1
strip with eight fakeregfile_64x64 macros, two for each of the four register
banks, and the map in flops.

![Cells by unit on the final database, run S5](runs/s5-final.png)

The block is **not signed off**: the sign-off command's verdict is
`SIGNOFF OPEN`, with one item open, 12 pins up to 330.4 ps against the
320 ps slew limit at SS, listed in `signoff/pending`. Release 1.0 is commit
1a0a4bd (tag `v1.0`), and its figures come from run S5 (record
`runs/s5-full-pass.rst`): `make signoff THREADS=8 ROUTE_THREADS=14` in a
fresh clone with the locked limits beside it, then `signoff run
signoff/rename_unit.toml --release` on the same build. S5 passes setup
(+19.7 ps at SS) and hold (+0.4 ps at FF), routing, DRC, LVS, clocks, the
grid and IR drop, power, gate-level simulation, equivalence, the RTL
comparison and the stage margin check. Beside the slew miss, the parasitic
correlation of long nets misses its target (66.2% within 15%, against 90%).

Two changes since S4 made the difference (commits 49cdf8c and bbe3516). The
repair before routing works to margins: nets are split at 32 loads, slew and
capacitance are repaired 20% inside their limits, and setup 20 ps beyond
zero after the clock tree and 25 ps at global route. The ECO stage swaps
cells on the paths that still fail setup to a faster Vt, which changes no
wire: on S5 it swapped 15 cells and took setup from -10.2 ps to +19.7 ps.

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

Figures come from run S5, of commit bbe3516, whose stages ran in one fresh
clone with 8 threads (14 for detailed routing); the sign-off command then ran
on it at commit 1a0a4bd, which changes only the pending list (records in
`runs/`). `.ci/run` (`make ci`) passed on a clean checkout of commit
44cdd73 with an empty `HOME`; the one later code change touches only the
ECO stage, which CI does not run. There is
one level, so the sign-off command's flat timing is the sign-off timing. The
macro has a typical-only Liberty view, so every timing figure that includes
a macro path is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, 800 MHz at SS | setup met (uncertainty 37 ps, 5% OCV) | +19.7 ps (estimate); -10.2 ps extracted before the ECO's 15 Vt swaps, +25.2 ps at global route | S5 |
| Hold at SS and FF | met | +0.4 ps at FF, +13.7 ps at SS (estimate) | S5 |
| Sustained rename rate | 3.2 G renames/s | 3.2 | S5 (sign-off `bench`, `+test=workload`) |
| Operand reads per cycle | 8 | 8.0 | S5 |
| Allocations per cycle | 4 | 4.0 | S5 |
| Placed cells | about 50,000 | 51,490 after placement, 54,242 after the clock tree, 54,679 at global route (without taps and fill); 45,964 synthesized | S5 |
| Outline | 4:1 at 52% starting utilization, die at most 15,441 um2 | core 242.838 x 60.750 um, die 15,440 um2; 63.5% at the end | S5 (`check-outline`, goal `die_area_um2`) |
| Port register skew | at most 62.5 ps | 37.3 ps | S5 |
| Clock slew at TT | at most 60 ps | 48.6 ps | S5 |
| Slew, capacitance | Liberty limits | slew over 320 ps on 12 pins at SS, worst 330.4 ps; capacitance met | S5 |
| Vt mix | SLVT at most 32% of cells | 0.6% | S5 (`check-vt`) |
| Static IR drop | within 3% per rail | sign-off 1.51% | S5 |
| Power at TT | reported | 78.1 mW on the workload (estimate: typical-only macro view) | S5 |
| Routing | signals on M1 to M7, clean | no overflow; no router violation after 28 rounds (10,630 s at 14 threads); sign-off routing passes | S5 |
| DRC and LVS | no class beyond a stock block's | pass, no violation outside the stock classes; LVS no short and no open | S5 |
| Scan | eight chains shift intact | pass on the final netlist | S5 (`scan-shift`) |
| Parasitic correlation | per layer class within 10%, 90% of nets over 20 um within 15% | classes +4.6%, -4.9%, -1.2% (fitted on P17); long nets 66.2%, fails | S5 (`check-parasitics`) |
| Stage margins | endpoints that met 90 ps at placement and 60 ps after the tree meet at sign-off | all 15,522 meet | S5 (`check-margins`) |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95.0% (19 of 20) | S5 |
| Coverage | 90% of lines and branches | 99.7% lines, 98.5% branches | S5 |
| Whole sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN`: 27 checks pass, electrical is open and listed in `signoff/pending`, six are not applicable (`record` among them, since the run wrote `runs/signoff.csv`) | S5 |
| Release bars | `signoff run --release` | `SIGNOFF FAIL`: 28 checks pass, electrical fails (the release bars take no pending row), five not applicable | S5 |

Stage times of S5 in seconds: floorplan 99, global placement 453, repair
146, detailed placement 165, clock tree 680, global route 458, detailed
route 10,630, ECO 288, final 216. Detailed routing took 2.3 times S4's
4,613 s (see Open).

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
- Timing: setup and hold pass at sign-off on S5, and every endpoint that
  met its placement and clock tree margins meets at sign-off.
- A clean route: in S5 the global route has no overflow and the detailed
  router ends with no violation after 28 rounds.
- The unit RC fit on the global route's own lengths (fitted on P17, checked
  on S4 and S5): every layer class lies within 10% of OpenRCX on S5.
- The project's own checks. Each rejected its bad input when it was written,
  and `make checks-fail-all` repeats that.
- The causes of S3's congestion, found and removed in trials P14 to P17
  (`runs/p16-global-route.rst`).

Open:
- The block is not signed off: 12 pins at SS lie up to 10.4 ps over the
  320 ps slew limit on S5 (`signoff/pending`). The ECO stage now also swaps
  the driver of each net over the slew limit to a faster Vt, which needs no
  reroute; it has been tried only on a global route database under a trial
  limit of 150 ps (19,296 pins to 3,732), not yet on an extracted route.
  Run S6, which repeats S5's stages with this ECO stage, gave S5's figures to
  the last digit up to its ninth detailed routing round, and had not ended
  when this state was written (`runs/s6-repeat.rst`). The ECO stage repairs setup by
  Vt swaps alone, which need no reroute, and runs no round of repair with
  new cells: on S4 the reroute of one round's 393 changed nets stalled at
  3,995 violations in the rename and retire fences
  (`runs/s4-full-pass.rst`), and the cause is not found.
- S5's detailed route took 28 rounds and 10,630 s, against S4's 22 and
  4,613 s. With the repair margins the fences hold 1 to 3 points more of all
  cells, and from the eleventh round on each round took 7 to 23 minutes on
  one hot spot of commit map nets at x = 40 to 45 um, y = 20 to 25 um, where
  61 of the 163 cells are repair buffers at 84% local cell area
  (`runs/s5-full-pass.rst`).
- Long nets miss the correlation target (66.2% within 15% on S5, against
  90%). No set of unit values can reach it, since the global route's lengths
  and the extracted capacitance per um each spread by about 15%
  (`runs/p17-eco.rst`).
- Hold at FF passes with only +0.4 ps on S5, inside the 4 to 6 ps by which
  flat timing in a larger design has read hold worse than the block alone;
  the flow repairs hold 10 ps beyond zero before routing, and routing took
  the rest.
- Hold repair still makes more than half of the added cells. The largest
  share sits on the 81 port registers of each allocator, whose gated leaves
  arrive up to 22 ps after the mean clock arrival that the input budgets
  count from.
- `repair_design` passes over one rename stage net with an input tied low
  through a constant port, at every stage. The global route stage now
  buffers such nets (S5 buffered one).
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
