# Oughterard-REN rename unit

`rename_unit` is the integer rename and late-allocation unit of one core of an
application processor. Each cycle it renames four micro-ops onto virtual tags,
gives four results a physical register only when they are written back,
turns eight source tags into 64-bit operands and releases the tags and
registers of four retiring micro-ops. It is built on ASAP7 at 800 MHz as a 4:1
strip with eight fakeregfile_64x64 macros, two for each of the four register
banks, and the map in flops.

![Cells by unit on the final database, run S9](runs/s9-final.png)

Colours: register map blue, rename stage and tag free list green, retire
stage (commit map) purple, the four bank allocators orange, operand read
cyan, AXI4-Lite registers, event counters and reset control yellow, the
register file macros red, and every other cell grey (port, repair and hold
buffers, the clock tree, the 22 spare clusters, taps and fill).

Release 1.2 (commit 1742439, tag `v1.2`, run S8, record
`runs/s8-release.rst`) is the block's signed-off release: `SIGNOFF PASS`
from `make signoff` and from the release bars, with hold at FF of +7.9 ps
against the configuration's goal of 6 ps.

Release 1.3 is **not signed off**. It adds 22 clusters of spare cells for
metal-only changes and spreads the repair stage's new cells by an
incremental placement, which took detailed routing from 28 rounds and
10,946 s (S7) to 22 rounds and 4,612 s at 14 threads. Its run S9 (record
`runs/s9-release.rst`, commit 1ad67d3, every stage built from an empty
`build/`) gives `SIGNOFF FAIL` on one check: 10 of 4,881 clock pins exceed
the 60 ps slew limit at TT (133.5 ps at worst), on one clock leaf that the
incremental placement stretched across bank 1's macros. It is listed in
`signoff/pending` with its cause. Every other check passes (28 of 29 judged),
the hold goal among them (+10.0 ps at FF). The release bars were not run,
since they would fail on the same check, and no `v1.3` tag was made.

The clock tree stage now hangs each flop that lies over 20 um from its leaf
buffer on a nearer leaf (commit c300e78; 33 flops moved, S9's four among
them). Run S10 (record `runs/s10-release.rst`) built every stage from an
empty `build/` at that commit and routed clean in 14 rounds (router 4,111 s),
but its ECO stage stopped: 139 router markers stood beside the 351 hold
buffers that it put on input port paths, 102 of them in the south edge band
at 94 to 98% cell area, two more router passes over every net in them
(commit b0762ea) left the same 139, and a trial that kept the buffers out of
the band (E7) left 201. S10 reached no sign-off, so the clock
fix is not yet judged by it.
Releases 1.0 (1a0a4bd, `v1.0`), 1.1 (6d152f7, `v1.1`) and 1.2 stay buildable
from their commits.

The metal-only trial M1 (`runs/m1-spare-eco.rst`) put one spare inverter pair
into a net of S9's final database and rerouted only the four changed nets,
to no router violation; its trial sign-off keeps `base_layers` and `logic`
frozen against the final database.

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

Figures come from run S9 (record `runs/s9-release.rst`): `make signoff
THREADS=8 ROUTE_THREADS=14 RECORD=1` in a fresh clone with an empty `build/`
and the locked limits beside it, from synthesis to the ECO stage at commit
3790b24, then the final stage, the views, the sign-off command and the own
checks at commit 1ad67d3 on the same build (the commits between them change
only the final stage's net names and the frozen check's start, so make kept
the earlier databases). S9 is not signed off. `runs/signoff.csv` still holds
S8's figures, since S9's sign-off failed and S10 reached none. `.ci/run`
(`make ci`) passed on a clean checkout of commit c300e78 with an empty
`HOME` (`ci: 6 passed, 0 failed`, 17 min); the later commits change the ECO
stage, which CI does not run, and documents and records. There is one
level, so the sign-off command's flat timing is the sign-off timing. The macro has a typical-only
Liberty view, so every timing figure that includes a macro path is an
estimate.

