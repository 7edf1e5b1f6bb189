S5: fifth full pass
===================

S5 ran in a fresh clone of the repository with an empty ``build/`` folder and
the locked limits beside the checkout. Synthesis, floorplan and global
placement ran at commit aee3e98 (``make global_place THREADS=8``); the clone
then took commit bbe3516 and ran ``make signoff THREADS=8 ROUTE_THREADS=14``.
The stage stamps of synthesis, floorplan and global placement were the same at
both commits, so make kept those three stages, and every S5 figure is that of
commit bbe3516.

Stages
------

=====================  ========  ==============================================
Stage                  Time (s)  Result
=====================  ========  ==============================================
Floorplan              99
Global placement       453
Repair                 146       setup +1.7 ps at SS, 51,420 cells (4,054
                                 buffers in 854 nets: 861 slew, 329 fanout and
                                 14 capacitance misses at the margins)
Detailed placement     165       setup -22.5 ps, hold -8.8 ps at FF, 51,490
                                 cells (S4: -17.7 ps, 49,582)
Clock tree             680       setup +20.0 ps, hold +10.0 ps at FF, 54,242
                                 cells (S4: -2.2 ps, 52,228)
Global route           458       before repair -44.1 ps; after repair +25.2
                                 ps, hold +9.9 ps at FF, no overflow, 54,679
                                 cells (S4: +0.1 ps, 52,757); one tied-input
                                 net buffered
=====================  ========  ==============================================

At global route the fences hold 1 to 2 points more of all cells than in S4
(retire 63.5% against 61.2%, rename 62.2% against 60.1%, map 63.1% against
60.3%), and the design's utilization is 63.5%. Layer usage after repair:
M2 61.2%, M3 53.2%, M4 48.5%, M5 20.7%, M6 42.0%, M7 3.3%, no overflow on any
layer, so no congestion map is drawn.

.. image:: s5-global-route.png

Detailed route
--------------

The detailed router (14 threads) converged far more slowly than on S4.
Violations after each round, with S4's for comparison:

.. code-block:: text

   S5  52187 20911 20495 4523 1793 1135 698 503 426 366 205 155 137 124 89 64
   S4  44841 16177 13853 1614  555  388 161  99  84  74  53  42  15   8  8  8  2  2  2  1  1  0

From the eleventh round on, each round took 7 to 23 minutes, mostly on one
thread. Of the 64 markers after the sixteenth round, 45 lie in one 5 by 5 um
window at x = 40 to 45 um, y = 20 to 25 um, in the retire fence, and most of
the rest at x = 25 to 40 um beside it, all on M2 to M5 between commit map
nets (end-of-line keep-outs 27, shorts 15, metal spacing 12, end-of-line
spacing 6, cut spacing 4).

Outcome
-------

The router reached 30 violations after 17 rounds, 6 after 21, 1 from the
22nd to the 27th and none after the 28th (10,630 s in all). The hot spot
window at x = 40 to 45 um, y = 20 to 25 um holds 163 cells at 84% local cell
area, 61 of them repair buffers. Later stages:

