Rename unit design review
=========================

The plan of the rename unit was reviewed against its targets by working
concrete cases through it. Each row below is a case in which the plan failed,
with the fix now in the specification and the interface description, and the
run that covers it. The Result column records the outcome of that run.

The review also worked through these cases and found no fault: the same-cycle
bypass, a read one cycle after allocation, two retiring micro-ops with one
destination, a tag freed and handed out again, stale map entries of freed
tags, and a read and a write of one macro word at one edge.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - R = 1 with every bank at its reserve, and an instruction with two
       destinations at the head. The first micro-op takes the last reserve
       register of its bank. The second (sequence number H + 1) lies outside
       the window and is refused in every bank, so the instruction never
       retires, nothing is freed and the core hangs.
     - Serious
     - R runs from 4 to 16, since an instruction has up to four micro-ops and
       the window must hold all of the oldest one. A RESERVE write outside that
       range answers SLVERR and changes nothing.
     - ``model/messages.m``, runs ``messages-reserve-1`` (must deadlock)
       and ``messages-reserve-4`` (must pass). ``+test=reserve`` (every
       bank short at R = 16 and R = 4 with four-destination instructions at
       the head, some of which must retire while every bank is short),
       ``+test=axi`` (RESERVE writes of 0, 1, 3, 17 and 31 answer SLVERR)
     - Model: R = 1 deadlocks, R = 4 passes. Sign-off ``bench``:
       ``reserve`` passes with 147 (R = 16) and 123 (R = 4) instructions
       of two or more destinations retired while every bank was short,
       ``axi`` passes
   * - R2
     - R = 4 with free counts of 4, 0, 0 and 0, and RESERVE written to 16.
       Four micro-ops younger than the head now fall in the window and take
       the last registers of bank 0, and the head instruction is then refused
       in every bank.
     - Serious
     - The allocators use an effective depth, a ``clk`` register that follows
       a lower written depth at once and a higher one only when the free
       registers can back it, or at the end of a flush recovery. ``aresetn``
       resets only the written depth.
     - ``model/messages.m``, runs ``messages-raise-at-once`` (must
       deadlock) and ``messages-raise-new`` (must pass). ``+test=reserve``
       (RESERVE written to 16 with banks near empty), ``+test=reset_axi``
       (the effective depth follows ``aresetn`` down to 4)
     - Model: raise at once deadlocks, the rule passes. Sign-off
       ``bench``: ``reserve`` passes, R stays 4 at free counts 5 5 5 1,
       4 4 4 1, 5 5 5 4 and 4 5 5 5 with 16 written and rises once backed.
       ``reset_axi`` passes
   * - R3
     - The clock gates open only on functional enables, so while ``rst_n`` is
       low the gated map entries, both maps and the counters keep their old
       contents. After reset the tag free list shows tag 95 free while the
       speculative map still names it, and the tag gets two owners.
     - Serious
     - Every clock gate is held open while the logic behind it is in reset,
       and the map's gates also during flush recovery.
     - Four-state Icarus run with every gated flop starting at X.
       ``+test=reset_core``
     - Sign-off ``bench``: ``reset_core`` passes. Four-state run
       (``make xcheck``) passes with 456 ``clk`` and 227 ``aclk`` cycles
       checked after reset and no control output unknown. A copy of the
       RTL whose map gates are not held open in reset fails it, since the
       committed tags then read back as replays
   * - R4
     - A flush leaves the picked-tag buffer and a renamed group in flight.
       Their tags become free again in the restored vector and are handed out
       a second time, so two producers write one map entry.
     - Serious
     - Recovery discards every group accepted up to and including the flush
       cycle and empties the decode input buffer, the rename stage, the
       renamed output buffer and the picked-tag buffer. The picked-tag buffer
       refills from the restored vector before ``dec_ready`` rises.
     - ``model/messages.m`` (flushes in every position, in every run).
       ``+test=flush`` (flushes in every position, then a flush after every
       tag and every register has been committed from each held place and
       each order in the beat)
     - Model passes (``messages-reserve-4``). Sign-off ``bench``: ``flush``
       passes, 91 flushes, with every tag and register restored from each
       of the 7 places
   * - R5
     - Beats that carry only whole instructions retire one three-micro-op
       instruction per cycle. Tags come back at three per cycle while rename
       takes four, and after about 128 cycles rename falls to 2.4 G
       renames/s.
     - Serious
     - A beat may end inside an instruction. The retire stage holds an
       unfinished instruction (at most three micro-ops) and applies all of it
       in the cycle of its ``ret_last``. Frees drain through a queue at four
       per cycle. A flush discards an unfinished instruction and counts a
       protocol error.
     - ``+test=workload3``, ``+test=flush``, ``+test=protocol``
     - Sign-off ``bench``: ``workload3`` sustains 4 renames, 8 reads and 4
       allocations a cycle (3.2 G renames/s). ``flush`` and ``protocol``
       pass
   * - R6
     - ``dec_ready`` is registered high when ``rst_n`` falls, so a group is
       accepted at the edge where the logic enters reset and is lost. Driving
       the AXI4-Lite readies from ``rst_n`` instead makes a ``clk`` port path
       end on ``aclk`` registers, which misses timing by more than 500 ps or
       breaks the port skew.
     - Serious
     - Each reset is captured in a register beside its pin. The readies fall
       first and the ``clk`` logic enters reset a fixed number of cycles
       later, and on release the order is reversed. The counts are in the
       interface description, section Resets.
     - ``+test=reset_core``, ``+test=reset_axi`` (a transfer in the first
       cycle of reset and in the first ready cycle after it, which the runs
       count and require). Sign-off ``slack`` on the reset paths
     - Sign-off ``bench``: both pass. Each ``rst_n`` reset has decode and
       AXI4-Lite transfers in both cycles, and results, beats and reads
       presented in the first. ``aresetn`` has an AXI4-Lite transfer in
       both. Sign-off timing not run yet
   * - R7
     - The map, about 1,730 µm² of cells, placed over the 117 µm of the macro
       row alone would fill the north band to about 70%, and to over 80% once
       scan insertion and repair add cells, too dense for eight 160-way read
       multiplexers.
     - Serious
     - The map is spread over about 160 µm of the north band at no more than
       55%. The rename stage and tag free list move to the west end beside
       the retire stage.
     - Placement run record with the local density map and the legalization
       displacement
     - F1 record: map band 53.2% of its own cells and 68.9% of all after
       the clock tree, and the global route overflows by 89,790, mostly in
       and beside the map band. P3: 48.3% and 59.8%, legalization
       displacement 0.2 µm on average and 5.8 µm at most. Open
   * - R8
     - Sign-off adds 3 mW per macro to each macro's Liberty power, which is
       about 4.3 mW at full clock activity (1.345 pJ per edge on two clock
       pins at 800 MHz). A grid sized for 3 mW per macro sees about 7.3 mW,
       2.4 times its design load.
     - Serious
     - The grid over the macro row is sized for about 7.3 mW per macro, and
       the flow checks static drop before routing.
     - The flow's IR analysis before routing. Sign-off ``ir``
     - F1: flow check on the clock tree database 2.28% (VDD) and 2.15%
       (VSS) at a 20% toggle rate, with 7.47 mW a macro. Sign-off ``ir``
       not run yet
   * - R9
     - M6 and M8 both run horizontally, so without straps on M7 the supply
       pins on M9 never reach the cells, and CI fails on an unconnected
       supply.
     - Serious
     - Vertical M7 straps join M6 to M8, and the vias from M6 to M7 use a cut
       pitch that keeps the V6 spacing.
     - Unconnected-supply check of the flow through global placement in CI.
       Sign-off ``grid`` and ``drc``
     - CI supply check passes on the P3 placement, 103,382 supply pins.
       Sign-off not run yet
   * - R10
     - An outline of 230 by 58 µm with 6,500 µm² of cells and macros is at
       48.7% utilization, not 52%, and the 6,500 µm² rest on too small an
       average cell area.
     - Minor
     - The outline is (cell area + 1,873 µm²) / 0.52 at 4:1, taken from the
       first synthesis. The outline is now frozen at a core of
       242.838 by 60.750 µm.
     - Floorplan and scan check in CI (utilization and aspect ratio)
     - Floorplan check passes on the P3 placement: 51.9%, 244.67 by
       61.29 µm, aspect 3.99
   * - R11
     - If the flow's constraints set ``scan_en`` to 1, its timer passes no
       clock edge through the clock gates, so the chain hops behind them get
       no hold repair while sign-off times them.
     - Minor
     - The flow's constraints leave ``scan_en`` free, and the committed
       ``shift`` constraints set it by case analysis.
     - Sign-off ``slack`` in ``shift`` at FF. Scan shift simulation through
       every chain
     - Scan shift simulation passes on the clock tree netlist of F1, eight
       chains of 679, 680 and 66 flops, hold buffers included. Sign-off
       ``slack`` in ``shift`` not run yet, since it needs the routed
       database
   * - R12
     - R = 4 with every bank short. The oldest micro-op presents its sources
       on slots 6 and 7 and needs bank 0. Younger micro-ops, refused because
       they lie outside the window, replay through slots 0 and 1 in every
       cycle and always win both read ports of bank 0. The oldest micro-op
       replays for ever, nothing retires, and the core hangs with its reserve
       intact.
     - Serious
     - A fourth deadlock rule, under which the execution side presents the
       sources of the oldest micro-op still waiting for operands on slots 0
       and 1. These slots always win their bank's read ports.
     - ``model/pipeline.m`` (starvation without the rule, none with it).
       ``+test=starve``
     - Model: fixed priority starves, rule 4 passes. Run passes (B2)
   * - R13
     - Effective R = 4, written depth 16, free counts of 5, 5, 5 and 1. The
       sum of min(F, 16) is 16, so the raise takes effect. In the same cycle
       ports 0 to 2 are granted to micro-ops younger than the 16 oldest,
       which leaves 4 + 4 + 4 + 1 = 13 free registers for a window of 16.
       Younger members of the window can take all 13, the oldest instruction
       never gets its registers, and nothing retires.
     - Serious
     - The raise condition counts each bank as min(max(F − 1, 0), W), which
       allows for one grant per bank in the same cycle.
     - ``model/messages.m`` (the old rule fails, the new one passes).
       ``+test=reserve``
     - Model: old rule deadlocks, new rule passes. Run passes (B2)
   * - R14
     - ``NUM_TAGS`` = 128, the lowest accepted tag count. The 32 tags that are
       committed after reset fill the first quarter of the free vector, so
       the picked-tag buffer gets three picks a cycle and the workload renames
       two micro-ops a cycle instead of four.
     - Serious
     - The quarters of the free vector interleave by the low two tag bits,
       so the committed tags after reset take 8 of each quarter.
     - Every bench run at ``NUM_TAGS`` = 128
     - Runs pass at 128 tags (B3)

