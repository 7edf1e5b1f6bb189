H2 and H3: the retire stage's routing hot spot
===============================================

S7's detailed routing took 28 rounds and 10,946 s at 14 threads, and rounds
10 to 17 alone took 1 h 50 min with most of their markers in one window of
the retire stage, x = 40 to 45 µm, y = 20 to 25 µm. The router's marker
summaries (``scripts/route_markers.py``) of S7's round reports put the window
first from round 3 on::

  round 3:  x 40 to 45 um, y 20 to 25 um: 339 of 4,523 markers
  round 6:  x 40 to 45 um, y 20 to 25 um: 118 of 698
  round 10: x 40 to 45 um, y 20 to 25 um: 67 of 205
  round 13: x 40 to 45 um, y 20 to 25 um: 79 of 124

Cause
-----

The window's 55 new cells after repair in S8 (the same databases as S7 up to
routing) serve 48 nets, traced back through the new buffers to their drivers
in the global placement database. Every driver is in the committed map: 47
are OR3x1, OR4x1 or OR5x1 gates and one is a NAND3x1, each driving 14 to 17
OA22 and OA222 gates (33 of the nets have 17 loads). These gates select one
retiring slot's tag and register into one committed map register's 15 bits,
and the bits of one register are spread over the retire region, so each net
spans 40 to 65 µm (half perimeter, median 51 µm). Global placement put the
drivers side by side at the top of the retire region (y = 20 to 26 µm), next
to the slot decode that feeds them. Two of the lines::

  DRIVER u_commit_map._10148_ (OR4x1_ASAP7_75t_L) at 48.6,24.6 net u_commit_map._2790_
         loads 17 x 22.4..48.2 y 6.4..24.8
  DRIVER u_commit_map._10098_ (OR3x1_ASAP7_75t_L) at 51.8,25.1 net u_commit_map._2740_
         loads 15 x 17.7..48.0 y 6.1..24.9

A x1 gate cannot drive 17 loads over 50 µm within the 20% slew margin, so
``repair_design`` put one or two buffers beside each driver (32 for slew, 23
for wire length), and legalization packed them into the window's gaps. The
local cell area map (``make cell-density``, 5 µm windows on a 1 µm step, taps
apart) shows the window at 52.4% after global placement and 78.8% after
repair.

Trials
------

Both trials started from S8's synthesis and floorplan with the spare cells of
the first spare commit (24 clusters of 16 cells, placed but not fixed), at 6
to 8 threads, with the stage scripts run by hand in a trial clone.

- H2: the repair stage notes every cell of global placement, repairs as
  before, takes every new cell out of the placement and places it again by
  ``global_placement -incremental`` at the placement density of 0.62 (without
  its routability mode, which diverged in H1), then repairs setup again. This
  is H1's change with the spares in.
- H3: the detailed placement stage pads by one site on each side every cell
  in a 5 µm window (on a grid from the core's corner) over 75% of its area,
  ahead of legalization (4,444 cells in 31 windows).

====================================  ============  ============  ============
Figure                                S7            H3            H2
====================================  ============  ============  ============
Old window after repair               78.8%         78.8%         58.8%
Old window after placement            82.8%         79.0%         66.8%
Worst window after placement          95.3%         96.2%         77.9%
Windows over 80% after placement      817           664           0
Old window at global route            84.2%         not run       67.3%
Windows over 80% at global route      1,293         not run       270
Worst window at global route          97.6%         not run       97.6%
Setup at SS after placement           −22.5 ps      −26.8 ps      −7.6 ps
Setup at SS after the clock tree      +20.0 ps      not run       +21.9 ps
Hold at FF after the clock tree       +10.0 ps      not run       +9.8 ps
Setup at SS at global route           +25.2 ps      not run       +24.3 ps
Hold at FF at global route            +9.9 ps      not run       +8.6 ps
Cells after placement                 51,490        51,900        51,953
Cells after the clock tree            54,242        not run       54,489
Cells at global route                 54,679        not run       55,407
Repair stage time                     137 s         160 s         233 s
====================================  ============  ============  ============

H3 left the old window where it was: the padded cells stayed in their rows
and the legalizer found room beside them, so it was stopped after detailed
placement. H2 spread the whole block, not only the old window. After its
repair no 5 µm window is above 77%, and the windows above 90% at global
route fell from 227 to 111. Those that remain lie along the south edge
(y = 1 to 6 µm, x = 86 to 91 and 226 to 243 µm), where the clock tree and
hold repair add buffers beside the port registers, as in S7. Global route
overflowed 3 times before repair and not at all after it. H2 cost 728 cells
more than S7 at global route, most of them hold buffers, with setup kept.

H2's incremental placement also moved its spare clusters: one moved 15 µm
from its grid point and one spread over 30 µm. The release therefore places
the clusters on legal sites next to their grid points and fixes them before
repair, and counts the macro channels as blocked (22 clusters).

What was not run
----------------

Neither trial was taken through detailed routing. H2's change went into the
release run S9, whose detailed routing is recorded in ``s9-release.rst``. A
driver padding, an upsized driver or a clone of each select gate near its
loads, which would treat the cause in the placement of the 48 drivers, were
not tried.
