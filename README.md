# Oughterard-REN rename unit

`rename_unit` is the integer rename and late-allocation unit of one core of an
application processor. Each cycle it renames four micro-ops onto virtual tags,
gives four results a physical register only when they are written back,
turns eight source tags into 64-bit operands and releases the tags and
registers of four retiring micro-ops. It is built on ASAP7 at 800 MHz as a 4:1
strip with eight fakeregfile_64x64 macros, two for each of the four register
banks, and the map in flops.

![Cells by unit at global route, trial P17](runs/p17-global-route.png)

The block is **not signed off**. The last whole pass is run S3 (`make
signoff` from clean checkouts, figures of commit fc15471, record
`runs/s3-full-pass.rst`): it reached a routed and streamed database and ran
the whole sign-off command and the project's own checks on it, on a route
that its detailed router left with 36,901 violations. Trials P14 to P17
(`runs/p16-global-route.rst`) then found the causes of that route's
congestion and removed them. P17, at commit 03cfced, routes globally with no
overflow (S3: 700), meets setup at SS (+0.3 ps) and hold at FF (+10.1 ps)
after repair at global route (S3: -50.5 and -15.0 ps), and has 52,660 cells
there (S3: 56,738). P16's detailed route came down from 51,261 violations
after the first round to 2,238 after the tenth, nearly all in one spot where
the gap between banks 1 and 2 meets the map band. P17 widens that gap, and
its detailed route ended clean: 45,605 violations after the first round and
none after the thirteenth, in 54 minutes at 14 threads. No stage after
detailed routing had ended on the new placement when this state was
recorded.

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

