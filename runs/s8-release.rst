S8: release 1.2, hold margin from the ECO stage
===============================================

S8 ran in a fresh clone of commit 1742439 with the locked limits beside the
checkout. Its ``build/`` folder was a copy of S7's, so that ``make signoff
THREADS=8 ROUTE_THREADS=14 RECORD=1`` (from 04:37 UTC) compared each
stage's input stamp and reran only what had changed: the stamps of
synthesis to detailed routing equal S7's (the commit changes only the ECO
stage, its settings and the sign-off configuration), so those stages keep
S7's databases, and the ECO stage, the final stage, the views, the sign-off
command and the project's own checks ran anew. ``signoff run
signoff/rename_unit.toml --release --out build/signoff/release`` then ran on
the same build. At this thread count a rebuild from an empty ``build/``
has repeated the earlier stages to the last digit (S6 repeated S5 to global
routing, S7 repeated S5 to the ECO stage); S8 did not rebuild them.

Stages
------

=====================  ========  ==============================================
Stage                  Time (s)  Result
=====================  ========  ==============================================
Floorplan              78        S7's database
Global placement       329       S7's database
Repair                 137       S7's database
Detailed placement     145       S7's database: 51,490 cells
Clock tree             531       S7's database: 54,242 cells
Global route           386       S7's database: 54,679 cells, no overflow
Detailed route         10,946    S7's database: 28 rounds, no violation
ECO                    3,275     S8: Vt swaps 15 setup, 1 slew, 44 hold;
                                 59 hold buffers in two rounds, each rerouted
                                 to no violation in four router rounds
Final                  298       S8: fill, extraction, GDS; setup +17.7 ps,
                                 hold +9.9 ps at FF in the flow
=====================  ========  ==============================================

The times of the first seven stages are S7's, in whose run they were built.

ECO stage
---------

The stage repeats trial E6 (``runs/e1-eco-trials.rst``) line for line. Its
report (``eco_rounds.rpt``), the hold lines shortened:

.. code-block:: text

   start: setup WNS -10.2 ps, hold WNS 2.4 ps, 12 slew violations
     hold at FF from ports 2.4 ps (iss_tag[46] to u_operand_read.lookup_tag[46]),
     inside the block 2.8 ps (gen_alloc[1] alloc_data[53] to bank 1 copy 1 wdata_in[53])
   setup vt swap: 15 cells faster       setup WNS 19.7 ps, hold WNS 2.4 ps
   slew vt swap: 1 cell faster          0 slew violations
   hold vt swap: 44 cells slower        hold WNS 2.8 ps (ports 5.3 ps)
   round 1: 55 cells added, 0 resized or moved, 110 nets rerouted
   round 1 router violations by round: 266, 32, 33, 0
   round 1: setup WNS 17.7 ps, hold WNS 8.6 ps
     ports 10.0 ps (wb_data[213] to gen_alloc[3] alloc_data[21]),
     inside 8.6 ps (gen_alloc[1] alloc_data[26] to bank 1 copy 1 wdata_in[26])
   round 2: 4 cells added, 0 resized or moved, 8 nets rerouted
   round 2 router violations by round: 26, 1, 1, 0
   round 2: setup WNS 17.7 ps, hold WNS 10.1 ps, 0 slew violations
     ports 10.1 ps (wb_tag[3] to gen_alloc[0] alloc_tag[3]),
     inside 10.1 ps (u_tag_free_list committed_vector[12] to free_vector[12])

The window at x = 100 to 116 um, y = 2 to 15 um of the ECO database after
the first reroute's second router round: new hold buffers green, each with
its two free sites, repair buffers purple, other cells blue, the guides of
the rerouted nets orange outlines, the router's markers red (32 in the
block then, none at the end).

.. image:: s8-eco-window.png

Sign-off
--------

``make signoff`` ran the sign-off command beside the project's own checks
(04:37 to 06:06 UTC for the ECO stage onward). The command's report:

