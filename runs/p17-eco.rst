P17 after routing: ECO, correlation and a partial sign-off
==========================================================

P17's clean detailed route (commit 03cfced, see the record of P14 to P17) was
taken through the stages that follow it in its clone: ``make signoff
THREADS=8 ROUTE_THREADS=14`` at commit 686b671, whose stage inputs equal
03cfced's. The ECO and final stages ended, ``make views`` stopped at its
read-back, and sign-off was then run alone on the final database with
``signoff run signoff/rename_unit.toml -j 6 --only layout,decks,timing``. The
correlation check ran on the routed database in a folder of its own.

ECO stage
---------

Each round repairs on the extracted wires, reroutes the changed nets and
extracts again (``eco_rounds.rpt``, the router's log of each round):

=========  ==========  ===========  ===========  =====  ==========================
Figure     Setup (ps)  TNS SS (ps)  Hold FF (ps)  Slew   Router violations by round
=========  ==========  ===========  ===========  =====  ==========================
Start      -46.5       -3,293.5     -0.3          258    0
Round 1    -29.6       -774.3       +6.3          34     1,777, 256, 177 (868 s)
Round 2    -21.9       -519.9       +10.0         34     736, 377, 371 (987 s)
=========  ==========  ===========  ===========  =====  ==========================

Three causes showed. The fixes below went into run S4, whose ECO reroute
then stalled, so that the stage now runs no round (see S4's record):

- Repair times every net that it changes from placement, and its own figure
  ended at +0.1 and +0.0 ps in the two rounds. Extraction then read 22 to 30
  ps less. The ECO now repairs to a 25 ps margin, in up to three rounds.
- Three router rounds a round left violations behind (371 at the end), and
  the final database kept them. The ECO's router now runs up to 20 rounds and
  stops at none.
- The 34 slew violations are one net and two clock buffers. The net
  ``u_rename_stage._1559_`` is driven by an AO21x1 with A1 tied low through a
  constant port of the rename stage, and has 29 loads over 36 um. Its slew
  was 463 ps after placement and 528 ps at SS after routing, and
  ``repair_design`` never visited it, at any stage or in the ECO (its debug
  trace lists the other drivers of the stage). The ECO stage now
  buffers every signal net that the slew report still lists after
  ``repair_design``; on P17's ECO database that took the count from 34 to 4. The buffers ``macro_clock_buffer_1`` and ``_2`` (BUFx4, each
  driving four 25 fF macro clock pins) gave 321 ps. Each macro clock pin now
  has a BUFx12f of its own.

Sign-off on the final database
------------------------------

.. code-block:: text

   FAIL  parasitics   10 of 53749 loaded nets have no or partial parasitics: aclk_balance_0 ...
   ERROR power, ir    yosys: Cannot add cell `\aclk_balance_0' because a signal with the same name was already created
   OPEN  slack        setup/func/SS -19.1 ps (31 of 10327 endpoints), output_setup/func/SS -32.8 ps on ren_seq[8] (59 of 781)
   OPEN  electrical   slew/func/SS 34 pins over, worst u_rename_stage._12361_/A2 527.9 ps (at most 320)
   OPEN  routing      4 of 31 items passed; OPEN lvs 33 shorts; OPEN drc M5.S.2 2, V4.S.1-2-3 1, V5.S.1-2-3 1 (36 of 175 windows)
   PASS  clocks       port skew 48.1 ps at SS (at most 62.5), clock slew 50.2 ps at TT (at most 60); hold +6.0 ps
   PASS  placement, grid, macros, corners, sdc, constrained, exceptions

The routing, LVS and DRC markers lie west of x = 52 um, where the ECO's
rerouted nets left their 371 violations. The aclk balance buffers and their
nets had the same names (``aclk_balance_0`` and so on), so that a SPEF node
of the net read as a pin of the cell, and the netlist could not be
flattened. The views' read-back failed on the same SPEF (165 warnings, 10
drivers partly annotated). The nets are now named ``aclk_balance_net_N``.

The ECO and final stages read the constraints ahead of the parasitics, so
their port budgets took the clock arrival of the unannotated tree. On the
final database ``ren_seq[8]`` read -21.9 ps that way and -34.8 ps with the
SPEF read first, against -32.8 ps at sign-off. Both stages now read the SPEF
first.

Correlation
-----------

``scripts/parasitics.tcl`` on P17's routed database, with the fit of S3 in the
technology set-up:

.. code-block:: text

   parasitics: M2-M3    43968        43314.9        52734.3   +21.7% FAIL
   parasitics: M4-M5     7577        32141.2        34371.9    +6.9% ok
   parasitics: M6-M7     2065        20276.0        21759.6    +7.3% ok
   parasitics: 5849 of 7862 nets over 20 um within 15% (74.4%, at least 90%) FAIL

The S3 fit had taken the routed lengths of each net. The estimate before
routing uses the global route's own lengths and layers, so the check now also
writes those (a unit capacitance on one layer at a time), and the fit takes
capacitance from them with the three class totals as weighted equations. On
the same P17 nets the new values give M2-M3 +5.8%, M4-M5 -2.1% and M6-M7
+0.1%, with 5,440 of 7,862 long nets within 15% (69.2%). The long-net share
cannot reach 90% by unit values. The global route's length lies within 15%
of the routed length for 92.3% of those nets, and their extracted
capacitance per um spreads from 0.174 to 0.227 fF/um (10th to 90th
percentile). A fit to the routed lengths themselves reached 88.8%.

Stage margins
-------------

``scripts/stage_margins.tcl`` on P17's reports (final after the ECO):

.. code-block:: text

   stage margins: placed WNS   -19.7 ps, margin 90 ps, 15257 of 15990 endpoints meet it
   stage margins: cts    WNS     0.3 ps, margin 60 ps, 15393 of 15990 endpoints meet it
   stage margins: placed to final, worst change -398.3 ps, 1st percentile -301.6 ps, median -37.2 ps
   stage margins: cts    to final, worst change -297.8 ps, 1st percentile -225.1 ps, median -10.0 ps
   stage margins: FAIL ren_seq[25] placed 90.8 ps, cts 91.7 ps, final -2.3 ps
   stage margins: FAIL ren_seq[17] placed 93.5 ps, cts 96.5 ps, final -0.5 ps

Not run
-------

``make views`` stopped at its read-back, so no view of P17 was written whole.
Sign-off's function, logic and project groups did not run on P17. All the
fixes above go into run S4, from synthesis.
