# Oughterard-REN rename unit

`rename_unit` is the integer rename and late-allocation unit of one core of an
application processor. Each cycle it renames four micro-ops onto virtual tags,
gives four results a physical register only when they are written back,
turns eight source tags into 64-bit operands and releases the tags and
registers of four retiring micro-ops. It is built on ASAP7 at 800 MHz as a 4:1
strip with eight fakeregfile_64x64 macros, two for each of the four register
banks, and the map in flops.

![Cells by unit on the final database, run S8](runs/s8-final.png)

Colours: register map blue, rename stage and tag free list green, retire
stage (commit map) purple, the four bank allocators orange, operand read
cyan, AXI4-Lite registers, event counters and reset control yellow, the
register file macros red, and every other cell grey (port, repair and hold
buffers, the clock tree, taps and fill). S8's 59 hold buffers took the
place of fill and do not show at this scale, so S7's picture is the same.

The block is **signed off** with its own hold margin: on run S8 the sign-off
command gives `SIGNOFF PASS` (29 checks pass, five not applicable), with
hold at FF of +7.9 ps judged against the configuration's goal of at least 6 ps,
and the release bars (`signoff run --release`) give `SIGNOFF PASS` as well
(30 checks pass, `record` among them, and four not applicable). Release 1.2 is commit 1742439 (tag `v1.2`), and its
figures come from run S8 (record `runs/s8-release.rst`): `make signoff
THREADS=8 ROUTE_THREADS=14 RECORD=1` in a fresh clone with the locked limits
beside it, then `signoff run signoff/rename_unit.toml --release` on the same
build. One of the project's own checks misses its target and stands in
`signoff/pending`: the parasitic correlation of long nets (66.2% within 15%,
against 90%).

The ECO stage now adds cells after routing and reroutes them to no router
violation (commit 1742439). On S7's routed database, which S8 shares, it
swaps Vt for setup (15 cells), slew (1) and hold (44 cells slower), then adds
59 hold buffers in two rounds, each rerouted clean in four router rounds;
the flow's hold at FF goes from +2.4 to +10.1 ps and setup at SS from -10.2
to +17.7 ps. Trials E1 to E6 (`runs/e1-eco-trials.rst`) show where the
reroute's time goes and why the stage is built this way.

Release 1.1 (commit 6d152f7, tag `v1.1`, run S7) signed off with hold at FF
of +0.4 ps. Release 1.0 (commit 1a0a4bd, tag `v1.0`, run S5) went out
`SIGNOFF OPEN`, with 12 pins up to 10.4 ps over the 320 ps slew limit at SS.

Two changes before S5 made the timing close (commits 49cdf8c and bbe3516).
The repair before routing works to margins: nets are split at 32 loads, slew
and capacitance are repaired 20% inside their limits, and setup 20 ps beyond
zero after the clock tree and 25 ps at global route. The ECO stage swaps
cells on the paths that still fail setup to a faster Vt, which changes no
wire: on S7, as on S5 and S8, it swapped 15 cells and took setup from
-10.2 ps to +19.7 ps.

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

