S4: fourth full pass
====================

S4 ran ``make route THREADS=8 ROUTE_THREADS=14`` in a fresh clone with an
empty ``build/`` folder and then ``make signoff THREADS=8 ROUTE_THREADS=14
RECORD=1`` in the same clone. Its stages ran at three commits:

- Synthesis to detailed placement at commit 5d33a54. A first start at commit
  bbe9860 had reached detailed routing (global route after repair -14.9 ps,
  no overflow) when the macro clock pins got a buffer each (commit cebe697),
  and the new bench runs then changed ``design.json``, which the synthesis
  stamp held whole until commit 5d33a54.
- Clock tree to detailed routing at commit 397a907, after a clock tree stage
  had stopped on a macro buffer hung on another macro buffer's net.
- The ECO stage and everything after it at commit 4ce77c4, with no ECO
  round (see below).

Each stage's inputs are the same at commit 4ce77c4 as at the commit it ran
at, so every S4 figure is that of commit 4ce77c4. Commit 9c5dea5, which
sorts the design in synthesis, came while S4 ran and was taken out again in
commit 4ce77c4, so that S4's stages kept their inputs; a make run in the clone
had rewritten the stage stamps for it, and they were computed again at
commit 4ce77c4 with the stage outputs then touched in stage order. The sort
came back after S4 in commit 505df6b. Synthesis without the sort gives
another order of wires in each run, so a rebuild of commit 4ce77c4 gives
another netlist order and layout.

The unit RC values are those fitted on P17's route (commit bbe9860), so S4 is
the first run on them and the first run that the fit did not use.

Stages
------

=====================  ========  ==============================================
Stage                  Time (s)  Result
=====================  ========  ==============================================
Floorplan              110
Global placement       537
Repair                 262       setup +1.6 ps at SS, 49,572 cells
Detailed placement     177       setup -17.7 ps, hold -9.0 ps at FF, 49,582 cells
Clock tree             693       setup -2.2 ps, hold +9.5 ps at FF, 52,228 cells
Global route           444       overflow 0; before repair -63.4 ps; after
                                 repair +0.1 ps and hold +9.8 ps at FF,
                                 52,757 cells
Detailed route         4,613     22 rounds, no violation
=====================  ========  ==============================================

The detailed router's rounds at 14 threads:

.. code-block:: text

   44841 16177 13853 1614 555 388 161 99 84 74 53 42 15 8 8 8 2 2 2 1 1 0

Correlation
-----------

``scripts/parasitics.tcl`` on S4's routed database:

.. code-block:: text

   parasitics: M2-M3    44249        43412.7        46023.3    +6.0% ok
   parasitics: M4-M5     7426        31411.5        30761.3    -2.1% ok
   parasitics: M6-M7     2028        19749.5        19805.3    +0.3% ok
   parasitics: 5308 of 7608 nets over 20 um within 15% (69.8%, at least 90%) FAIL

The class totals meet their limit on a run that the fit did not use. The
long nets miss, as P17's record explains.

Extracted timing before the ECO
-------------------------------

The unit capacitance of P17's fit lies 5 to 20% below S3's on M2, M3, M5 and
M7, so repair before routing worked on faster wires than in P17, and
extraction read more against it:

.. code-block:: text

   S4 eco: start: setup WNS -84.1 ps, TNS SS -15543.2 ps, hold WNS 5.7 ps, TNS FF 0.0 ps, 1361 slew and 0 capacitance violations
   P17 eco: start: setup WNS -46.5 ps, TNS SS -3293.5 ps, hold WNS -0.3 ps, TNS FF -0.3 ps, 258 slew and 0 capacitance violations

S3's values overestimated M2-M3 wire by 21.7%, and that error worked as a
setup and slew margin before routing. The class totals now match, so about
half of the nets carry more wire than repair assumed.

ECO stage
---------

Two starts of the ECO stage were stopped:

