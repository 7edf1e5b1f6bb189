S10: release 1.3, clock leaves kept off the macros
==================================================

S10 ran ``make signoff THREADS=8 ROUTE_THREADS=14 RECORD=1`` in a fresh
clone of commit c300e78 with an empty ``build/`` and the locked limits beside
the checkout, from 18:57 UTC. Against S9 (commit 1ad67d3) it changes one
thing before routing: after the clock tree is built, each flop farther than
20 µm from its leaf buffer moves to the leaf of the same clock net whose
buffer is nearest, where that buffer is at least 10 µm nearer and drives
fewer than 24 sinks (specification, clock entry). S9's one sign-off failure,
a leaf whose wire crossed bank 1's macros to four flops 30 µm away, came from
such a cluster.

Every stage to detailed routing was built, synthesis too. The ECO stage then stopped: its first
reroute stood at 139 markers from the sixth router round to the twentieth,
on nets that no edit had touched, and the stage fails on any marker left.
Commit b0762ea lets the stage destroy the wires of every signal net named in
the markers and run the router again, up to two more passes. ``make signoff``
then ran again at commit b0762ea on the same build from 21:51 UTC: the stamps
of synthesis to detailed routing were unchanged, so make kept those
databases, and the ECO stage ran anew. Its router passes left the same 139
markers twice, and the run was stopped at 23:01 UTC in the third pass. The
final stage, the views, the sign-off command, the own checks and the release
bars were not run, so S10 has no sign-off verdict.

The continuous integration run (``.ci/run`` on a clean clone of c300e78)
ran beside synthesis, the floorplan and global placement, from 18:57 to
19:14 UTC, so those stages' times include its load.

Stages
------

=====================  ========  ==============================================
Stage                  Time (s)  Result
=====================  ========  ==============================================
Synthesis              164       file times, not timed by the flow
Floorplan              80
Global placement       356       22 spare clusters, 352 cells, 45.5 µm²
Repair                 235       4,066 new cells placed again
Detailed placement     139       51,927 cells; setup −31.7 ps at SS
Clock tree             657       54,530 cells; 33 far flops hung on nearer
                                 leaves; setup +16.7 ps, hold +9.8 ps at FF
Global route           620       55,212 cells, no overflow; setup +24.3 ps,
                                 hold +9.9 ps at FF
Detailed route         4,341     14 rounds, no violation (router 4,111 s)
ECO                    stopped   first run failed after 2,792 s on 139
                                 markers; the second stopped after 70
                                 minutes in its third router pass, with
                                 139 markers after each of the first two
Final                  not run
=====================  ========  ==============================================

Synthesis to detailed placement repeat S9's databases (the same cells and
the same figures), since their inputs did not change. S9 built the stages
from the floorplan to detailed routing in 84, 352, 196, 122, 518, 508 and
4,835 s.

Clock tree
----------

The tree builder made the same 112 leaves as in S9. On S9's tree, 43
register and spare flops lay over 20 µm from their leaf buffer, 20 of them
over 30 µm. The new step found 43 flops beyond 20 µm and moved 33 of them,
among them the four of S9's failing leaf (``u_operand_read.read_valid[0]``,
``[1]``, ``[3]`` and ``u_commit_map.late_beat``, from 28 to 33 µm to 12 to
14 µm on ``clknet_leaf_85_clk_regs``). Ten stay, none with a leaf that had
room and was 10 µm nearer: six spare flops, fixed on their grid, and four
logic flops at 21 to 25 µm. After legalization no flop lies beyond 31 µm of
its leaf buffer. Hold repair at the tree
added 1,750 buffers (S9: 1,787); setup at SS stayed +16.7 ps.

Detailed routing
----------------

Violations after each router round and the round's time (``DRT-0267``),
against S9 and S7 (all at 14 threads). The last row sums rounds 14 to 21
as S9's record gives them:

=====  ======  ========  ======  ========  ======  ========
Round  S10     S10 time  S9      S9 time   S7      S7 time
=====  ======  ========  ======  ========  ======  ========
0      49,677  12:05     50,728  12:20     52,187  10:55
1      19,937  12:02     19,248  11:21     20,911  11:20
2      18,411  11:13     18,274  10:16     20,495  10:42
3      3,718   8:17      3,758   8:34      4,523   8:33
4      1,396   4:58      1,403   5:17      1,793   4:46
5      692     3:17      785     3:39      1,135   3:20
6      383     2:04      533     2:36      698     2:30
7      281     2:04      463     2:29      503     2:18
8      149     2:53      373     3:48      426     3:27
9      106     3:24      286     4:39      366     5:06
10     22      3:19      81      4:13      205     8:22
11     3       0:23      12      1:36      155     9:21
12     3       0:11      11      0:15      137     16:15
13     0       2:04      7       0:15      124     17:00
14–21  –       –         7 to 0  5:11      89 to   67:18
                                           0
=====  ======  ========  ======  ========  ======  ========