Figures come from run S8 (record `runs/s8-release.rst`): `make signoff
THREADS=8 ROUTE_THREADS=14 RECORD=1` at commit 1742439 in a fresh clone with
the locked limits beside it, whose `build/` copy of S7's stages let make
keep every stage up to detailed routing (their input stamps equal S7's) and
run the ECO stage, the final stage, the views, the sign-off command and the
own checks anew; the release bars then ran on the same build. Figures of the
stages up to global routing are therefore S7's, which repeat S5's to the
last digit at these thread counts (S6 repeated them to global routing). `.ci/run` (`make ci`)
passed on a clean checkout of commit 1742439 with an empty `HOME` (`ci: 6
passed, 0 failed`, 26 min);
later commits change only documents, records and the trial scripts'
headers. There is one level, so the sign-off command's flat timing is the
sign-off timing. The macro has a typical-only Liberty view, so every timing
figure that includes a macro path is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, 800 MHz at SS | setup met (uncertainty 37 ps, 5% OCV) | +17.7 ps (estimate); -10.2 ps extracted before the ECO's 15 setup Vt swaps, +25.2 ps at global route | S8 |
| Hold at SS and FF | met | +7.9 ps at FF in both modes (input port `wb_tag[3]`), +19.7 ps at SS; the goal of at least 6 ps at FF passes | S8 |
| Sustained rename rate | 3.2 G renames/s | 3.2 | S8 (sign-off `bench`, `+test=workload`) |
| Operand reads per cycle | 8 | 8.0 | S8 |
| Allocations per cycle | 4 | 4.0 | S8 |
| Placed cells | about 50,000 | 51,490 after placement, 54,242 after the clock tree, 54,679 at global route, 54,738 after the ECO (without taps and fill); 45,964 synthesized | S7's stages, S8 |
| Outline | 4:1 at 52% starting utilization, die at most 15,441 um2 | core 242.838 x 60.750 um, die 15,440 um2; 63.5% at the end | S8 (`check-outline`, goal `die_area_um2`) |
| Port register skew | at most 62.5 ps | 37.7 ps (0 of 1,592 port registers over) | S8 |
| Clock slew at TT | at most 60 ps | 48.6 ps | S8 |
| Slew, capacitance | Liberty limits | met; worst slew 309.2 ps at SS (limit 320), worst capacitance 16.3 fF (limit 23.0) | S8 |
| Vt mix | SLVT at most 32% of cells | 0.6% | S8 (`check-vt`) |
| Static IR drop | within 3% per rail | sign-off 1.51% (VSS 1.34%); 2.17% before routing | S8 |
| Power at TT | reported | 78.1 mW on the workload (estimate: typical-only macro view) | S8 |
| Routing | signals on M1 to M7, clean | no overflow; no router violation after 28 rounds (10,946 s at 14 threads, S7) and after each ECO reroute (four router rounds each); sign-off routing passes | S7, S8 |
| ECO | changes only what an ECO may | `frozen` passes against the routed database: 59 cells added, 60 resized (Vt), none moved or removed, 134 nets rerouted | S8 |
| DRC and LVS | no class beyond a stock block's | pass, no violation outside the stock classes; LVS no short and no open | S8 |
| Scan | eight chains shift intact | pass on the final netlist | S8 (`scan-shift`) |
| Parasitic correlation | per layer class within 10%, 90% of nets over 20 um within 15% | classes +4.6%, -4.9%, -1.2% (fitted on P17); long nets 66.2%, fails | S8 on S7's route (`check-parasitics`) |
| Stage margins | endpoints that met 90 ps at placement and 60 ps after the tree meet at sign-off | all 15,522 meet | S8 (`check-margins`) |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95.0% (19 of 20) | S8 |
| Coverage | 90% of lines and branches | 99.7% lines, 98.5% branches | S8 |
| Whole sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`: 29 checks pass, five are not applicable (`record` among them, since the run wrote `runs/signoff.csv`) | S8 |
| Release bars | `signoff run --release` | `SIGNOFF PASS`: 30 checks pass (`record` among them, against the figures that the sign-off wrote), four not applicable | S8 |

Stage times in seconds: floorplan 78, global placement 329, repair 137,
detailed placement 145, clock tree 531, global route 386 and detailed route
10,946 (S7's, kept in S8); ECO 3,275 and final 298 (S8); synthesis is not
timed by the flow. In S8 the ECO, final, views, sign-off command and own
checks took from 04:37 to 06:06 UTC, and the release bars from 06:06 to
06:26 UTC.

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
- Sign-off: `SIGNOFF PASS` on S8 (make signoff at commit 1742439), with
  the hold goal of 6 ps at FF judged by the sign-off command.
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

Open:
- S7's detailed route, which S8 keeps, took 28 rounds and 10,946 s at 14
  threads (S5: 10,630 s), against S4's 22 and 4,613 s, and the ECO's
  reroutes slow down in the same windows. From the eleventh round on each
  round took 7 to 23 minutes on one hot spot of commit map nets at x = 40 to
  45 um, y = 20 to 25 um, where 61 of the 163 cells are repair buffers at
  84% local cell area (`runs/s5-full-pass.rst`). The hot spot is made in the
  repair stage: the window holds 97 cells at 52% of its area after global
  placement and 152 at 79% after repair, which adds 55 buffers there without
  spreading the cells around them (`runs/s8-release.rst`). Trial H1, which places repair's
  buffers again by an incremental global placement, is recorded there; it
  was not taken through detailed routing, and the aim of detailed routing
  under an hour is not met.
- S4's ECO stall (3,995 violations from the fifth router round on) did not
  repeat on S7's route with the same kind of round (trial E4: no violation
  after 12 router rounds), so its cause stays unproved; a second router call
  in one session and guides renewed under old wires were ruled out as
  causes here (`runs/e1-eco-trials.rst`).
- Long nets miss the correlation target (66.2% within 15% on S7, against
  90%). No set of unit values can reach it, since the global route's lengths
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
figure. Detailed routing under an hour is an aim of the flow, not a check,
and one trial (H1) is all that has been tried against it.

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
| `make cut-crossings`, `make cell-growth` | nets across cuts of the global route by layer and bus, and cells added by stage, type and unit |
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