| Target | Specification | S9 (release 1.3 candidate) | S8 (release 1.2) |
|---|---|---|---|
| Core clock, 800 MHz at SS | setup met (uncertainty 37 ps, 5% OCV) | +3.9 ps (estimate) | +17.7 ps |
| Hold at SS and FF | met, goal at least 6 ps at FF | +10.0 ps at FF, +22.1 ps at SS; goal passes | +7.9 ps at FF |
| Sustained rename rate | 3.2 G renames/s | 3.2 | 3.2 |
| Operand reads, allocations per cycle | 8 and 4 | 8.0 and 4.0 | 8.0 and 4.0 |
| Placed cells | about 50,000 | 51,927 after placement, 54,567 after the clock tree, 55,388 at global route, 55,711 after the ECO (352 spares among them) | 51,490, 54,242, 54,679, 54,738 |
| Outline | die at most 15,441 um2 | 15,440 um2; 64.3% at the end | 15,440 um2; 63.5% |
| Port register skew | at most 62.5 ps | 57.3 ps | 37.7 ps |
| Clock slew at TT | at most 60 ps | **133.5 ps, fails** (10 pins of one leaf) | 48.6 ps |
| Slew, capacitance | Liberty limits | met; 299.2 ps (limit 320), 19.0 fF (limit 23.0) | met |
| Vt mix | SLVT at most 32% | 1.2% | 0.6% |
| Static IR drop | within 3% per rail | 1.54% (VSS 1.34%) | 1.51% |
| Power at TT | reported | 78.6 mW on the workload (estimate) | 78.1 mW |
| Detailed routing | clean, under an hour at 14 threads | clean after 22 rounds, 4,612 s (1 h 17 min): the hour is missed | 28 rounds, 10,946 s (S7) |
| ECO | changes only what an ECO may | `frozen` passes: 323 cells added, 175 Vt swaps, none moved, 795 nets rerouted | passes |
| Spare cells | clusters in every unit's region | 22 clusters of 16 cells, 352 cells, 45.5 um2; median cell 12.3 um from a cluster, farthest 33.5 um | none |
| Metal-only change | base layers unchanged | trial M1: no cell changed, 4 nets rerouted, router 5, 0 | not run |
| DRC and LVS | no class beyond a stock block's | pass | pass |
| Scan | eight chains shift intact | pass, chains of 687 and 688 flops and 66 | pass |
| Parasitic correlation | 90% of nets over 20 um within 15% | 66.3%, fails (in `signoff/pending`) | 66.2% |
| Stage margins | endpoints that met the margins meet at sign-off | all 15,458 meet | all 15,522 |
| Mutants, coverage | 85% and 70%; 90% | 96.7%, 95.0%; 99.7% lines, 98.5% branches | same |
| Whole sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL`: 28 pass, `clocks` fails, five not applicable | `SIGNOFF PASS` |

S10 (commit c300e78 to detailed routing) repeats S9's databases to detailed
placement. Its clock tree has 54,530 cells (setup +16.7 ps at SS, hold
+9.8 ps at FF), its global route 55,212 cells with no overflow (setup
+24.3 ps, hold +9.9 ps), and its detailed route ends clean after 14 rounds in
4,111 s at 14 threads. Stage times of S10 in seconds, with CI running beside
the first three: synthesis 164 (file times), floorplan 80, global placement
356, repair 235, detailed placement 139, clock tree 657, global route 620,
detailed route 4,341; the ECO stage failed after 2,792 s, and again, with the
extra router passes, was stopped after 70 minutes.

Stage times of S9 in seconds: synthesis 147 (file times), floorplan 84,
global placement 352, repair 196, detailed placement 122, clock tree 518,
global route 508, detailed route 4,835, ECO 3,050 and final 239. The make
run took from 13:31 to 16:25 UTC to the end of the first final stage; the
sign-off command and own checks of the second pass took from 16:49 to
17:15 UTC.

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
- Sign-off of release 1.2: `SIGNOFF PASS` on S8 (make signoff at commit
  1742439), with the hold goal of 6 ps at FF judged by the sign-off command.
- Timing: setup and hold pass at sign-off on S8, and every endpoint that
  met its placement and clock tree margins meets at sign-off.
- The ECO stage adds cells after routing: Vt swaps for setup, slew and hold
  ahead of the rounds, hold buffers with two free sites each, and a reroute
  of the changed nets that must end with no router violation (S8: 59
  buffers, 118 nets, four router rounds in each of two rounds). The
  sign-off command's `frozen` check compares the final database with the
  routed one, so that the stage is seen to change only what an ECO may.
- Slew and capacitance: the ECO stage's slew Vt swap took S5's 12 pins over
  the slew limit to none with one swap (S7 and S8).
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
  placement. In S9 the old window held 62.6% of its area at global route
  (S7: 84.2%), and rounds 10 to 21 took 11 minutes (S7's rounds 10 to 27,
  2 hours).
- Spare cells: 22 clusters of 16 cells on a 30 by 20 um grid, fixed on their
  sites, with their spacing derived in the specification and their list in
  the integration guide (`make spare-report`). A metal-only change that uses
  two of them reroutes to no violation with the base layers unchanged
  (trial M1).

Open:
- Release 1.3 is not signed off. S9 fails the clock slew limit at TT on one
  leaf (10 pins, 133.5 ps against 60 ps): the incremental placement after
  repair moved four operand read flops and one retire flop into the 5.9 um
  gap between the macros of banks 0 and 1, and the tree hung them on a leaf
  whose buffer stands 30 um east across bank 1. Port register skew also rose
  to 57.3 ps (limit 62.5). The tree stage now moves such flops to a nearer
  leaf (commit c300e78), but S10, the rebuild with it, stopped in the ECO
  stage, so the sign-off has not judged the fix.
- The ECO stage cannot route hold buffers on the input port paths. In S10
  it put 351 of them on those paths (S9: 321), whose port registers sit in
  the 7 um band along the south edge, which the clock tree's own hold repair
  had already filled to 94 to 98% of its area; 139 router markers stood
  there and beside new buffers, and destroying the wires of every net in
  them twice left the same 139. Trial E7 kept the new buffers out of the
  band and still left 201 markers, 31 of them in the band: the rerouted nets
  cannot reach the pins there. The cause lies before routing: the input
  ports' hold, which extraction reads about 30 ps below the global route's
  estimate, is repaired only after routing, in the densest band of the
  block. Room in that band, or an earlier repair with that margin, is the
  next step; neither was tried.
- Detailed routing under an hour at 14 threads is missed: S10's router took
  4,111 s (S9 4,612 s). Its first four rounds alone take 43.6 minutes (S9
  42.5, S7 41.5), since the first route leaves about 50,000 markers over the
  whole block, mostly end-of-line rules on M2 to M4. Two routed runs with
  the hot spot fixed (S9, S10) miss it; lowering the first route's markers
  was not tried.
- S9's setup margin is +3.9 ps (S8: +17.7 ps). Extraction read hold on the
  input port paths 32 ps below the global route's estimate, and the ECO's 321
  hold buffers took the margin. S10 began its ECO at −25.2 ps of setup, +8.3 ps
  after five Vt swaps.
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
- Long nets miss the correlation target (66.2% within 15% on S7 and 66.3%
  on S9, against 90%). No set of unit values can reach it, since the global route's lengths
  and the extracted capacitance per um each spread by about 15%
  (`runs/p17-eco.rst`).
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
records of the ECO trials; each says in its header how it is run.

`build/` holds every result. Make it a link to a folder under `/var/cache`
on a working machine. Every stage reruns when the content of its inputs
changes. `THREADS` (8 by default) is part of each stage's stamp, so that runs
repeat at one thread count, and a different count rebuilds from the
floorplan. Synthesis gave a different order of wires in each run until
commit 505df6b, so runs before it do not repeat.
`ROUTE_THREADS` (`THREADS` by default) sets the threads of detailed routing
alone, and is part of that stage's stamp only.
