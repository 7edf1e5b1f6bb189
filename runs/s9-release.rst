S9: release 1.3, spare cells and the spread repair
==================================================

S9 ran ``make signoff THREADS=8 ROUTE_THREADS=14 RECORD=1`` in a fresh clone
of commit 3790b24 with an empty ``build/`` and the locked limits beside the
checkout, from 13:31 UTC. Every stage was built: synthesis, the floorplan,
global placement with the spare cells (22 clusters, 352 cells), the repair
stage with its incremental placement of the new cells, detailed placement,
the clock tree, global and detailed routing, the ECO stage and the final
stage.

The final stage's netlist then showed a naming fault: each spare tie net bore
its tie cell's name (``spare_c00_tie``), which the metal-only trial had met
on its development base, and the sign-off command's ``frozen`` check could
not read the routed database as a netlist (Yosys: ``Cannot add cell
\spare_c00_tie because a signal with the same name was already created``).
The run was stopped after the views. Commit ae41fae makes the final stage
rename each tie net to ``spare_cNN_lo``, and commit 1ad67d3 gives the
``frozen`` check a copy of the routed database with the same renaming
(``scripts/rename_spare_nets.tcl``). ``make signoff`` then ran again at commit
1ad67d3 on the same build: the stamps of synthesis to the ECO stage were
unchanged, so make kept those databases, and the final stage (once the
first commit changed it), the views, the sign-off command and the own checks
ran anew. ``signoff run signoff/rename_unit.toml --release`` ran on the same
build after it.

Stages
------

=====================  ========  ==============================================
Stage                  Time (s)  Result
=====================  ========  ==============================================
Synthesis              147       45,964 cells (file times, not timed by the
                                 flow)
Floorplan              84
Global placement       352       22 spare clusters, 352 cells, 45.5 µm²
Repair                 196       4,066 new cells placed again
Detailed placement     122       51,927 cells; setup −31.7 ps at SS
Clock tree             518       54,567 cells; setup +16.7 ps, hold +9.9 ps
                                 at FF
Global route           508       55,388 cells, no overflow; setup +24.7 ps,
                                 hold +8.7 ps at FF
Detailed route         4,835     22 rounds, no violation (router 4,612 s)
ECO                    3,050     Vt swaps 15 setup, 160 hold; 321 and 2 hold
                                 buffers in two rounds, rerouted to no
                                 violation in five and four router rounds
Final                  239       fill, extraction, GDS; setup +3.9 ps, hold
                                 +10.0 ps at FF in the flow
=====================  ========  ==============================================

S7 built the same stages in 78, 329, 137, 145, 531, 386 and 10,946 s from the
floorplan to detailed routing, and its ECO took 308 s (S8's 3,275 s).

Detailed routing
----------------

Violations after each router round and the round's time, against S7 (both at
14 threads):

=====  ==========  ========  ==========  ========
Round  S9          S9 time   S7          S7 time
=====  ==========  ========  ==========  ========
0      50,728      12:20     52,187      10:55
1      19,248      11:21     20,911      11:20
2      18,274      10:16     20,495      10:42
3      3,758       8:34      4,523       8:33
4      1,403       5:17      1,793       4:46
5      785         3:39      1,135       3:20
6      533         2:36      698         2:30
7      463         2:29      503         2:18
8      373         3:48      426         3:27
9      286         4:39      366         5:06
10     81          4:13      205         8:22
11     12          1:36      155         9:21
12     11          0:15      137         16:15
13     7           0:15      124         17:00
14     7           0:10      89          11:31
15     6           0:11      64          22:03
16     6           0:11      30          18:32
17     6           3:19      30          5:42
18–21  3, 3, 3, 0  1:20      12 to 0     9:30
=====  ==========  ========  ==========  ========

The router took 1 h 17 min (4,612 s), against S7's 2 h 58 min. The tail that
held S7 is gone: from round 10 on S9 took 11 minutes, S7 2 hours. Round 9's
markers lay in the south of the retire stage (x = 40 to 45 µm, y = 5 to
10 µm: 65 of 286) and the north-west of the rename stage (x = 10 to 30 µm,
y = 45 to 50 µm), and none in the old window. The target of under an hour
is missed by 17 minutes: rounds 0 to 3 alone took 42.5 minutes, as in S7
(41.5), since the first route leaves about 50,000 markers over the whole
block (end-of-line keep-out and spacing on M2 to M4), not in one window.

Local cell area (``make cell-density``, 5 µm windows on a 1 µm step, taps
apart):

=====================  =============  =============  ==================
Stage                  Old window     Worst window   Windows over 80%
=====================  =============  =============  ==================
Global placement       52.4%          107.5%         52
Repair                 57.1%          78.1%          0
Detailed placement     61.7%          80.6%          1
Clock tree             61.7%          98.7%          190
Global route           62.6%          97.9%          261
=====================  =============  =============  ==================