.. code-block:: text

   PASS  lock, placement, grid, size, macros, structure, design, bench, crossings, equiv,
         parasitics, electrical, slack, corners, coverage, rtl, frozen, gatesim, lvs, mutants,
         routing, drc, exceptions, clocks, constrained, sdc, power, ir, goals
   N/A   rebuilt, antenna, levels, faults, record (18 figures written to runs/signoff.csv)
   figures: cell_area_um2=7414.2 wire_length_um=5.1913e+05 power_mw=78.125
            setup_slack_ns=0.017737 hold_slack_ns=0.007901
   SIGNOFF PASS rename_unit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Items of note:

.. code-block:: text

   slack hold/func/FF    0.007901 ns, wb_tag[3] to gen_alloc[0].u_bank_allocator.alloc_tag[3]/D
   slack hold/shift/FF   0.007901 ns, the same path
   slack hold/func/SS    0.019695 ns, gen_alloc[3] free_vector[17] to alloc_data[31]/SI
   slack setup/func/SS   0.017737 ns, u_commit_map.head_seq[3] to map slice 0 entry_reg[15]/D
   goals hold_slack_ns   0.007901 (at least 0.006)
   frozen                logic, pins, pin_order, outline, clock_tree, placement: 0 changes;
                         59 cells added, 60 resized, 0 moved, 0 removed, 134 nets rerouted
   electrical slew/SS    0 pins over; worst gen_alloc[2].u_bank_allocator._2020_/C 309.2 ps (320)
   clocks port_skew/SS   37.7 ps (62.5), 0 of 1,592 port registers over; clock slew TT 48.6 ps
   ir                    VDD 1.51%, VSS 1.34% (3%)

The frozen check counts 134 rerouted nets where the stage took the wires off
118. The 60 resized cells are the Vt swaps (15 setup, 1 slew, 44 hold).

The other 16 nets were named afterwards by comparing each net's wires and
vias in the DEF of ``routed.odb``, ``eco.odb`` and ``final.odb``: 134 nets
differ between the routed and the ECO database and none between the ECO and
the final one, so all of them changed in the ECO stage. The 118 are the 59
new buffers' output nets and the 59 nets that the buffers split. The other
16 keep their names and pins and differ only in wires and vias, all within
1 µm of an ECO net's new wiring (14 within 3 µm of a new buffer), so the
router moved them as neighbours while it cleared its violations. Twelve are
named with an ECO net in a violation of the reroute's round reports:
``alloc_data[64]``, ``alloc_index[4]``, ``clknet_leaf_82_clk_regs`` (a clock
leaf of 13 flops, partly moved from M2 and M3 to M4), ``_145_`` of
allocators 1 and 2, ``_80_`` of allocator 3, bank 0 copy 0's
``read_data[30]``, ``net13096``, ``net16661``, operand 6's ``operand[20]``,
``u_reset_control._13_`` and ``wb_data[57]``. Four lie beside such nets with
no report line of their own (``net12850``, ``net12980``, ``net13998`` and
``net14917``), since the router writes no report of a round's first pass.
The Vt swaps changed no wire: the swapped masters' pin and blockage shapes
are equal, and the 109 nets on those cells kept their wires.

The project's own checks all passed but the correlation, which
``signoff/pending`` lists (5,603 of 8,464 long nets within 15%, 66.2%):
stage margins (all 15,522 endpoints that met both margins meet; final WNS
+17.7 ps), Vt share (LVT 92.0%, RVT 7.4%, SLVT 0.6% of 54,738 cells),
outline, scan shift (eight chains), the four-state run, the views' read-back
and the static drop before routing (VDD 2.17%, VSS 2.04%).

The release bars, on the same build:

.. code-block:: text

   PASS  lock, placement, grid, size, macros, design, structure, bench, crossings, equiv,
         parasitics, electrical, slack, corners, coverage, rtl, gatesim, frozen, mutants,
         lvs, drc, routing, exceptions, clocks, constrained, sdc, power, ir, goals,
         record (20 of 20 items, against runs/signoff.csv as the sign-off wrote it)
   N/A   rebuilt, antenna, levels, faults
   SIGNOFF PASS rename_unit: 30 passed; not applicable: antenna, rebuilt, levels, faults

It ran from 06:06 to 06:26 UTC.

Hold
----

