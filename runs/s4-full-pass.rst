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
commit 4ce77c4 with the stage outputs then touched in stage order. Synthesis
without the sort gives another order of wires in each run, so a rebuild of
commit 4ce77c4 gives another netlist order and layout.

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