Figures come from the run named in the last column (records in `runs/`).
S3 is `make signoff` in fresh clones with empty `build/` folders: the stages
to global route at commit 2b2ff80 with 8 threads, detailed routing at commit
805cde7 with 5 threads (`ROUTE_THREADS=5`), and the final stage, views,
sign-off command and own checks at commit fc15471 (`make -j3 signoff
THREADS=8 ROUTE_THREADS=5 RECORD=1`); each stage's inputs are the same in
those commits up to the one it ran at, so every S3 figure is that of commit
fc15471. `.ci/run` (`make ci`) passed on a clean checkout of commit
03cfced, the last change of code in this state, with an empty `HOME`
(17 minutes). There is
one level, so the flat timing of the sign-off command is the sign-off
timing. The macro has a typical-only Liberty view, so every timing figure
that includes a macro path is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, 800 MHz at SS | setup met (uncertainty 37 ps, 5% OCV) | sign-off on the extracted two-round route: -106.7 ps at SS, 768 of 10,299 endpoints (estimate). At global route after repair: +0.3 ps in P17, -50.5 ps in S3 | S3, P17 |
| Hold at SS and FF | met | sign-off: +5.2 ps SS, -1.8 ps TT, -4.8 ps FF (10 endpoints, estimate). At global route after repair: +21.7 ps SS, +10.1 ps FF in P17 | S3, P17 |
| Sustained rename rate | 3.2 G renames/s | 3.2 | S3 (sign-off `bench`, `+test=workload`) |
| Operand reads per cycle | 8 | 8.0 | S3 |
| Allocations per cycle | 4 | 4.0 | S3 |
| Placed cells | about 50,000 | 49,664 after placement, 52,045 after the clock tree, 52,660 at global route (without taps and fill); S3: 50,200, 53,966 and 56,738 | P17, S3 |
| Outline | 4:1 at 52% starting utilization | core 242.8 x 60.8 um (aspect 4.00), 52.0%; 64.0% at the end | S3 (`check-outline`) |
| Macro clock advance | about 30 ps at FF | 24.7 to 28.0 ps | S3 |
| Related clocks | aclk timed with clk | aclk leaves 262 ps before clk at SS in S3; 6 ps apart in P13 after the aclk root delay | S3, P13 |
| Vt mix | SLVT at most 32% of cells | 1.7% | S3 (`check-vt`) |
| Static IR drop | within 3% per rail | sign-off: 1.49%; flow before routing: 2.32% VDD, 2.17% VSS (20% toggle rate, 3 mW a macro above Liberty) | S3 |
| Power at TT | reported | 79.2 mW, of which 60.2 mW in the macros (estimate: typical-only macro view) | S3 |
| Routing | signals on M1 to M7, clean | P17: no global route overflow, and no router violation after 13 rounds (54 minutes at 14 threads); no GDS yet. S3: overflow 700, 36,901 violations after two rounds, 846 shorts in the GDS | P17, S3 |
| DRC and LVS | no class beyond a stock block's | drc fails (1,069 markers in classes that stock blocks do not have, on 36 of 175 windows); lvs fails on the 846 shorts, other items pass | S3 |
| Scan | eight chains shift intact | pass on the final netlist (679 or 680 flops on clk, 66 on aclk, each chain in 1,364 to 1,365 bits) | S3 (`scan-shift`) |
| Parasitic correlation | wire capacitance per layer class within 10%, 90% of nets over 20 um within 15% | fails with the platform's RC: M2-M3 -0.3%, M4-M5 -15.6%, M6-M7 -17.8%, 41.2% of nets; the fit now in the set-up gives +0.6% and 91.4% on the same nets | S3 (`check-parasitics`, `fit_rc.tcl`) |
| Stage margins | endpoints that met 90 ps at placement and 60 ps after the tree meet at the end | fails, to -43.2 ps | S3 (`check-margins`) |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95.0% (19 of 20) | S3 |
| Coverage | 90% of lines and branches | 99.7% lines, 98.5% branches | S3 |
| Gate-level simulation | bench passes on the netlists | 20 of 20 items pass | S3 |
| Structure, equivalence, RTL comparison | pass | pass, pass, pass (the only rtl item that fails is the stale pending row, now removed) | S3 |
| Whole sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL`: 20 checks pass; rtl (stale row), routing, drc, lvs, slack, clocks and electrical fail; lock is not applicable in a clone without the lock beside it | S3 |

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
  one commit gives one netlist (commit 9c5dea5; S4's synthesis predates it).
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
- The ECO stage runs no round. On S4 the reroute of one round's 393 changed
  nets stalled at 3,995 violations, in the rename and retire fences, from
  its fifth router round to its twentieth (`runs/s4-full-pass.rst`), and the
  cause is not found. The timing and slew misses of S4 are therefore those
  of the routed database, without repair on extracted wires.
- Long nets miss the correlation target (69.8% within 15%, against 90%). No
  set of unit values can reach it, since the global route's lengths and the
  extracted capacitance per um each spread by about 15%
  (`runs/p17-eco.rst`).
- The unit RC fit brought the estimate to the extracted mean, and with it
  the margin that S3's values had given: S4 extracted -84.1 ps of setup and
  1,361 slew violations before the ECO, against P17's -46.5 ps and 258. The
  stages before routing now need a margin of their own.
- Hold repair still makes more than half of the added cells. The largest
  share sits on the 81 port registers of each allocator, whose gated leaves
  arrive up to 22 ps after the mean clock arrival that the input budgets
  count from.
- `repair_design` passes over one rename stage net with an input tied low
  through a constant port, at every stage; the ECO stage buffers such nets.
- Mutant 23 of the sliced map shows only when two ports write one tag in a
  cycle, which the interface forbids, so no legal test reaches it.
- A flush presented in the last recovery cycle holds `dec_ready` low one
  more cycle. The interface description lets `dec_ready` rise from cycle 5
  of a recovery without requiring it, and no target counts it.
- Release 1.0 is not made: it needs a `make signoff` from a clean checkout
  of the final commit, which takes longer than the rest of this session.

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
| `make eco` | repair on the extracted routed database, with the block's own edits, rerouting what changed |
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
commit 9c5dea5, so runs before it do not repeat.
`ROUTE_THREADS` (`THREADS` by default) sets the threads of detailed routing
alone, and is part of that stage's stamp only.
