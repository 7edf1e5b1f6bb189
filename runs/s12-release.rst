S12: release 1.4, three RTL mends laid out once
===============================================

Release 1.4 changes the RTL of release 1.3 in three places (commit b3121f0):

- The tag free list refills the picked-tag buffer when four tags fit after
  the cycle's take. It judged the room on the count before the take, so after
  a group of fewer than four destinations the buffer held five tags, took
  four and picked none, and four-destination groups then left one every
  second cycle (2 renames per cycle, 1.6 G renames/s).
- The ``clk`` reset enters only when the capture register and all three
  delayed samples of ``rst_n`` are active. It looked at the capture register
  and the third delayed sample alone, so an assertion within three cycles of
  a release entered at the next edge and released again.
- ``axi_bvalid``, ``axi_rvalid`` and their payloads clear at every ``aclk``
  edge at which the ``aresetn`` pin is low, two edges ahead of the reset
  register.

The flow SDC's reason for the ``scan_en`` multicycle paths changed in the
same commit, which made the flow rerun from global placement.

On release 1.3's RTL the bench now fails: the workload's mixed stream renames
3.099 micro-ops per cycle (``bench_rename_gps`` 2.479) and its
four-destination stream after the offset 2.000; the ``rate`` run sees
``dec_ready`` high in 16 of 32 cycles after a 0111 group; ``reset_core``
replays the reads of tag 7 in the cycles after a one-cycle release; and
``reset_axi`` sees ``axi_bvalid`` or ``axi_rvalid`` high in the ``aclk``
cycle after ``aresetn`` edge 0. All four pass on release 1.4's RTL.

How the run went
----------------

S12 ran ``make final views build/flow/routed_named.odb THREADS=8
ROUTE_THREADS=14`` in a fresh clone of commit b3121f0 with an empty
``build/``, from 17:22 UTC. Synthesis to detailed routing ended clean, but
the ECO stage could not reroute its changes, and two flow changes followed,
each rerunning the flow from the stage that it changed:

=======  ========================  ============================================
Commit   Reran from                Result
=======  ========================  ============================================
b3121f0  synthesis                 global route: setup −15.8 ps, hold +8.8 ps
                                   at FF; route clean after 20 rounds; ECO
                                   stopped, 1,293 router markers
ba390d8  ECO                       ECO stopped, 299 router markers
095643c  global route              setup −154.4 ps at global route; stopped
f4e7d01  global route              setup +23.1 ps at global route; route clean
                                   after 17 rounds; ECO ended at setup
                                   −19.3 ps
2ceca9f  ECO                       ECO ended at setup +14.1 ps, hold +9.6 ps
                                   at FF, 2 pins over the slew limit
=======  ========================  ============================================

The stamps of the stages before the one that changed held the same content
hash at each step, so the databases that were kept are those that a build
from an empty folder at 2ceca9f makes at 8 threads. The last two steps ran
in a second clone (2ceca9f) on a copy of the first build.

The first ECO
~~~~~~~~~~~~~

Extraction of the first route read setup at −3.3 ps and hold at FF at
−4.0 ps, with 16 pins over the slew limit and one over the capacitance limit.
The Vt swaps left 8 and 1. The round's ``repair_design`` worked to the
placement stages' 20% margins and found 104 slew violations, so it added
130 buffers on 101 nets, and hold repair 46 cells; 327 nets were rerouted.
The router went from 6,244 markers to 1,293 in eight rounds and then held
there for twelve more, and a second pass with the wires of the 771 nets in
those markers destroyed ended at 1,303. The stage was stopped.

With the ECO's slew and capacitance repair at the limits (commit ba390d8),
the round added 2 buffers and 43 hold cells and rerouted 93 nets. The router
went from 1,349 markers to 299 in four rounds and held there, and a second
pass ended at the same 299. Every marker named a rerouted net, and most lay
in the south edge band between x = 100 and 200 um. The worst of them were
on the nets that extraction had found over the slew limit:

::

   u_operand_read._5371_/A2   605.0 ps   hold16349 (HB4xp67, global route) 30 um away
   u_event_counters._2351_/A  462.9 ps   u_operand_read._3967_ (INVx1), loads 70 um apart
   hold16349/Y                25.5 fF    capacitance limit 23.0 fF

Both drivers came from the global route stage's setup and hold repair, which
ran after its slew repair and check no slew on the nets that they change.
The stage now repairs slew once more after them (commit 095643c). At the
placement stages' 20% margins and with a buffer on each net left over the
limit, that pass put a BUFx6f on the critical release net
(``release_valid[2]``, 108.7 ps in the buffer) and setup fell to −154.4 ps,
so the run was stopped before routing. Commit f4e7d01 repairs to the limits
alone and then repeats setup repair, keeping the new buffers, and hold
repair: 6 slew violations on the estimate, 9 buffers on 6 nets, then 5 hold
cells, and no pin over either limit on the estimate at the end.

Stages
------

Times of the stages that made the kept databases (f4e7d01 for global
route and after):

