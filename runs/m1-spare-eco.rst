M1: a metal-only change with spare cells
========================================

M1 ran ``make spare-eco THREADS=4`` (``scripts/spare_eco.tcl``) on S9's final
database, then ``signoff run signoff/rename_unit_spare_eco.toml --only
frozen,timing,layout``. The trial configuration shares the block's limits,
modes and settings (``signoff/rename_unit.common.toml``) and freezes
``base_layers``, ``logic``, ``pins``, ``pin_order`` and ``outline`` against
S9's final database.

The script took the first cluster with a free inverter pair and the nearest
net with at least 100 ps of setup slack at SS and 20 ps of hold slack at FF::

   cluster c00: pair at 14.715 11.205 um, 1541 driver and load pairs within 10 um
   net u_commit_map._7839_ (2 pins), driver u_commit_map._15540_/Y (OA222x2_ASAP7_75t_L),
       load u_commit_map._15541_/B (OA21x2_ASAP7_75t_L)
   edit: spare_c00_inv_0/A from spare_c00_lo to u_commit_map._7839_,
         spare_c00_inv_0/Y to spare_c00_eco_0, spare_c00_inv_1/A from spare_c00_lo
         to spare_c00_eco_0, spare_c00_inv_1/Y to spare_c00_eco_1,
         u_commit_map._15541_/B from u_commit_map._7839_ to spare_c00_eco_1
   router: 2 rounds, violations by round: 5, 0 (1482 s)
   nets rerouted: spare_c00_eco_0, spare_c00_eco_1, spare_c00_lo, u_commit_map._7839_
   cells: none created, removed, moved or resized

The script clears the dont_touch of the two spares and of the tie net for
the edit and sets it again after, takes the wires off the four changed nets
only, and fails if any other net or cell changed or the router leaves a
violation. The whole script took 1,913 s, of which detailed routing took
1,482 s at 4 threads, almost all of it pin access and the router's passes
over the whole die.

=============================  ==================  ==================
Figure                         Before (S9)         After (M1)
=============================  ==================  ==================
Changed path, setup at SS      173.8 ps            156.6 ps
Changed path, hold at FF       131.5 ps            138.3 ps
Worst setup at SS (sign-off)   +3.9 ps             +3.9 ps
Worst hold at FF (sign-off)    +10.0 ps            +10.0 ps
=============================  ==================  ==================

The trial sign-off's ``frozen`` check passed its five items with 0 cells
added, removed, resized or moved and 4 nets rerouted, so the router moved no
neighbour's wire. ``slack``, ``electrical``, ``corners``, ``placement``,
``routing``, ``grid``, ``ir`` and ``power`` passed. ``clocks`` failed on the
same leaf as S9 (133.46 ps at TT, 10 pins), which the change does not touch.
The verdict is ``SIGNOFF FAIL`` for that check alone.

Not run: ``drc`` and ``lvs`` of the changed GDS, and the function groups
(bench, equiv, rtl), which the ``--only`` selection left out. The failure of
the script when the router leaves a violation was not exercised; its other
failures (no free pair, a missing input) were, on a development base built by
``tests/cases/spare_eco_base.tcl``.