The flow's timer read hold at FF +10.1 ps after the ECO stage and +9.9 ps
after fill, and the sign-off command +7.9 ps on the same path class (an
input port path); on S7 the two read +2.4 and +0.4 ps. Both modes read
the same worst path at FF. In the flow, the worst port path at FF went from
+2.4 ps (``iss_tag[46]`` to ``u_operand_read.lookup_tag[46]``) to +10.1 ps
(``wb_tag[3]`` to ``gen_alloc[0].u_bank_allocator.alloc_tag[3]``), and the
worst internal path from +2.8 ps (``gen_alloc[1]`` alloc_data[53] to a
macro write data pin) to +10.1 ps (``u_tag_free_list.committed_vector[12]``
to ``free_vector[12]``). Setup at SS gave 2.0 ps to the hold repair.

What was not run
----------------

The stages up to detailed routing were not rebuilt in S8 (see above). The
hot spot of S7's detailed routing was not removed; trial H1 is recorded
below.

H1: spreading the repair buffers (trial)
----------------------------------------

S7's detailed routing spent most of its three hours from round 10 on in one
window of the commit map, x = 40 to 45 um, y = 20 to 25 um, and the ECO
trials' last violations lay there too (``runs/e1-eco-trials.rst``). The
window's cells by stage in S7 (cells whose centre lies in it, taps apart):

======================  =====  ==========  =================================
S7 stage                Cells  Cell area   Repair buffers (load_slew, wire)
======================  =====  ==========  =================================
Global placement        97     52.4%       none
Repair                  152    78.8%       32, 23
Detailed placement      160    82.8%       38, 20
Clock tree              160    82.8%       38, 20
Global route            163    84.2%       39, 22
======================  =====  ==========  =================================

The hot spot is made in the repair stage, which added 55 buffers to the
window (32 slew and 23 wire-length buffers of ``repair_design``) without
spreading the cells around them, so that legalization packed them into the
window's gaps. H1 took the repair stage's new cells (4,059 in the
block) out of the placement after repair and placed them again by
``global_placement -incremental``, then ran detailed placement, the clock
tree and global routing, from S7's global placement database at 6 threads
(S7: 8, so the two are near but not equal), with the stage scripts run by
hand in a trial clone. The change, not committed, to ``flow/lib/repair.tcl``
(which also records every instance name ahead of repair):

.. code-block:: tcl

   set unplaced 0
   foreach inst [[block] getInsts] {
       if {![dict exists $placed_before [$inst getName]]} {
           $inst setPlacementStatus NONE
           incr unplaced
       }
   }
   global_placement -incremental -density $design(place_density)
   estimate_parasitics -placement
   repair_timing -setup -setup_margin $design(setup_margin) -repair_tns 100

Results:

- With ``-routability_driven`` the placer inflated the cells by 27.9% and
  stopped with GPL-0305 (divergence). Without it, it placed them.
- The window then held 107 cells at 56.6% after repair and 116 at 61.7%
  after detailed placement and the clock tree (S7: 152 at 78.8% and 160 at
  82.8%); the retire fence's box held 57.7% of all cells after the clock
  tree (S7: 63.1%), the rest having moved out of it.
- Detailed placement: 51,550 cells, setup -22.8 ps, TNS -34.6 ps (S7:
  51,490, -22.5 ps, -168.6 ps). Clock tree: 54,177 cells, setup +15.8 ps,
  hold +10.0 ps at FF (S7: 54,242, +20.0 ps, +10.0 ps). The repair stage took
  976 s (S7: 137 s).
- Global route before repair: no overflow, wire 641,635 um (S7: 626,842),
  setup -54.7 ps and hold -51.5 ps at FF (S7: -44.1 and -9.1 ps).
- Global route after repair: setup +25.2 ps, hold +6.0 ps at FF (S7:
  +25.2 and +9.9 ps), 55,389 cells of 7,474.8 um2 (S7: 54,679 and 7,409.9
  um2); the window still held 116 cells at 61.7%.

H1 was not taken through detailed routing, so whether it removes the hot
spot's three hours is not known. It spread the window from 84% to 62% of
its area at global route and kept setup (+25.2 ps), at 710 more cells and 3.9 ps less
hold at FF after repair than S7; the hold of -51.5 ps before repair at global
route, against S7's -9.1 ps, was not read. The aim of detailed routing under
an hour stays open, with H1 as one trial toward it.