=====================  ========  ==============================================
Stage                  Time (s)  Result
=====================  ========  ==============================================
Floorplan              58
Global placement       261       22 spare clusters
Repair                 152
Detailed placement     88        51,745 cells; setup −16.8 ps at SS on the
                                 placement estimate
Clock tree             402       53,539 cells; 968 hold cells; setup
                                 +13.8 ps, hold +10.1 ps at FF
Global route           401       54,270 cells, no overflow; setup +23.1 ps,
                                 hold +10.2 ps at FF; no pin over the slew
                                 or capacitance limit on the estimate
Detailed route         2,420     17 rounds, no violation
=====================  ========  ==============================================

The first route (global route of b3121f0) took 20 rounds and 2,714 s.
Violations after each round of the kept route: 50,739, 20,732, 19,697,
3,789, 1,531, 788, 394, 236, 166, 151, 90, 47, 21, 7, 7, 7, 0.

ECO stage on the kept route
---------------------------

::

   start: setup WNS 6.5 ps, hold WNS -8.0 ps, 2 slew and 0 capacitance violations
   hold vt swap: 92 cells slower                        hold WNS -5.9 ps
   round 1: 58 cells added, 0 resized or moved, 114 nets rerouted
   round 1 pass 0 router violations by round: 1552, 167, 77, 1, 1, 0
   round 1: setup WNS -14.0 ps, hold WNS 6.3 ps, 10 slew and 0 capacitance violations
   round 2: 43 cells added, 14 resized or moved, 107 nets rerouted
   round 2 pass 0 router violations by round: 1688, 231, 182, 47, 28, 14, 11, 9, 5, 5, 0
   round 2: setup WNS 14.1 ps, hold WNS 8.6 ps, 2 slew and 0 capacitance violations
   closing slew Vt swap: 2 slew and 0 capacitance violations left

The reroute of round 1 cost the critical path 20.5 ps: the worst path runs
from ``u_commit_map.queue_count[3]`` through the release net to
``gen_alloc[3].u_bank_allocator.free_count[3]``, 136 um from the retire stage
to the east allocator. With f4e7d01's ECO, which still put a buffer at the
loads' centre of each net that ``repair_design`` leaves over the slew limit,
two such buffers landed on that net, its last wire took 170.6 ps, and the
stage ended at −19.3 ps. Without them (2ceca9f), round 2's setup repair
brought the path back to +14.1 ps, and its reroute kept it. Two pins stay
over the slew limit on the extracted wires, which neither ``repair_design``
at the limits nor the closing Vt swap mended. The stage took 2,415 s.

Sign-off
--------

``make signoff RECORD=1`` and ``signoff run signoff/rename_unit.toml
--release`` ran side by side on the final database of 2ceca9f. The release
run's report:

.. code-block:: text

   PASS  lock, placement, grid, size, macros, structure, bench, crossings, design, equiv,
         parasitics, slack, corners, coverage, rtl, lvs, gatesim, drc, routing, exceptions,
         constrained, sdc, power, mutants, ir, goals, record
   FAIL  electrical, frozen, clocks
   figures: cell_area_um2=7449.6 wire_length_um=5.3091e+05 power_mw=78.443
            setup_slack_ns=0.014075 hold_slack_ns=0.008574
   SIGNOFF FAIL rename_unit (not signed off): 27 passed; failed: frozen, clocks, electrical

Failed items:

.. code-block:: text

   electrical slew/func/SS   2 pins over; worst wire13045/A 0.3312 ns, wire11102/A 0.33 ns (at most 0.32)
   frozen placement          u_operand_read._4085_ (was 179.982 42.66 R0, is 179.928 42.66 R0)
   clocks port_skew/func/SS  0.12873 ns (at most 0.0625), u_operand_read.opr_data[362]/CLK at 0.4442,
                             mean 0.3154; 256 of 1591 port registers over
   clocks slew/func/TT       110.99 ps (at most 60), u_operand_read.lookup_tag[38]/CLK; 7 of 4881 pins over

``make signoff`` ended with the same three failures (``SIGNOFF FAIL``, 26
passed; its ``record`` item did not apply, so ``runs/signoff.csv`` still holds
S11's figures). Of the project's own checks beside it, only the parasitic
correlation failed, as listed in ``signoff/pending`` (5,449 of 8,671 nets
over 20 um within 15%, 62.8%); the scan shift (eight chains, 298 s), the
four-state run, the Vt share (SLVT 0.7% of 54,371 cells), the outline and the
stage margins (all 15,298 endpoints meet) passed.

The goals pass on the bench of release 1.4, whose rename rate comes from the
mixed destination stream: ``bench_rename_gps`` 3.2, 8 reads and 4
allocations per cycle.

The clock failure is that of S9 on another placement: one leaf of the
operand read reaches its flops late and slowly. The clock tree stage moves
flops that lie over 20 um from their leaf to a nearer one, which cleared
S9's leaf in S11, but not this one. The slew pins are the inputs of two wire
buffers from the global route stage, on long nets. The moved cell was
resized in the ECO's second round, and the legalization that locks every
unchanged cell left it free. None of the three was worked on after S12, and
all three stand in ``signoff/pending``.

.. image:: s12-final.png

The picture shows the final database, coloured as in the README.