Rule 4 of the interface relies on each bank having at least as many read
ports as a micro-op has sources. The two copies of each bank give it two, so
an oldest micro-op with both sources in one bank always completes. With one
port a bank it would never complete.

Changes after the RTL freeze
----------------------------

Each change to the frozen RTL is reviewed against the requirements alone by
one reviewer, who reads only the requirements and the change and works
concrete cases through it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Case
     - Change and cases worked
     - Severity
     - Outcome
     - Covered by
     - Result
   * - C1
     - The map's slices take the low tag nibbles of the eight lookup slots
       and four write ports in binary (48 lines) and decode them for their
       own entries, in place of 192 one-hot lines decoded once and run
       along the whole map band. Cases worked: tags at slice boundaries
       (15 and 16, 127 and 128, 159), a last slice of 1, 8 and 12 entries,
       tags at and beyond ``NUM_TAGS``, a write and a lookup of one tag in
       one cycle, four ports writing one slice, reset and recovery clears,
       entry group clock gates and scan.
     - Minor
     - Function and latency unchanged in every case. Open points: the
       starting utilization rises from 51.9% to 52.5% of the frozen core
       and the map's fence from 52% to 54%, and the timing of the lookup
       and of the allocation's write select had to be shown by a run.
     - ``make equiv-map`` at 128, 136, 140, 160 and 192 tags; the bench,
       mutants and coverage; trial P16 against P15 to global route
     - Equal at every tag count; bench, mutants and coverage as before.
       P16: no global route overflow, allocation -4.0 ps and map read
       +449.8 ps at SS after repair (P15: 9 overflows, -6.0 and +461.3 ps)

