P6: rename stage and tag free list fenced at the west end (trial)
=================================================================

A trial of the next floorplan change, run beside F1 on the same synthesized
netlist (commit 7443591) with 4 threads, so its figures are not those of a
``make`` run at the fixed 8 threads. It adds a third fence, for the rename
stage and tag free list, over the north of the west end (55% of its box),
and global placement is timing driven only. The change is kept out of the
committed flow until it is judged at global route.

.. image:: p6-rename-fence.png
   :width: 100%

In F1 the tag free list left the west end: 3,597 of its 4,385 cells were
placed east of the macro row, pulled by the 128 clear lines of the map, and
its wires to the rename stage crossed the whole row. Here it stays west, but
the allocators of banks 0 and 1 are pushed to the east end with those of banks
2 and 3, since the west end is full.

============================  ===========  ===========
Figure                        F1           P6
============================  ===========  ===========
Placed WNS SS (ideal clocks)  -23.2 ps     -100.9 ps
CTS WNS SS                    -0.4 ps      -1.4 ps
CTS hold WNS FF               +9.6 ps      +9.7 ps
Global route overflow         89,790       86,238
Global route WNS SS           -287.7 ps    -136.7 ps
Global route TNS SS           -101,198 ps  -9,695 ps
============================  ===========  ===========

With routability-driven placement on, the three fences made global placement
diverge (GPL-0307). In F1 the routability mode had ended each time with
"could not reach target" and reverted, so it was taken out for this trial.

The overflow falls by 4% only, and stays over the macros of banks 1 to 3 and
in the map band above them. Placing the west end better does not cure the
congestion, whose cause is the map (see the F1 record).
