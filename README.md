# Oughterard-REN rename unit

`rename_unit` is the integer rename and late-allocation unit of one core of an
application processor. Each cycle it renames four micro-ops onto virtual tags,
gives four results a physical register only when they are written back,
turns eight source tags into 64-bit operands and releases the tags and
registers of four retiring micro-ops. It is built on ASAP7 at 800 MHz as a 4:1
strip with eight fakeregfile_64x64 macros, two for each of the four register
banks, and the map in flops.

![Cells by unit on the routed database, run S4](runs/s4-routed.png)

The block is **not signed off**. The last whole pass is run S4 (`make
signoff` in a fresh clone, figures of commit 4ce77c4, record
`runs/s4-full-pass.rst`). Its route is clean: the global route has no
overflow, the detailed router ends with no violation after 22 rounds, and
the sign-off command passes routing, DRC and LVS on its GDS. It also passes
the clocks, the grid and static IR drop, power, gate-level simulation,
equivalence and the RTL comparison. Setup at SS (-84.1 ps) and the slew
limit (1,361 pins at SS) fail, because S4 had no repair on extracted wires:
the ECO stage's reroute stalled at 3,995 violations and now runs no round.
The sign-off verdict with the misses listed in `signoff/pending` is
`SIGNOFF OPEN`.

Two changes since S4 address those misses (commits 49cdf8c and bbe3516).
The repair before routing now works to margins: nets are split at 32 loads,
slew and capacitance are repaired 20% inside their limits, and setup 20 ps
beyond zero after the clock tree and 25 ps at global route. The ECO stage
swaps cells on the paths that still fail setup to a faster Vt, which changes
no wire; on S4's routed database it took setup at SS from -84.1 ps to +1.2 ps
in a test session. Run S5, a full pass on them (record
`runs/s5-full-pass.rst`), met its margins up to global route (+25.2 ps, no
overflow), but its detailed router had not converged when this state was
written: 30 violations after 17 rounds, in one corner of the retire fence.
S5's figures therefore appear only in its record, and the table below still
comes from S4.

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