.. code-block:: text

   eco: start: setup WNS -10.2 ps, TNS SS -68.1 ps, hold WNS 2.4 ps, TNS FF 0.0 ps, 12 slew and 0 capacitance violations
   eco: vt swap round 1: 15 cells swapped, 0 undone for hold
   eco: Vt swap: setup WNS 19.7 ps, TNS SS 0.0 ps, hold WNS 2.4 ps, TNS FF 0.0 ps, 12 slew and 0 capacitance violations
   stage margins: passed, all 15522 meet at the final stage
   parasitics: M2-M3 +4.6% ok, M4-M5 -4.9% ok, M6-M7 -1.2% ok
   parasitics: 5603 of 8464 nets over 20 um within 15% (66.2%, at least 90%) FAIL
   SIGNOFF OPEN rename_unit (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO 288 s, final 216 s. The first sign-off at commit bbe3516 failed only on
pending rows that no longer failed (slack) and on the record of S4's figures;
commit 1a0a4bd brought the pending list to S5, and ``make signoff
RECORD=1`` in the same clone gave the verdict above (setup +19.7 ps at SS,
hold +0.4 ps at FF, port skew 37.3 ps, clock slew at TT 48.6 ps, IR drop
1.51%, power 78.1 mW, DRC and router violations 0). Electrical stays open:
12 pins at SS over the 320 ps slew limit, worst 330.4 ps on
``gen_alloc[2].u_bank_allocator._2020_/C``.

.. image:: s5-final.png

Cause of S4's setup loss
------------------------

S4 read setup +0.1 ps at SS after repair at global route, and -84.1 ps on the
extracted route, with no change of the netlist in between. To find where the
time went, S4's global route database was routed globally again (the rerun
read -11.8 ps at its worst endpoint) and the worst extracted paths were timed
through the same pins in both sessions (``report_checks -from -through -to``
on each path's pins). On the worst path, from
``u_commit_map.recovery_stage[1]`` to a map valid bit in slice 0:

.. code-block:: text

   stage (delay includes the wire into the cell)   global route   extracted
   launch clock at the register                    351.7 ps       329.6 ps
   capture clock at the register                   299.1 ps       274.2 ps
   load_slew12336 (net of 60 loads ahead)           82.5 ps       126.4 ps
   load_slew11551 (net of 57 loads ahead)           73.6 ps       109.9 ps
   load_slew11545 (net of 48 loads ahead)           47.4 ps        74.4 ps
   data path, launch to D                         1008.4 ps      1111.6 ps
   slack                                           +20.9 ps       -84.1 ps

The clocks moved by 3 ps net. The data path lost 103 ps, and 107 ps of it on
three stages, each fed by a net with 48 to 60 loads spread along the map band.
The other paths compared (map entries of slices 1, 6 and 7, two operand read
registers) show the same: 26 to 52 ps more on the wire to a far load of a net
with many loads (``net11454``, 89 pins, 25.6 fF and 9.7 kOhm of extracted
resistance in 293 pieces), and 2 to 17 ps on the other stages. The unit RC fit
matches each layer class on average, but the routed tree of a wide net with
many loads reaches its far loads over more resistance than the global
route's tree.

S4's slew misses at SS, apart from the net with a tied input (31 pins at up
to 532 ps), lay 21 ps over the 320 ps limit at the median and up to 50 ps over
at the 95th percentile; 1,217 of the 1,362 pins were loads of wide commit map
nets.

Fixes in the flow (commit 49cdf8c):

- Nets are split at 32 loads (a flow-only fanout limit), and slew and
  capacitance are repaired 20% inside their limits, at placement, after the
  clock tree and at global route.
- Setup is repaired 20 ps beyond zero after the clock tree and 25 ps at global
  route.
- The net with a tied input, which ``repair_design`` passes over, gets a
  buffer at global route (``buffer_slow_nets``). On S4's clock tree database
  the margins and that buffer took the estimated slew misses from 30 to 0.

ECO by Vt swap
--------------

The library's LVT, RVT and SLVT flavours of each of its 212 cells have the
same outline, pins and blockages in the LEF apart from the implant layers
(compared line by line with the Vt layer names masked), so a swap of flavour on
a routed database changes no wire. The ECO stage (commit bbe3516) now swaps
every cell on the worst path to each failing setup endpoint one step faster
(RVT to LVT, LVT to SLVT), undoes a swap that takes a hold path below 3 ps at
FF or SS, and repeats until no swap is left. On S4's routed database with its
final SPEF (test session, 8 s):

.. code-block:: text

   eco: start: setup WNS -84.1 ps, TNS SS -15543.2 ps, hold WNS 5.7 ps, TNS FF 0.0 ps, 1361 slew and 0 capacitance violations
   eco: vt swap round 1: 441 cells swapped, 0 undone for hold
   eco: vt swap round 2: 0 cells swapped, 0 undone for hold
   eco: Vt swap: setup WNS 1.2 ps, TNS SS 0.0 ps, hold WNS 5.7 ps, TNS FF 0.0 ps, 1361 slew and 0 capacitance violations

The ECO rounds with new buffers and a reroute stay off (``eco_rounds`` 0):
the cause of their stalled reroute on P17 and S4 is still not found.
