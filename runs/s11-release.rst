S11: release 1.3, port budgets read on estimated wires
======================================================

S11 ran ``make signoff THREADS=8 ROUTE_THREADS=14 RECORD=1`` in a fresh
clone of commit e7fe166 with an empty ``build/`` and the locked limits beside
the checkout, from 01:30:57 UTC, and ``signoff run signoff/rename_unit.toml
--release`` on the same build after it. Against S10 (commit c300e78 to
detailed routing) it changes two things, both found in trials on S10's
placement on the day of the run (G1 and G2 below):

- Hold repair at the clock tree, at global route and in the ECO stage may use
  the kit's HB delay cells (commit 8be78dd).
- The clock tree and global route stages read the constraints only once the
  wires are estimated, so that the register from which the port budgets count
  is the one nearest the mean clock arrival on those wires (commit e7fe166).

``make signoff`` ended with ``SIGNOFF PASS`` after 1 h 27 min (5,218 s) and
exit status 0; the only own check that failed is the parasitic correlation,
which ``signoff/pending`` lists.

The machine
-----------

S11 ran on another machine than S10. The detailed placement stage had the
same input as S10's and gave the same database (51,927 cells, setup −31.7 ps
at SS), and took 72 s where S10 took 139 s and S9 122 s; this machine runs
the flow's steps about 1.7 to 1.9 times as fast. The stage times below are
therefore not comparable with S9's and S10's, the detailed router's among
them.

Trials G1 and G2
----------------

Both ran by hand on S10's detailed placement, rebuilt at commit 9d04a29 in a
separate build, at 8 threads, and are not flow changes themselves.

G1 read the clock tree and global route databases with a probe that reports
the register the port budgets count from (``at_mean_arrival``) and its clock
arrival against the mean of all registers. Read before any wire is
estimated, as the stages did up to S10, the constraints count from
``gen_alloc[3].u_bank_allocator.alloc_data[16]``. On the placement estimate
that register lies 0.6 ps after the mean at FF, but on the global route's
estimate 27.7 ps after it at FF and 35.5 ps at SS; the register chosen on the
global route's estimate (``u_tag_free_list.buffer[57]``) lies within 0.1 ps
of the mean. So the global route stage read the input ports' hold about
28 ps better than a count from the mean, and sign-off, which chooses the
register on the extracted wires, did not: S9 and S10 lost 32 and 27 ps of
input port hold between the global route and extraction, and their ECO stages
added 321 and 351 hold buffers, S10's into the south band where it could not
route them.

G2 freed the HB delay cells for hold repair only (the flow's list of cells to
avoid bars them with its pattern ``*xp*``). The clock tree's hold repair took
804 HB4xp67 where S10 took 1,750 BUFx2, at +18.8 ps of setup and +10.1 ps of
hold at FF (S10: +16.7 and +9.8 ps). In the stretch of the south band beside
the writeback ports at x = 226 to 242 µm, 133 HB4xp67 stood where S10 had 390
BUFx2, and the worst 5 µm window of the block after the tree held 95.3% of
its area in cells (S10: 98.3%).

Stages
------

=====================  ========  ==============================================
Stage                  Time (s)  Result
=====================  ========  ==============================================
Synthesis              75        file times, technology set-up included
Floorplan              53
Global placement       264       22 spare clusters, 352 cells
Repair                 137       S10's database
Detailed placement     72        S10's database: 51,927 cells
Clock tree             347       53,584 cells; 33 far flops hung on nearer
                                 leaves; 804 HB4xp67 hold cells; setup
                                 +18.8 ps, hold +10.1 ps at FF
Global route           326       54,204 cells, no overflow; 275 hold cells;
                                 setup +25.2 ps, hold +9.7 ps at FF
Detailed route         2,177     17 rounds, no violation (router 2,080 s)
ECO                    837       15 hold Vt swaps; 27 HB4xp67, 54 nets
                                 rerouted, router clean in four rounds
Final                  127       fill, extraction, GDS
=====================  ========  ==============================================

At global route, reading the constraints on the route's estimate showed
hold at FF at −18.8 ps and setup at −61.2 ps before repair, where S10 read
−31.7 and −115.9 ps with the other register; repair took them to +9.7 and
+25.2 ps with 275 hold cells and 33 setup buffers.

Cells against S7's (the issue's reference): 51,927 after placement (S7
51,490), 53,584 after the clock tree (54,242) and 54,204 at global route
(54,679).

Local cell area (``scripts/cell_density.tcl``, 5 µm windows on a 1 µm step,
taps apart):

=====================  =============  =============  ==================
Stage                  Old window     Worst window   Windows over 90%
=====================  =============  =============  ==================
Global placement       52.4%          107.5%         17
Repair                 57.1%          78.1%          0
Detailed placement     61.7%          80.6%          0
Clock tree             61.7%          95.3%          16
Global route           62.6%          98.3%          47
=====================  =============  =============  ==================

The old window is the retire stage's hot spot of S7 (x = 40 to 45 µm, y = 20
to 25 µm). The worst windows after the tree lie on the south edge beside the
writeback ports (x = 89 to 95 and 226 to 236 µm, y = 1 to 6 µm). The global
route's 275 hold cells, which now repair the input ports' hold before
routing, went there as well (S10 at global route: 98.3%, 68 windows over
90%).

Detailed routing
----------------

Violations after each router round and the round's time, against S10 and S7
(all at 14 threads; S7 and S10 on the earlier machine):

