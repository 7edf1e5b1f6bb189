S7: seventh full pass, signed off
=================================

S7 ran in a fresh clone of the repository with an empty ``build/`` folder and
the locked limits beside the checkout, on a new machine (S6's databases were
not kept). Every stage from synthesis to the hand-off views ran at commit
f8189fb (``make signoff THREADS=8 ROUTE_THREADS=14``, from 18:03 UTC). The
sign-off that this first command started was stopped in its first minute;
the clone then took commit 6d152f7, which changes only ``signoff/pending``
(the electrical row goes, see below), and ``make signoff THREADS=8
ROUTE_THREADS=14 RECORD=1`` kept every stage and ran the sign-off command and
the project's own checks (21:55 to 22:25 UTC). ``signoff run
signoff/rename_unit.toml --release --out build/signoff/release`` then ran on
the same build.

Stages
------

Every stage repeats S5 and S6 to the last digit up to the ECO stage. This
shows again that the flow repeats at a fixed thread count on another machine.

=====================  ========  ==============================================
Stage                  Time (s)  Result
=====================  ========  ==============================================
Floorplan              78
Global placement       329
Repair                 137
Detailed placement     145       setup -22.5 ps, TNS -168.6 ps, hold -8.8 ps at
                                 FF, 51,490 cells
Clock tree             531       setup +20.0 ps, hold +10.0 ps at FF, 54,242
                                 cells
Global route           386       setup +25.2 ps, hold +9.9 ps at FF, no
                                 overflow, 54,679 cells of 7,409.9 um2
Detailed route         10,946    28 rounds, no violation at the end
ECO                    308       extraction 152 s; 15 setup swaps, 1 slew swap
Final                  365       fill, extraction, GDS
=====================  ========  ==============================================

The whole pass took about 4 h 20 min at 8 threads (14 for detailed routing):
3 h 50 min for the stages and the views, and 30 min for the sign-off command
and the own checks, which run side by side.

Detailed route
--------------

Violations after each round, as in S5 (the first 9 also as in S6):

.. code-block:: text

   S7  52187 20911 20495 4523 1793 1135 698 503 426 366 205 155 137 124 89 64
       30 30 12 6 6 1 1 1 1 1 1 0

The global route has no overflow on any layer, so no congestion map is drawn;
its picture is that of S5 (``s5-global-route.png``), since the database is
the same. The slow rounds from the eleventh on are those of S5's hot spot in
the retire fence (``s5-full-pass.rst``).

ECO
---

The ECO stage's report (``build/flow/reports/eco_rounds.rpt``):

.. code-block:: text

   start: setup WNS -10.2 ps, TNS SS -68.1 ps, hold WNS 2.4 ps, TNS FF 0.0 ps, 12 slew and 0 capacitance violations
   setup vt swap round 1: 15 cells swapped, 0 undone for hold
   setup vt swap round 2: 0 cells swapped, 0 undone for hold
   Vt swap: setup WNS 19.7 ps, TNS SS 0.0 ps, hold WNS 2.4 ps, TNS FF 0.0 ps, 12 slew and 0 capacitance violations
   slew vt swap round 1: 1 cells swapped, 0 undone for hold
   slew vt swap round 2: 0 cells swapped, 0 undone for hold
   slew Vt swap: setup WNS 19.7 ps, TNS SS 0.0 ps, hold WNS 2.4 ps, TNS FF 0.0 ps, 0 slew and 0 capacitance violations

The setup swaps are those of S5. The 12 slew pins of S5 are loads of one
net, ``net12871`` (16 loads), and one swap of its driver ``fanout12872``
from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL took all 12 under the limit
(driver read from ``routed.odb`` and ``final.odb`` in a test session).
At sign-off the worst slew is 309.3 ps at SS on
``gen_alloc[2].u_bank_allocator._2020_/C`` (S5: 330.4 ps on the same pin,
limit 320 ps). The worst setup and hold slacks did not move. This is the first run of the slew swap
on an extracted route.

Sign-off
--------

``make signoff RECORD=1`` (commit 6d152f7):

.. code-block:: text

   stage margins: placed WNS   -22.5 ps, margin 90 ps, 15582 of 15990 endpoints meet it
   stage margins: cts    WNS    20.0 ps, margin 60 ps, 15811 of 15990 endpoints meet it
   stage margins: final  WNS    19.7 ps, margin 0 ps, 15990 of 15990 endpoints meet it
   stage margins: placed to final, worst change -252.0 ps, 1st percentile -159.3 ps, median -27.4 ps over 15990 endpoints
   stage margins: cts    to final, worst change -138.8 ps, 1st percentile -51.5 ps, median -6.3 ps over 15990 endpoints
   stage margins: passed, all 15522 meet at the final stage
   parasitics: M2-M3    44577        44252.4        46286.2    +4.6% ok
   parasitics: M4-M5     8585        37492.6        35664.6    -4.9% ok
   parasitics: M6-M7     2485        23206.9        22920.8    -1.2% ok
   parasitics: 5603 of 8464 nets over 20 um within 15% (66.2%, at least 90%) FAIL
   scan_shift: PASS, 8 chains in 274 s
   vt share: passed, SLVT 0.6% of 54679 cells, limit 32%
   outline: passed
   ir: VDD worst static drop 15.16 mV (2.17%)
   ir: VSS worst static drop 14.27 mV (2.04%)
   xcheck_tb: PASS
   SIGNOFF PASS rename_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: check-parasitics failed, listed in signoff/pending

Items of the sign-off command's report (``build/signoff/rename_unit/report.json``):

.. code-block:: text

   slack       setup +19.7 ps at SS, hold +0.4 ps at FF and +13.7 ps at SS
   electrical  slew/func/SS | 0 pins over; worst gen_alloc[2].u_bank_allocator._2020_/C 0.3093 ns (at most 0.32)
   electrical  capacitance/func/SS | 0 pins over; worst u_rename_stage._7657_/Y 16.31 fF (at most 23.04)
   clocks      port_skew/func/SS/clk | 0.037319 ns (at most 0.0625); 0 of 1592 port registers over
   clocks      slew/func/TT | 48.582 ps (at most 60); 0 of 4837 pins over
   ir          drop/VDD | 1.5104 % (at most 3); drop/VSS | 1.3373 % (at most 3)
   power       total | 78.11 mW on the run test=workload, mode func, corner TT
   drc         0 violations beyond the stock classes; router violations 0
   lvs         0 shorts; 0 of 55662 nets open

The release bars on the same build (``signoff run signoff/rename_unit.toml
--release --out build/signoff/release``, 22:25 to 22:38 UTC):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rename_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks all pass but the correlation of long nets, which
``signoff/pending`` lists (its figures are those of S5, since the routed
database is the same).

.. image:: s7-final.png
