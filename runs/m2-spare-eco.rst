M2: a metal-only change with spare cells on release 1.3's base
==============================================================

M2 repeats trial M1 (``runs/m1-spare-eco.rst``) on the final database of
S11, the run of release 1.3. It ran ``scripts/spare_eco.tcl`` at 4 threads
on S11's build (the commands of ``make spare-eco THREADS=4``, run without
make beside S11's sign-off), then ``signoff run
signoff/rename_unit_spare_eco.toml --only frozen,timing,layout`` and, in a
second run, ``--only drc,lvs``. The trial configuration shares the block's
limits, modes and settings and freezes ``base_layers``, ``logic``, ``pins``,
``pin_order`` and ``outline`` against S11's final database.

The script took the first cluster with a free inverter pair and the nearest
net with at least 100 ps of setup slack at SS and 20 ps of hold slack at FF,
the same cluster and net as M1::

   before: worst setup SS 0.4 ps, worst hold FF 10.0 ps (extracted)
   cluster c00: pair at 14.715 11.205 um, 1540 driver and load pairs within 10 um
   net u_commit_map._7839_ (2 pins), driver u_commit_map._15540_/Y (OA222x2_ASAP7_75t_L),
       load u_commit_map._15541_/B (OA21x2_ASAP7_75t_L)
   spares spare_c00_inv_0 -> spare_c00_inv_1; driver 0.76 um and load 0.62 um from the pair
   edit: spare_c00_inv_0/A from spare_c00_lo to u_commit_map._7839_, spare_c00_inv_0/Y
         to spare_c00_eco_0, spare_c00_inv_1/A from spare_c00_lo to spare_c00_eco_0,
         spare_c00_inv_1/Y to spare_c00_eco_1, u_commit_map._15541_/B to spare_c00_eco_1
   router: 2 rounds, violations by round: 6, 0 (795 s, 0 restarts after DRT-1231)
   nets rerouted: spare_c00_eco_0, spare_c00_eco_1, spare_c00_lo, u_commit_map._7839_
   cells: none created, removed, moved or resized
   after: worst setup SS 0.4 ps, worst hold FF 10.0 ps (extracted)

The whole script took 1,004 s, of which the router took 795 s at 4 threads
(M1: 1,913 and 1,482 s on the slower machine).

=============================  ==================  ==================
Figure                         Before (S11)        After (M2)
=============================  ==================  ==================
Changed path, setup at SS      176.8 ps            158.6 ps
Changed path, hold at FF       143.2 ps            150.4 ps
Worst setup at SS (sign-off)   +0.359 ps           +0.359 ps
Worst hold at FF (sign-off)    +9.872 ps           +9.872 ps
=============================  ==================  ==================

The trial sign-off's ``frozen`` check passed its five items, ``base_layers``
among them, with 0 cells added, removed, resized or moved and 4 nets
rerouted, so the router moved no neighbour's wire. ``placement``, ``grid``,
``parasitics``, ``electrical``, ``slack``, ``corners``, ``macros``,
``routing`` (0 router violations, 0 opens, 0 shorts), ``power``, ``ir``,
``exceptions``, ``constrained``, ``clocks`` and ``sdc`` passed: 15 passed,
``antenna`` not applicable (``SIGNOFF PARTIAL``, since ``--only`` left the
function groups out).

The second run (``--only drc,lvs``) passed both on the changed GDS and
netlist: ``lvs`` 7 of 7 items and ``drc`` 3 of 3, with the macros taken as
their LEF pins, as in the block's own sign-off. M1 did not run them.

Not run: the function groups (bench, equiv, rtl, gatesim, mutants,
coverage), which the ``--only`` selections left out. The change keeps the
logic by an inverter pair, which the frozen ``logic`` item judges. The
script's failure when the router leaves a violation was not exercised.