- With three rounds and a 25 ps repair margin (commit a19c912), the first
  round's repair left 271 new or resized cells to legalize and 393 nets to
  reroute. Its router
  started from 9,557 violations, and the start was stopped for time.
- With one round (commit 8510d13), the same repair and the same 393 nets.
  The router hit DRT-1231 on ``u_operand_read.opr_data[159]$_DFF_P_/SE``,
  took the wires off net13325 and ran again, and then stalled:

  .. code-block:: text

     9557 4566 4332 4007 3996 3995 3995 3995 3995 3995 3995 3995 3995 3995 3995 3995 3995 3995 3995 3995

  The 3,995 markers were 1,658 shorts, 1,525 end-of-line keep-outs, 271 cut
  spacings, 253 end-of-line spacings, 248 metal spacings and 40 cut shorts,
  between x = 25 and 35 um in the rename and retire fences, mostly on the
  nets of new buffers (net15874, net15935 and others). Legalization had
  placed all 271 new and resized cells (no failure). P17's second round had
  stalled the same way at 371. The cause is not found.

The stage now runs no round (commit 4ce77c4) and passes the clean routed
database on, extracted.

Sign-off
--------

``make signoff`` ran the sign-off command on the final database and GDS
beside the project's own checks. The command's report, with the pending list
as it stood before the run:

.. code-block:: text

   PASS  placement, size, grid, structure, macros, design, bench, crossings, equiv, coverage,
         parasitics, corners, rtl, gatesim, mutants, power, exceptions, clocks, constrained,
         sdc, ir, goals, lock
   FAIL  routing, drc, lvs   only their pending rows failed: "nothing fails under the pending row"
   OPEN  slack        setup/func/SS: -0.084084 ns, u_commit_map.recovery_stage[1]$_SDFF_PP0_/QN to
                      u_register_map.gen_slice[0].u_slice.gen_entry[3].valid$_SDFFE_PP1P_/D; 458 of 10327 endpoints miss
                      output_setup/func/SS: -0.031868 ns, u_rename_stage.out_valid[0]$_SDFF_PP0_/QN to ren_seq[10]; 40 of 781
   OPEN  electrical   slew/func/SS: 1361 pins over; worst u_rename_stage._12420_/A2 0.5318 ns (at most 0.32)
   figures: cell_area_um2=7106.4 wire_length_um=4.7625e+05 power_mw=77.082 setup_slack_ns=-0.084084 hold_slack_ns=0.005327

Routing has no violation, open or short; LVS finds no short and no open; the
DRC deck on 36 of 175 windows finds nothing beyond a stock block's classes.
Clocks pass: port register skew 41.0 ps at SS (at most 62.5), clock slew
47.9 ps at TT (at most 60). Static drop is 1.57% on VDD and 1.35% on VSS.

The routing, DRC and LVS rows were then removed from the pending list, and
``signoff run signoff/rename_unit.toml`` ran again on the same database:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN rename_unit (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks:

.. code-block:: text

   ir: VDD worst static drop 15.56 mV (2.22%)
   ir: VSS worst static drop 14.45 mV (2.06%)
   scan_shift: chain 0: clk, 681 flops, inverted: pass, 1369 bits   (and chains 1 to 7)
   xcheck: PASS in 1 s
   vt share: passed, SLVT 0.7% of 52757 cells, limit 32%
   outline: passed
   stage margins: 73 of 15393 endpoints miss at the final stage
   parasitics: 5308 of 7608 nets over 20 um within 15% (69.8%, at least 90%) FAIL

The worst setup paths run from the commit map's recovery stage into the map's
valid bits (the flush fan-out), and from the rename stage's output registers
to ``ren_seq``. The slew misses come from S4's extracted wires against an
estimate that the new fit no longer inflates, and from the rename stage net
that ``repair_design`` never visits.

Not run
-------

No ECO round ran, so nothing was repaired on extracted wires. The views were
written and read back, and the release bars were not applied.
