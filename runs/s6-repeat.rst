S6: repeat of S5 with slew Vt swaps in the ECO stage
====================================================

S6 runs in a fresh clone of the repository with an empty ``build/`` folder
and the locked limits beside the checkout, on a new machine (S5's databases
were not kept). Synthesis to global route ran at commit 6af7114
(``make global_route THREADS=8``); the clone then took commit 44cdd73 and ran
``make signoff THREADS=8 ROUTE_THREADS=14``. Commit 44cdd73 changes only the
ECO stage and its settings, so the stages before it keep the stamps of
6af7114.

Repeat
------

Each stage so far gave S5's figures to the last digit, which shows that the
flow repeats at a fixed thread count on another machine:

.. code-block:: text

   stage placed        setup WNS SS -22.5 ps, TNS SS -168.6 ps; hold WNS SS -8.0 ps, FF -8.8 ps
   stage cts           setup WNS SS 20.0 ps, TNS SS 0.0 ps; hold WNS SS 21.0 ps, FF 10.0 ps
   stage global_route  setup WNS SS 25.2 ps, TNS SS 0.0 ps; hold WNS SS 14.0 ps, FF 9.9 ps
   detailed route      52187 20911 20495 4523 1793 1135 698 503 426 (first nine rounds, as in S5)

Global route took 419 s (S5: 458 s) and ended with 54,679 cells of 7,409.9 um2, as in S5.

Slew Vt swap
------------

S5 ended with 12 pins at SS up to 10.4 ps over the 320 ps slew limit on the
extracted route. The ECO stage now swaps the driver of each net over the
slew limit one Vt step faster (RVT to LVT, LVT to SLVT) after the setup
swaps, in rounds, and undoes a swap that takes a hold path below 3 ps. The
flavours share their layout, so the swap needs no reroute (see the S5
record). The pins come from the timer's slew report at every corner; a line
of the report that does not parse, a pin that is not in the database, or a
count that differs from the timer's own stops the stage.

The first version read the report at SS alone. A test on S6's global route
database, with wires estimated from placement and a trial slew limit of
150 ps for every pin (test session, 1 thread), stopped on that count check:
the report listed 3,728 pins where the timer counted 3,732 over all corners.
The report now takes every corner; it then listed 19,296 pins, equal to the
timer's count. The same test with that report:

.. code-block:: text

   slew violations before: 19296
   eco: slew vt swap round 1: 1789 cells swapped, 0 undone for hold
   eco: slew vt swap round 2: 8 cells swapped, 0 undone for hold
   eco: slew vt swap round 3: 0 cells swapped, 0 undone for hold
   swapped 1790 in 49 s; slew violations after: 3732

The pins left are driven by cells that are already SLVT or by input ports.
The trial limit lies far below the library's, so this shows only that the
step finds the drivers and that faster drivers take pins under a limit; the
outcome on S6's extracted route is not in this record.
