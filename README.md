# Oughterard-REN rename unit

`rename_unit` is the integer rename and late-allocation unit of one core of an
application processor. Each cycle it renames four micro-ops onto virtual tags,
gives four results a physical register only when they are written back,
turns eight source tags into 64-bit operands and releases the tags and
registers of four retiring micro-ops. It is built on ASAP7 at 800 MHz as a 4:1
strip with eight fakeregfile_64x64 macros, two for each of the four register
banks, and the map in flops.

![Cells by unit on the final database, run S13](runs/s13-final.png)

Colours: register map blue, rename stage and tag free list green, retire
stage (commit map) purple, the four bank allocators orange, operand read
cyan, AXI4-Lite registers, event counters and reset control yellow, the
register file macros red, and every other cell grey (port, repair and hold
buffers, the clock tree, the 22 spare clusters, taps and fill).

Release 1.4 (commit 8df5e10, tag `v1.4`, run S13, record
`runs/s13-release.rst`) is the block's signed-off release: `SIGNOFF PASS`
from the sign-off command and from the release bars, with hold at FF of
+10.1 ps against the configuration's goal of 6 ps and setup at SS of
+6.5 ps. Its RTL (commit b3121f0) mends three faults of release 1.3: the
picked-tag buffer refills on the room left after the cycle's take, so groups
of fewer than four destinations no longer halve the rename rate; an `rst_n`
assertion one to three cycles after a release enters reset four edges after
capture, as the interface's table gives; and `axi_bvalid` and `axi_rvalid`
fall from the `aclk` cycle after `aresetn` edge 0. Each has a bench run that
fails on release 1.3's RTL and passes on release 1.4's. Run S12 (record
`runs/s12-release.rst`) laid the same RTL out and failed sign-off on a late
gated clock branch in the operand read, a clock leaf across a macro, two
slew pins on long nets and one ECO cell moved by a site. The clock tree
stage now hangs the macro clock buffers only on nets that drive tree
buffers, at most two a net, and moves flops off a leaf whose buffer stands
beyond a macro. The ECO stage splits long wires that stay over the slew
limit and keeps every start cell in place. S13 then passed.

Release 1.3 (commit e7fe166, tag `v1.3`, run S11, record
`runs/s11-release.rst`) was signed off before it. The metal-only trial M2
(`runs/m2-spare-eco.rst`) put one spare inverter pair into a net of S11's
final database and rerouted only the four changed nets, to no router
violation; its trial sign-off keeps `base_layers` and `logic` frozen against
the final database and passes. It was not run on S13's.

Releases 1.0 (1a0a4bd, `v1.0`), 1.1 (6d152f7, `v1.1`), 1.2 (1742439,
`v1.2`, run S8) and 1.3 stay buildable from their commits.

## Targets against results

The table's figures come from run S13 (record `runs/s13-release.rst`):
`make signoff THREADS=8 ROUTE_THREADS=14 RECORD=1` in a clone of commit
d4fdd25 with the locked limits beside it, on a copy of S12's build, so that
the stages up to detailed placement, whose inputs S13 did not change, are
S12's databases by their content stamps, and the clock tree and every stage
after it were built in S13. The sign-off
command's first run failed only on the four rows that S12's misses had left
in `signoff/pending`, since nothing failed under them. With the rows gone
(commit 8df5e10), `signoff run signoff/rename_unit.toml --record` and
`signoff run signoff/rename_unit.toml --release` on the same build gave
`SIGNOFF PASS` (29 and 30 checks passed, 15 min each, side by side). `runs/signoff.csv` holds S13's figures.
Run S14 rebuilt commit 94a8a0b from an empty `build/` in a fresh clone
(`make signoff THREADS=8 ROUTE_THREADS=14`, then the release bars): every
stage report and the final netlist and DEF equal S13's, both runs of the
command gave `SIGNOFF PASS` (30 passed), and `make signoff` ended with exit 0.
`.ci/run` (`make ci`) passed on a clean checkout of commit 0b570eb with an
empty `HOME` (`ci: 6 passed, 0 failed`, 12 min), and on ca4426b and 8df5e10
before it. There is
one level, so the sign-off command's flat timing is the sign-off timing. The
macro has a typical-only Liberty view, so every timing figure that includes
a macro path is an estimate. S13 ran on a machine about a fifth slower than
S11's (the same detailed placement took 88 s against 72 s).

