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
- Block specification, interface description and design review table
  (`doc/`), with each review case R1 to R14 tied to its run.
- Full-size RTL with the macro model, and the sliced map proved equal to the
  frozen one; the self-checking testbench with its reference model (ten
  runs, `BENCH PASS`, with a sweep of every map entry); mutants, coverage and
  the four-state reset run in CI.
- The first whole pass: S3 ran every stage to a routed, filled, extracted
  and streamed database, the hand-off views (LEF, Liberty at SS and FF each
  in a session of its own, SDC without driving cells) and the whole sign-off
  command in both modes at every corner, with every group, beside the
  project's own checks (IR drop before routing, scan shift on the final
  netlist, four-state run, Vt share, outline, stage margins, parasitic
  correlation). `make signoff` rebuilds it from a clean checkout.
- The project's own Tcl flow: floorplan with the map registers in tag order
  and the macro tie cells beside their pins, power grid, scan insertion and
  stitching, placement in fences, clock tree with the macro clock advance
  and, from commit 8f67473, the aclk root delayed to meet clk, global route
  with repair on its parasitics, detailed routing on M2 to M7 for a set
  number of rounds, and the final stage (fill in every Vt, OpenRCX
  extraction, final netlist, KLayout stream-out). A database is saved after
  each stage.
- The first unit RC fit to OpenRCX, in the technology set-up (commit
  3df2fb5, from S3's routed nets).
- The project's own checks. Each rejected its bad input when it was written,
  and `make checks-fail-all` repeats that.
- The causes of S3's congestion, counted by `make cut-crossings` and `make
  cell-growth`, and removed in trials P14 to P17: the allocator of bank 1
  split across the strip, hold buffers on scan hops between clock leaves
  (chains are now restitched by leaf after the tree), and the map's one-hot
  lookup lines (now binary nibbles), and the operand select squeezed out of
  the middle pair gap (now 12 um wide). P17's global route has no overflow
  and meets setup and hold after repair, and its detailed route ends with no
  violation after 13 rounds.
- The hand-off views with a read-back of each by its consumer (`make views`,
  `make views-check-fails`), and the integration guide
  (`doc/integration.rst`).

Open:
- No stage after detailed routing has ended on P17's clean route, so timing
  on extracted wires, the clock and electrical checks, DRC, LVS, the unit RC
  fit on a clean route and the stage margins all stand at S3's figures.
- The scripted ECO stage (`make eco`, commit e3babb1) has run only on S3's
  unclean route. There its first round cleared hold at FF and most slew
  violations, but one router round on the changed nets left setup at
  -197.2 ps; its in-stage detailed route and a second round have not run.
- Hold repair still makes more than half of the added cells (1,624 of 2,996
  after placement in P17). The largest share sits on the 81 port registers
  of each allocator, whose gated leaves arrive up to 22 ps after the mean clock
  arrival that the input budgets count from.
- Mutant 23 of the sliced map shows only when two ports write one tag in a
  cycle, which the interface forbids, so no legal test reaches it.
- Results and reads are decided in their cycle 1, so the windows in which
  the writeback and operand read ports refuse or replay lead the core
  reset of the logic by one cycle. The interface description
  (`doc/interface.rst`, section Resets) now states this, and the bench runs
  `reset_core_ports` and `reset_axi_ports` present traffic on every port
  through each reset window, an access in the first cycle after each reset,
  and AXI4-Lite half writes and waiting responses across both resets (both
  pass). A flush presented in the last recovery cycle still holds
  `dec_ready` low one more cycle. The description lets `dec_ready` rise
  from cycle 5 of a recovery without requiring it, and no target counts it.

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
repeat exactly, and a different count rebuilds from the floorplan.
`ROUTE_THREADS` (`THREADS` by default) sets the threads of detailed routing
alone, and is part of that stage's stamp only.