The router took 1 h 8 min 31 s (4,111 s, pin access included), S9 1 h
17 min and S7 2 h 58 min. The target of under an hour is missed by 8.5
minutes. Rounds 0 to 3 took 43.6 minutes (S9 42.5, S7 41.5): the first
route leaves about 50,000 markers over the whole block, and those four
rounds alone use up most of the hour. The tail is shorter (rounds 4 to 13
took 24.6 minutes, S9's rounds 4 to 21 took 34.0); the only change before
routing is the clock tree's, and whether the leaf wires that no longer cross
the macros caused the difference was not examined.

Local cell area (``scripts/cell_density.tcl``, 5 µm windows on a 1 µm step,
taps apart):

=====================  =============  =============  ==================
Stage                  Old window     Worst window   Windows over 80%
=====================  =============  =============  ==================
Global placement       52.4%          107.5%         52
Repair                 57.1%          78.1%          0
Detailed placement     61.7%          80.6%          1
Clock tree             61.7%          98.3%          180
Global route           62.8%          98.3%          254
=====================  =============  =============  ==================

The worst windows at the tree and global route lie on the south edge
(x = 83 to 93 and 226 to 242 µm, y = 1 to 6 µm), beside the input ports,
where the tree's hold repair puts buffers on the port registers' inputs, as
in S9.

ECO stage
---------

Both runs of the stage gave the same figures up to the reroute::

   start: setup WNS -25.2 ps, TNS SS -201.7 ps, hold WNS -17.6 ps, TNS FF -1319.3 ps
   start: hold at FF from ports -17.6 ps (wb_data[135] to gen_alloc[2].u_bank_allocator.alloc_data[7]),
          inside the block 0.9 ps
   setup vt swap: 5 cells faster        setup WNS 8.3 ps
   hold vt swap: 206 cells slower       hold WNS -16.8 ps (scan_in[1] to u_event_counters.counter_values[183]/SI)
   round 1: 351 cells added, 0 resized or moved, 53306 kept in place, 702 nets rerouted
   DRT-1231 on u_event_counters.counter_values[171]/SE, net net14679 rerouted as well
   round 1 pass 0 router violations by round: 1533, 300, 254, 145, 140, 139 (and 139 to the twentieth)
   round 1 pass 0 left 139 markers; wires of 160 signal nets in them destroyed
   round 1 pass 1 router violations by round: 813, 211, 176, 143, 139, 139 (and 139 to the twentieth)
   round 1 pass 1 left 139 markers; wires of 160 signal nets in them destroyed

Setup at the start was −25.2 ps against S9's −13.5 ps, and the five setup
swaps brought it to +8.3 ps (S9: +3.1 ps after 15). As in S9, hold at FF
failed on the input port paths, which extraction reads about 30 ps below the
global route's estimate, and the first round put 351 hold buffers
(BUFx2 of the regular Vt) on them, S9 321.

The router spends no time on these markers from its sixth round on, and
destroying the wires of all 160 signal nets in them gave the same 139
markers again (72 shorts, 34 end-of-line keep-out, 20 metal spacing, 8
end-of-line spacing and five on cuts; 68 on M2 and 44 on M3). 102 of the 139
lie in the 7 µm band along the south edge, where 99 of the 351 new buffers
went, and 93 lie within 2 µm of a new buffer. That band held 94% to 98% of
its area in cells after the clock tree (worst windows at x = 83 to 93 and
226 to 242 µm, y = 1 to 6 µm, in the table above), since the tree's hold
repair already pads the port registers' inputs there. S9 had the same band
at 97.9%, and its 321 buffers routed clean after five router rounds.

Trial E7 (not a flow change; run by hand in a separate build on S10's routed
database, at 14 threads, from 23:07 UTC) kept the new cells out of that band
during the ECO's legalization (a placement blockage over y = 0 to 7 µm) and
gave them 4 free sites a side instead of 2; these two edits of the ECO
stage and its settings were made in the trial's own checkout and are not
committed, since the trial failed. The 351 buffers then stood at
y = 7.0 µm and above, none in the band, but the router stood at 201 markers
from its fourth round on (1,597, 393, 251, 207, 201, ...), 31 of them still
at x = 235 to 240 µm, y = 0 to 5 µm and 28 at x = 130 to 135 µm, y = 5 to
10 µm, and the trial was stopped at 00:11 UTC in its tenth router round. So
the buffers' own places are not the cause: the rerouted nets end on the
port registers' pins inside the full band, and the router cannot reach them
there. The remedies lie before routing: room in the south band from the
clock tree on (a density limit or padding at the port edge), or the input
ports' hold repaired with the margin that extraction takes away, at the tree
or at global route, where the router still routes every net. Neither was
tried. The extra router passes that commit b0762ea added are kept, since
they cost nothing when the first pass ends clean.

Sign-off
--------

Not run. The sign-off command, the project's own checks, the release bars,
the record of ``runs/signoff.csv`` and the metal-only trial on this base
were left out, since the ECO stage did not end. S10 therefore cannot show
whether the clock tree change mends S9's clock slew failure at TT: the
tree's leaves no longer cross the macros, but the limit is judged on the
extracted final route only.

.. image:: s10-routed.png

The picture shows the routed database (the start of the ECO stage),
coloured as in the README.