Spare cells and the spread repair
---------------------------------

The spare cell plan and the repair stage's incremental placement of its new
cells (release 1.3) were reviewed by one reviewer who read only the
requirements, the specification and the plan of the change, and worked
cases at the limits of the timing, area, scan, clock tree and power grid
budgets. Cases L13 and L14 found no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - L1
     - The incremental placement after repair moves every cell that is not
       fixed, the spares too, so the grid, the keep-out and the spacing are
       lost.
     - Serious
     - Spare cells are placed on legal sites near their grid points and
       fixed before repair.
     - ``make spare-report`` on S9's final database; trial H2 without the fix
     - H2 moved a cluster 15 µm and spread one over 30 µm. S9: every cluster
       within 3.9 by 0.8 µm of its grid point
   * - L2
     - The fences are released before repair, so the re-spread runs without
       regions and units or the floorplan's held cells (macro tie cells,
       reset capture and port registers) can drift.
     - Serious
     - The held cells are fixed by the floorplan, so the pass leaves them.
       Unit drift is judged by timing.
     - S9 timing at each stage and at sign-off
     - Setup passes (+3.9 ps at sign-off). Unit boxes were not measured,
       and S9's clock slew miss comes from flops that drifted into a gap
       between macros
   * - L3
     - The fix is shown only at placement, and the one-hour routing target
       untested.
     - Serious
     - Take the change through detailed routing in the release run.
     - S9 detailed routing
     - 22 rounds, 4,612 s at 14 threads (S7: 28 rounds, 10,946 s); no
       window holds the tail. The hour is missed
   * - L4
     - After the re-spread only setup is repaired, so slew and capacitance
       are unchecked until the tree.
     - Minor
     - None needed: detailed placement repairs slew, capacitance and fanout
       after legalization, as before.
     - Sign-off ``electrical`` on S9
     - Passes
   * - L5
     - A spare on a path with under about 60 ps of slack needs a Vt swap,
       which changes the implant layers, so that change cannot be
       metal-only.
     - Serious
     - The specification states the limit. SLVT spares were not added.
     - Specification, spare cell section
     - Open: no spare serves such a path in metal alone
   * - L6
     - Grid points fall into the macro channels, which carry about 210
       signals and the macro clock buffers.
     - Minor
     - Macro channels count as blocked, with the halo and a 2 µm clearance.
     - ``make spare-report``
     - S9: no cluster in a channel, 22 clusters
   * - L7
     - A cluster adds about 8 points of local cell area, and the keep-out
       follows only the old hot spot.
     - Minor
     - Measure the windows around the clusters.
     - ``make cell-density`` with the cluster boxes, S9 global route
     - 47.7% to 78.0%, against the block's worst 97.9%
   * - L8
     - CI stops at global placement and never checks the spares or their
       chains.
     - Minor
     - The spares are made in the global placement stage, so CI's floorplan
       check traces their chains. The spare report needs the final database
       and runs outside CI.
     - ``make ci`` (floorplan check: every scan flop on a chain)
     - The floorplan check passes on H2's placement
   * - L9
     - Scan: the spare flops lengthen chains 0 to 6, and each hop inverts.
     - None
     - The shift simulation takes length and polarity from the netlist.
     - ``make scan-shift`` on S9
     - Passes: chains of 687 and 688 flops on ``clk``, 66 on ``aclk``
   * - L10
     - A used spare flop has no reset and no clock gate, and the cluster has
       no tie-high.
     - Minor
     - The integration guide gives the recipe for a bit with an enable, a
       reset and an input at 1.
     - Integration guide, spare cells
     - Written; not simulated on a change
   * - L11
     - The 44 spare registers are not in the RTL, and an equivalence check
       may report them unmatched. Their faults cannot be tested.
     - Minor
     - None needed if sign-off accepts them.
     - Sign-off ``equiv`` and ``rtl`` on S9
     - Both pass. The spares' untestable faults are not counted
   * - L12
     - The spare flops are not dont_touch, so repair or the ECO stage can
       resize them or swap their Vt. Each tie cell drives 30 pins.
     - Minor
     - None: the flops are fixed, and a Vt swap keeps them usable.
     - ``make spare-report``; sign-off ``electrical``
     - Report and check pass on S9
   * - L13
     - Clock tree: 44 more sinks on ``clk``, no lone leaf, port skew
       unchanged.
     - None
     -
     - Sign-off ``clocks`` on S9
     - Fails on another cause: one leaf stretched across bank 1 by the
       spread repair (10 pins at 133.5 ps at TT). Port skew 57.3 ps passes
   * - L14
     - Power grid and leakage: the spares sit on the rows' rails and add
       well under 1% of the drop.
     - None
     -
     - Sign-off ``ir`` on S9
     - Passes: 1.54% and 1.34%
   * - L15
     - The metal-only change may reroute on M1 or move neighbours' wires,
       and it is not said what ``base_layers`` keeps.
     - Minor
     - A trial change on the release's final database, judged with
       ``base_layers`` and ``logic`` frozen.
     - ``make spare-eco`` and the trial sign-off on S9 (trial M1)
     - Four nets rerouted, no cell changed; ``frozen`` with ``base_layers``
       passes. DRC and LVS of the change not run