Figures come from run S4 unless the last column names another run (records
in `runs/`). S4's stages ran in one clone at commits 5d33a54, 397a907 and
4ce77c4, with 8 threads (14 for detailed routing), and each stage's inputs
are those of commit 4ce77c4. `.ci/run` (`make ci`) passed on a clean checkout of commit bbe3516,
whose code is that of this state, with an empty `HOME`. There is
one level, so the sign-off command's
flat timing is the sign-off timing. The macro has a typical-only Liberty
view, so every timing figure that includes a macro path is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, 800 MHz at SS | setup met (uncertainty 37 ps, 5% OCV) | -84.1 ps, 458 of 10,327 endpoints (estimate), output setup -31.9 ps on 40 of 781; +0.1 ps at global route after repair | S4 |
| Hold at SS and FF | met | +5.3 ps (estimate) | S4 |
| Sustained rename rate | 3.2 G renames/s | 3.2 | S4 (sign-off `bench`, `+test=workload`) |
| Operand reads per cycle | 8 | 8.0 | S4 |
| Allocations per cycle | 4 | 4.0 | S4 |
| Placed cells | about 50,000 | 49,582 after placement, 52,228 after the clock tree, 52,757 at global route (without taps and fill); 46,271 synthesized | S4 |
| Outline | 4:1 at 52% starting utilization, die at most 15,441 um2 | core 242.838 x 60.750 um, die 15,440 um2; 52.5% at the start, 61.5% at the end | S4 (`check-outline`, goal `die_area_um2`) |
| Port register skew | at most 62.5 ps | 41.0 ps at SS | S4 |
| Clock slew at TT | at most 60 ps | 47.9 ps | S4 |
| Macro clock advance | about 30 ps at FF | 21.9 to 39.5 ps | S4 |
| Slew, capacitance | Liberty limits | slew over 320 ps on 1,361 pins at SS and 30 at TT | S4 |
| Vt mix | SLVT at most 32% of cells | 0.7% | S4 (`check-vt`) |
| Static IR drop | within 3% per rail | sign-off 1.57% VDD, 1.35% VSS; flow before routing 2.22% and 2.06% | S4 |
| Power at TT | reported | 77.1 mW on the workload (estimate: typical-only macro view) | S4 |
| Routing | signals on M1 to M7, clean | no overflow; no router violation after 22 rounds (4,613 s at 14 threads); sign-off routing passes | S4 |
| DRC and LVS | no class beyond a stock block's | pass (DRC on 36 of 175 windows); LVS no short and no open | S4 |
| Scan | eight chains shift intact | pass on the final netlist (681 or 682 flops on clk, 66 on aclk) | S4 (`scan-shift`) |
| Parasitic correlation | per layer class within 10%, 90% of nets over 20 um within 15% | classes +6.0%, -2.1%, +0.3% (fitted on P17); long nets 69.8%, fails | S4 (`check-parasitics`) |
| Stage margins | endpoints that met 90 ps at placement and 60 ps after the tree meet at sign-off | 73 of 15,393 miss, by up to 21.8 ps | S4 (`check-margins`) |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95.0% (19 of 20) | S4 |
| Coverage | 90% of lines and branches | 99.7% lines, 98.5% branches | S4 |
| Gate-level simulation | bench passes on the netlists | 24 of 24 items pass | S4 |
| Whole sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN`: 27 checks pass, slack and electrical fail and are listed in `signoff/pending`, five are not applicable (the command run again on S4's database after the pending list was brought up to date; `record` passes against `runs/signoff.csv`) | S4 |

Stage times of S4 in seconds: floorplan 110, global placement 537, repair
262, detailed placement 177, clock tree 693, global route 444, detailed
route 4,613, ECO (extraction only) 193, final 159. The sign-off command took
13 minutes beside the project's own checks.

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
- A clean route: in S4 the global route has no overflow and the detailed
  router ends with no violation after 22 rounds.
- The unit RC fit on the global route's own lengths (fitted on P17, checked
  on S4): every layer class lies within 10% of OpenRCX on S4.
- The project's own checks. Each rejected its bad input when it was written,
  and `make checks-fail-all` repeats that.
- The causes of S3's congestion, found and removed in trials P14 to P17
  (`runs/p16-global-route.rst`).

Open:
- The block is not signed off; the sign-off command's verdict on S4 and the
  items that fail are in the targets table above and in `signoff/pending`.
- The ECO stage runs no round of repair with new cells. On S4 the reroute
  of one round's 393 changed nets stalled at 3,995 violations, in the
  rename and retire fences, from its fifth router round to its twentieth
  (`runs/s4-full-pass.rst`), and the cause is not found. The stage now
  repairs setup by Vt swaps alone, which need no reroute; slew misses on the
  extracted wires would still need new buffers.
- S5's detailed route converges slowly. With the repair margins the fences
  hold 1 to 3 points more of all cells than in S4, and from the eleventh
  round on each router round took 7 to 23 minutes on one hot spot of commit
  map nets at x = 40 to 45 um, y = 20 to 25 um (45 of the 64 markers after
  round 16). The counts are in `runs/s5-full-pass.rst`.
- Long nets miss the correlation target (69.8% within 15%, against 90%). No
  set of unit values can reach it, since the global route's lengths and the
  extracted capacitance per um each spread by about 15%
  (`runs/p17-eco.rst`).
- The unit RC fit brought the estimate to the extracted mean, and with it
  the margin that S3's values had given: S4 extracted -84.1 ps of setup and
  1,361 slew violations before the ECO, against P17's -46.5 ps and 258. A
  path by path comparison of S4's global route and extraction put most of the
  loss on the far loads of nets with 48 to 89 loads; the repair margins of
  commit 49cdf8c answer it, and no finished run has measured them yet.
- Hold repair still makes more than half of the added cells. The largest
  share sits on the 81 port registers of each allocator, whose gated leaves
  arrive up to 22 ps after the mean clock arrival that the input budgets
  count from.
- `repair_design` passes over one rename stage net with an input tied low
  through a constant port, at every stage. The global route stage now
  buffers such nets (S5 buffered one); S4 predates it.
- Mutant 23 of the sliced map shows only when two ports write one tag in a
  cycle, which the interface forbids, so no legal test reaches it.
- A flush presented in the last recovery cycle holds `dec_ready` low one
  more cycle. The interface description lets `dec_ready` rise from cycle 5
  of a recovery without requiring it, and no target counts it.
- Release 1.0 is not made: its `make signoff` from a clean checkout of the
  final code (run S5) had not finished its detailed route.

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
| `make eco` | extraction of the routed database, for each round that `setup.tcl` sets (none at present) repair on it with the block's own edits and a reroute of what changed, then Vt swaps on the paths that still fail setup |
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