=====  ======  ========  ======  ========  ======  ========
Round  S11     S11 time  S10     S10 time  S7      S7 time
=====  ======  ========  ======  ========  ======  ========
0      50,116  5:15      49,677  12:05     52,187  10:55
1      19,743  5:19      19,937  12:02     20,911  11:20
2      18,347  5:03      18,411  11:13     20,495  10:42
3      3,554   4:07      3,718   8:17      4,523   8:33
4      1,312   2:08      1,396   4:58      1,793   4:46
5      818     1:52      692     3:17      1,135   3:20
6      494     1:42      383     2:04      698     2:30
7      419     1:24      281     2:04      503     2:18
8      272     1:58      149     2:53      426     3:27
9      127     1:42      106     3:24      366     5:06
10     26      1:49      22      3:19      205     8:22
11     14      0:24      3       0:23      155     9:21
12     13      0:16      3       0:11      137     16:15
13     4       0:10      0       2:04      124     17:00
14     4       0:06      –       –         89 to   67:18
15     4       0:06      –       –         0
16     0       1:06      –       –
=====  ======  ========  ======  ========  ======  ========

The router took 34 min 40 s (2,080 s, pin access included), under the hour
at 14 threads. The first route left about as many markers as in S10 and S7,
and rounds 0 to 3 took 19.7 minutes (S10 43.6 on the earlier machine). At
the machine's speed ratio from the detailed placement stage, S11's router
would have taken about 4,000 s on S10's machine, close to S10's 4,111 s: the
changes of S11 did not shorten detailed routing, the faster machine did.

ECO stage
---------

::

   start: setup WNS 1.7 ps, hold WNS 0.0 ps, 0 slew and 0 capacitance violations
   start: hold at FF from ports 4.0 ps (scan_in[1] to u_event_counters.counter_values[183]/SI),
          inside the block 0.0 ps
   hold vt swap: 15 cells slower        hold WNS 2.7 ps
   round 1: 27 cells added, 0 resized or moved, 52298 kept in place, 54 nets rerouted
   round 1 pass 0 router violations by round: 138, 3, 3, 0
   round 1: setup WNS 0.4 ps, hold WNS 10.0 ps
   round 1: hold at FF from ports 10.3 ps, inside the block 10.0 ps
   nothing fails, so round 2 is not run

Extraction read the input ports' hold at FF 5.7 ps below the global route's
estimate (+4.0 against +9.7 ps), where S10 lost 27.5 ps; the stage added 27
HB4xp67 (S10: 351 BUFx2), and the reroute of their 54 nets ended clean after
four router rounds in 446 s.

Setup read +25.2 ps at global route and +1.7 ps on the extracted wires; the
ECO stage repairs setup only below zero, and ended at +0.4 ps.

Sign-off
--------

``make signoff`` ran the sign-off command beside the project's own checks.
The command's report:

.. code-block:: text

   PASS  lock, placement, grid, size, macros, structure, bench, design, crossings, equiv,
         parasitics, electrical, slack, corners, coverage, frozen, rtl, lvs, routing,
         gatesim, drc, exceptions, clocks, constrained, sdc, power, mutants, ir, goals
   N/A   rebuilt, antenna, levels, faults, record (18 figures written to runs/signoff.csv)
   figures: cell_area_um2=7447.5 wire_length_um=5.2628e+05 power_mw=78.032
            setup_slack_ns=0.000359 hold_slack_ns=0.009872
   SIGNOFF PASS rename_unit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Items of note:

.. code-block:: text

   slack setup/func/SS   0.000359 ns, u_axi_regs.reserve_active[0] to map slice 5 entry_reg[97]/D
   slack hold/func/FF    0.009872 ns, wb_data[128] to gen_alloc[2].u_bank_allocator.alloc_data[0]/D
   slack hold/func/SS    0.028174 ns
   goals hold_slack_ns   0.009872 (at least 0.006)
   frozen                logic, pins, pin_order, outline, clock_tree, placement: 0 changes;
                         27 cells added, 15 resized, 0 moved, 0 removed, 69 nets rerouted
   electrical slew/SS    0 pins over; worst u_register_map._513_/B 315.6 ps (320)
   electrical cap        0 pins over; worst u_rename_stage._7695_/Y 18.96 fF at FF (23.04)
   clocks port_skew/SS   39.2 ps (62.5), 0 of 1,591 port registers over
   clocks slew/TT        46.2 ps (60), 0 of 4,881 pins over
   ir                    VDD 1.54%, VSS 1.34% (3%)
   power                 78.03 mW at TT on the workload
   mutants, coverage     96.7% and 95.0%; lines 99.7%, branches 98.5%

S9's clock slew failure at TT (133.5 ps on one leaf) is gone: the worst clock
pin reads 46.2 ps. The frozen check counts 69 rerouted nets where the stage
took the wires off 54; the other 15 are neighbours that the router moved
while it cleared the reroute, as in S8 (not named here).

The project's own checks all passed but the correlation, which
``signoff/pending`` lists (5,433 of 8,519 long nets within 15%, 63.8%):
views read back (abstract, func and shift timing), scan shift (eight chains,
87 s), the four-state run, Vt share (SLVT 1.2% of 54,231 cells), outline,
stage margins (all 15,453 endpoints that met both margins meet) and the
static drop before routing (VDD 2.17%, VSS 2.04%).

Setup at SS is met by 0.4 ps. The worst path runs from the AXI block's
``reserve_active``, a register of ``clk``, into the register map; the margin
that global route left (+25.2 ps) was used up on the extracted wires. The
specification's target is met, but with less margin than release 1.2's
+17.7 ps.

.. image:: s11-final.png

The picture shows the final database, coloured as in the README.