| Target | Specification | S13 (release 1.4) | S11 (release 1.3) |
|---|---|---|---|
| Core clock, 800 MHz at SS | setup met (uncertainty 37 ps, 5% OCV) | +6.5 ps | +0.4 ps (estimate) |
| Hold at SS and FF | met, goal at least 6 ps at FF | +10.1 ps at FF, +11.2 ps at SS; goal passes | +9.9 ps at FF, +28.2 ps at SS |
| Sustained rename rate | 3.2 G renames/s | 3.2 on the bench's stream of mixed destination counts (release 1.3's RTL on it: 2.479) | 3.2 on four-destination groups only |
| Operand reads, allocations per cycle | 8 and 4 | 8.0 and 4.0 | 8.0 and 4.0 |
| Placed cells | about 50,000 | 51,745 after placement, 53,409 after the clock tree, 53,993 at global route, 54,003 after the ECO (352 spares among them) | 51,927, 53,584, 54,204, 54,231 |
| Outline | die at most 15,441 um2 | 15,440 um2; 63.5% at the end | 15,440 um2; 63.8% |
| Port register skew | at most 62.5 ps | 61.4 ps at SS (allocator 2's data registers) | 39.2 ps |
| Clock slew at TT | at most 60 ps | 47.5 ps | 46.2 ps |
| Slew, capacitance | Liberty limits | met; 312.2 ps (limit 320), 18.0 fF (limit 23.0) | met; 315.6 ps, 19.0 fF |
| Vt mix | SLVT at most 32% | 0.8% (433 of 54,003 cells) | 1.2% |
| Static IR drop | within 3% per rail | 1.51% (VSS 1.33%) | 1.54% (VSS 1.34%) |
| Power at TT | reported | 78.3 mW on the workload (estimate) | 78.0 mW |
| Detailed routing | clean, under an hour at 14 threads | clean after 17 rounds, router 2,381 s (39 min 41 s) | clean after 17 rounds, 2,080 s on a faster machine |
| ECO | changes only what an ECO may | `frozen` passes: 10 cells added, 5 Vt swaps, none moved, 21 nets rerouted | passes: 27 added, 15 swaps, 69 nets |
| Spare cells | clusters in every unit's region | 22 clusters of 16 cells, 352 cells, 45.5 um2; median cell 12.3 um from a cluster, farthest 33.5 um | 22 clusters, 352 cells |
| Metal-only change | base layers unchanged | not run on S13 | trial M2: 4 nets rerouted, router 6, 0; passes |
| DRC and LVS | no class beyond a stock block's | pass | pass |
| Scan | eight chains shift intact | pass, all eight chains | pass |
| Parasitic correlation | 90% of nets over 20 um within 15% | 63.9%, fails (in `signoff/pending`); layer classes within 5.1% | 63.8%, fails |
| Stage margins | endpoints that met the margins meet at sign-off | all 15,302 meet | all 15,453 meet |
| Mutants, coverage | 85% and 70%; 90% | 96.7%, 95.0%; 99.7% lines, 98.6% branches | 96.7%, 95.0%; 99.7%, 98.5% |
| Whole sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` (29 passed), release bars `SIGNOFF PASS` (30 passed) | `SIGNOFF PASS` (29 passed), release bars (30 passed) |

S12 (record `runs/s12-release.rst`) laid the same RTL out at commit
2ceca9f and failed sign-off on `electrical` (two slew pins, 331.2 and
330.0 ps), `frozen` (one ECO cell moved by a site) and `clocks` (port skew
128.7 ps, clock slew 111.0 ps at TT). S13 passes all three.

Stage times of S13 in seconds: clock tree 358, global route 403, detailed
route 2,381, ECO 895 and final 135; the stages before the clock tree are
S12's (floorplan 58, global placement 261, repair 152, detailed placement 88).
The views, the sign-off command and the own checks took about an hour more.

## Status

Closed:
- The three RTL faults of release 1.3 that release 1.4 mends (commit
  b3121f0), each with a bench run that fails on release 1.3's RTL: the
  workload run measures renames and reads on a stream of mixed destination
  counts and allocations on four-destination groups after a group of fewer
  (release 1.3: 2.479 G renames/s and 2.0 allocations per cycle), the `rate`
  run needs one group a cycle after groups of 0 to 3 destinations (release
  1.3: 16 groups in 32 cycles), `reset_core` asserts `rst_n` one, two and
  three cycles after a release, and `reset_axi` drops waiting responses at
  `aresetn` edge 0. The bench passes on release 1.4 (twelve runs; mutants
  96.7% and 95.0%, coverage 99.7% of lines and 98.6% of branches).
- Block specification, interface description, integration guide and design
  review table (`doc/`), with each review case tied to its run. The
  specification's floorplan, clock tree and power grid sections describe the
  flow as it builds them, with their sizes derived, and hold the correlation
  table.
- Full-size RTL with the macro model, and the sliced map proved equal to the
  frozen one; the self-checking testbench with its reference model (twelve
  runs, `BENCH PASS`), among them `reset_core_ports` and `reset_axi`,
  which take the ports through each reset window and into the first cycle
  after each reset; mutants, coverage and the four-state reset run in CI.
- The project's own Tcl flow from synthesis to GDS and the hand-off views,
  with a database saved after each stage. Synthesis sorts the design, so that
  one commit gives one netlist (commit 505df6b, after S4; S4's synthesis predates it).
- Sign-off of release 1.4: `SIGNOFF PASS` on S13 (make signoff, then the
  sign-off command and the release bars on the same build at commit
  8df5e10), with the hold goal of 6 ps at FF judged by the sign-off command.
  Release 1.3 was signed off on S11 (commit e7fe166) and release 1.2 on S8
  (commit 1742439).
- Timing: setup and hold pass at sign-off on S13, and every endpoint that
  met its placement and clock tree margins meets at sign-off (15,302).
- The port budgets: the clock tree and global route stages read the
  constraints once the wires are estimated, so that the input and output
  budgets count from the register nearest the mean clock arrival on those
  wires, as sign-off counts on the extracted ones. Up to S10 the global route
  counted from a register 27.7 ps after the mean (trial G1), and extraction
  read the input ports' hold 32 ps (S9) and 27 ps (S10) worse than the
  global route; in S11 it read 5.7 ps worse.
- The ECO stage adds cells after routing: Vt swaps for setup, slew and hold
  ahead of the rounds, hold buffers with two free sites each, and a reroute
  of the changed nets that must end with no router violation (S13: 10 hold
  cells, 20 nets, four router rounds; S11: 27 HB4xp67 hold cells, 54 nets).
  Every cell of the start stays locked during the round's legalization, and
  a resized cell that does not fit in place gets its former master back. The
  sign-off command's `frozen` check compares the final database with the
  routed one, so that the stage is seen to change only what an ECO may.
- S10's ECO failure, 139 router markers beside 351 hold buffers in the
  south edge band: its cause was the port budgets above, and hold repair now
  uses the kit's HB delay cells, which took the tree's hold cells from 1,750
  to 804 on the same placement (trial G2).
- S9's clock slew failure at TT (133.5 ps on one leaf that crossed bank 1's
  macros): the clock tree stage moves each flop over 20 um from its leaf
  buffer to a nearer leaf (commit c300e78); S11's worst clock pin reads
  46.2 ps at TT.
- S12's clock failures: eight macro clock buffers on one net ahead of two
  operand gates (port skew 128.7 ps) and a leaf that drove seven flops
  beyond a macro (111.0 ps of clock slew at TT). The macro buffers now hang
  only on tree nets that drive tree buffers, at most two a net, and the move
  of far flops counts each macro in between as a 20 um detour (commit
  de4a048). S13 reads 61.4 ps of port skew at SS and 47.5 ps of clock slew
  at TT.
- Slew and capacitance: the ECO stage's slew Vt swap took S5's 12 pins over
  the slew limit to none with one swap (S7 and S8). S12's two pins on long
  nets do not recur on S13 (worst 312.2 ps). The ECO stage now gives loads
  that stay over the limit after `repair_design` a buffer halfway from their
  driver, which cleared S12's two pins on the estimate of its ECO database.
- A clean route: in S7, as in S5, the global route has no overflow and the
  detailed router ends with no violation after 28 rounds.
- The unit RC fit on the global route's own lengths (fitted on P17, checked
  on S4, S5 and S7): every layer class lies within 10% of OpenRCX on S7.
- The project's own checks. Each rejected its bad input when it was written,
  and `make checks-fail-all` repeats that.
- The causes of S3's congestion, found and removed in trials P14 to P17
  (`runs/p16-global-route.rst`).
- The detailed routing hot spot of the retire stage, found at its cause and
  removed (`runs/h2-hot-spot.rst`): 48 committed map select gates, each of
  14 to 17 loads, sat side by side, and repair packed 55 buffers beside them.
  The repair stage now places its new cells again by an incremental
  placement. In S11 the old window held 62.6% of its area at global route
  (S7: 84.2%), and rounds 10 to 16 took 4 minutes (S7's rounds 10 to 27,
  2 hours, on the slower machine).
- Spare cells: 22 clusters of 16 cells on a 30 by 20 um grid, fixed on their
  sites, with their spacing derived in the specification and their list in
  the integration guide (`make spare-report`). A metal-only change that uses
  two of them reroutes to no violation with the base layers unchanged
  (trial M1 on S9, trial M2 on S11, the release's own base).

Open:
- Port skew passes by 1.1 ps at SS on S13 (61.4 ps against 62.5 ps). The
  worst registers are allocator 2's data registers, whose clock gate and
  allocator 3's take their clock through a delay buffer of the tree builder,
  behind a net (`delaynet_2_clk`) that carries two macro clock buffers.
  Keeping the macro buffers on the register tree alone was not tried.
- The ECO stage's far-wire buffer and its check of resized cells were not
  exercised on S13, whose ECO round had no pin over a limit and resized no
  cell. Both were run only on S12's ECO database outside the flow.
- Setup at SS is met by 6.5 ps on S13 (S11: +0.4 ps). The global route
  left +25.0 ps, and extraction read +6.6 ps before the ECO stage, on the
  path from the AXI block's `reserve_active` to the operand read.
  The ECO stage repairs setup only below zero. A larger setup margin at
  global route, or a setup repair to a margin in the ECO stage, was not
  tried.
- Detailed routing under an hour at 14 threads: S13's router took 2,381 s
  and S11's 2,080 s, both under the hour, but on machines about 1.5 and 1.7
  to 1.9 times as fast as S10's; at S10's machine speed they would have
  taken about 3,600 s and 4,000 s, as S10 did (4,111 s; S9 4,612 s). Three routed runs with the hot spot fixed (S9, S10,
  S11) show that the flow's changes alone do not bring it under an hour:
  the first route leaves about 50,000 markers over the whole block, mostly
  end-of-line rules on M2 to M4, and its first four rounds take 44 minutes
  on the slower machine (20 on S11's). Lowering the first route's markers
  was not tried.
- The south edge band beside the writeback ports still holds up to 98.3% of
  its area in cells at global route in S11, since the port registers' hold
  cells are now all placed before routing; the detailed router cleared it,
  and the ECO stage's 27 hold cells routed clean, but it is the block's most
  crowded place for a later ECO.
- A spare cannot serve a path with under about 60 ps of slack in metal
  alone, since it would need a Vt swap beside it (review case L5).
- The spare tie nets are created under their tie cells' names and renamed in
  the final stage, and the frozen check starts from a renamed copy of the
  routed database. The name should be given at creation, which needs a
  rebuild from global placement.
- S4's ECO stall (3,995 violations from the fifth router round on) did not
  repeat on S7's route with the same kind of round (trial E4: no violation
  after 12 router rounds), so its cause stays unproved; a second router call
  in one session and guides renewed under old wires were ruled out as
  causes here (`runs/e1-eco-trials.rst`).
- Long nets miss the correlation target (66.2% within 15% on S7, 66.3%
  on S9, 63.8% on S11 and 63.9% on S13, against 90%). No set of unit values can reach it, since the global route's lengths
  and the extracted capacitance per um each spread by about 15%
  (`runs/p17-eco.rst`).
- Hold repair still makes about half of the cells added after placement
  (S11: 804 at the tree, 275 at global route and 27 in the ECO stage, of
  2,304). The largest share sits on the 81 port registers of each allocator,
  whose gated leaves arrive up to 22 ps after the mean clock arrival that the
  input budgets count from.
- `repair_design` passes over one rename stage net with an input tied low
  through a constant port, at every stage. The global route stage now
  buffers such nets (S7 buffered one, as S5).
- Mutant 23 of the sliced map shows only when two ports write one tag in a
  cycle, which the interface forbids, so no legal test reaches it.
- A flush presented in the last recovery cycle holds `dec_ready` low one
  more cycle. The interface description lets `dec_ready` rise from cycle 5
  of a recovery without requiring it, and no target counts it.

Every miss of a sign-off or own check stands in `signoff/pending` with its
figure. Detailed routing under an hour is an aim of the flow, not a check.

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
| `make eco` | extraction of the routed database; Vt swaps on the paths that fail setup, on the drivers of nets over the slew limit and, slower, on the paths under the hold margin; then up to two rounds of repair with new cells (hold buffers, and only where a figure fails, slew and setup repair) with the block's own edits, each legalized among locked cells and rerouted to no violation; Vt swaps again on what still fails |
| `make check-parasitics`, `make fit-rc` | the correlation check on the routed database, and the unit RC fit from its net table (`FIT_RUN` names the run in the generated file) |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, SDC of each mode) in `build/flow/views/`, each read back by its consumer |
| `make cut-crossings`, `make cell-growth`, `make cell-density` | nets across cuts of the global route by layer and bus, cells added by stage, type and unit, and local cell area in 5 um windows by stage |
| `make spare-report` | the spare clusters of the final database, checked as placed, tied and dont_touch, and the distance of each cell to its nearest cluster |
| `make equiv-map` | proves the sliced map equal to the frozen map of commit 7443591 |
| `make checks-fail-all` | shows that each own check rejects its bad inputs |
| `make bench`, `make mutants`, `make coverage` | one sign-off group at a time |
| `make model` | the two Murphi protocol models (outside CI) |
| `make picture` | a picture of a stage's database (`PICTURE_CONGESTION` for the congestion map) |
| `make spare-eco`, `make spare-eco-signoff` | the metal-only spare-cell ECO on the final database (`scripts/spare_eco.tcl`: a spare inverter pair put between a net's driver and one load, only the changed nets rerouted, results in `build/spare_eco/`), and its trial sign-off (`signoff/rename_unit_spare_eco.toml`); `make spare-eco-dev` runs both on a development base with one cluster of spares (`tests/cases/spare_eco_base.tcl`) |

`scripts/eco_trial.tcl` (a reroute trial on a routed database),
`scripts/route_markers.py` (a summary of the router's markers) and
`scripts/eco_window.tcl` (a picture of one window with its markers) made the
records of the ECO trials; each says in its header how it is run. The
metal-only spare change (`make spare-eco`, `make spare-eco-signoff`) last ran
on S11's final database, at commit 50fbc7c, and not on S12's or S13's.

`build/` holds every result. Make it a link to a folder under `/var/cache`
on a working machine. Every stage reruns when the content of its inputs
changes. `THREADS` (8 by default) is part of each stage's stamp, so that runs
repeat at one thread count, and a different count rebuilds from the
floorplan. Synthesis gave a different order of wires in each run until
commit 505df6b, so runs before it do not repeat.
`ROUTE_THREADS` (`THREADS` by default) sets the threads of detailed routing
alone, and is part of that stage's stamp only.