S7 had the old window at 78.8%, 82.8% and 84.2% after repair, placement and
global route, and 1,293 windows over 80% at global route. The worst windows
at the clock tree and global route lie along the south edge (x = 88 to 93
and 226 to 238 µm, y = 1 to 6 µm), where the tree and hold repair add
buffers beside the port registers.

ECO stage
---------

Extraction read hold at FF 32 ps below the global route's estimate (−23.3 ps
on input port paths such as ``iss_tag[15]`` to the operand read's lookup
tag, against S7's +2.4 ps), so the stage added 321 hold buffers in its first
round (S8: 55) and rerouted 642 nets::

   start: setup WNS -13.5 ps, hold WNS -23.3 ps, 0 slew and 0 capacitance violations
   setup vt swap: 15 cells faster       setup WNS 3.1 ps
   hold vt swap: 160 cells slower       hold WNS -20.1 ps
   round 1: 321 cells added, 0 resized or moved, 642 nets rerouted
   round 1 router violations by round: 1326, 226, 143, 3, 0
   round 1: setup WNS 3.9 ps, hold WNS 8.7 ps
   round 2: 2 cells added, 0 resized or moved, 4 nets rerouted
   round 2 router violations by round: 7, 1, 6, 0
   round 2: setup WNS 3.9 ps, hold WNS 10.0 ps

The setup margin at the end, +3.9 ps in the flow, is 13.8 ps less than
S8's. The hold buffers on the port paths took it: setup was +3.1 ps after
the setup swaps and before any buffer.

Spare cells
-----------

``make spare-report`` on the final database: 22 clusters of 352 cells,
45.5 µm², each cluster within 3.9 by 0.8 µm of its grid point, every unused
spare placed, dont_touch and tied. On the global route the median logic cell
lies 12.3 µm from its nearest cluster, the 99th percentile 24.4 µm, and 395
of 54,455 cells (0.7%) beyond 25 µm. The farthest, ``load_slew13452`` in the
gap between the macros of banks 0 and 1, lies 33.5 µm from ``c04``. The 5 µm
windows around the clusters held 47.7% to 78.0% of their area at global
route.

.. image:: s9-final.png

The picture shows the final database, coloured as in the README; the
clusters are too small to show at this scale.

Sign-off
--------

The sign-off command's summary on the second pass (16:49 to 17:15 UTC)::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 133.46 ps (at most 60), u_operand_read.read_valid[1]$_DFF_P_/CLK; 10 of 4881 pins over
           fail slew/shift/TT: 133.46 ps (at most 60), u_operand_read.read_valid[1]$_DFF_P_/CLK; 10 of 4881 pins over
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF FAIL rename_unit (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

The first pass, on the final database with the tie nets under their cells'
names, had ``frozen`` in error (Yosys could not read the start database) and
the same ``clocks`` failure. The own checks passed apart from the parasitic
correlation of long nets (66.3% within 15%, listed as before): scan shift
through all eight chains (687 or 688 flops on ``clk``, 66 on ``aclk``), the
four-state reset run, the Vt mix (SLVT 1.2%), the outline and the stage
margins (all 15,458 endpoints that met both margins meet at the end).

Clock slew
----------

The ten pins are on leaf ``clknet_leaf_84_clk_regs``, whose BUFx8 at
x = 151.2 µm, y = 22.7 µm drives 20 flops. Sixteen lie beside it, and four
(``u_operand_read.read_valid[0]``, ``[1]``, ``[3]`` and
``u_commit_map.late_beat``) lie at x = 121.5 to 122.8 µm, in the 5.9 µm gap
between the macros of banks 0 and 1, so the leaf's wire crosses bank 1's
two macros. The places of three of them by stage::

   global_place: 145.9,31.9 144.4,31.0 146.3,28.9 (late_beat 111.5,28.1)
   repair:       122.5,25.6 123.3,25.1 119.8,25.4 (121.5,26.8)
   placed:       122.8,24.0 122.8,22.7 122.8,23.2 (121.5,26.7)

S7 legalized them at x = 108 to 151 µm. The incremental placement after
repair runs with the fences released and moved them into the gap. The port
register skew rose to 57.3 ps (limit 62.5 ps, S8 37.7 ps) on the same
operand read registers. The fix, not made in this run, is to keep the gaps
between the macros closed during the incremental placement.

What was not run
----------------

The release bars were not run, since they would fail on ``clocks``, and no
tag was made. ``runs/signoff.csv`` was not renewed from S9. A full rebuild
at commit 1ad67d3 was not run: the final stage onward ran at that commit on
the databases that 3790b24 built, whose stamps it shares.
