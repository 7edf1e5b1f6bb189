P7: the F1 netlist at 45% starting utilization (trial)
======================================================

A trial to measure how far the global route overflow of F1 follows cell
density. The synthesized netlist of F1 was placed in an outline sized at 45%
starting utilization in place of 52%, with the committed flow otherwise
unchanged, through global route. It ran with 4 threads beside F1, so its
figures are not those of a ``make`` run at the fixed 8 threads.

.. code-block:: text

   floorplan: core 263.304 x 65.880 um, die 265.896 x 68.040 um, utilization 45.0%
   stage global_route
   setup WNS SS -295.2 ps, TNS SS -27582.3 ps, setup WNS FF 182.4 ps
   hold WNS SS -91.0 ps, hold WNS FF -124.5 ps, hold TNS FF -8699.4 ps
   Total overflow 61,407 (M2, M4 and M6 most)

==========================  ===========  ===========
Figure                      F1 (52%)     P7 (45%)
==========================  ===========  ===========
Core area                   15,013 um2   17,347 um2
Global route overflow       89,790       61,407
Global route WNS SS         -287.7 ps    -295.2 ps
==========================  ===========  ===========

Sixteen percent more area removed a third of the overflow, so a larger
outline alone does not make the block routable. The wiring of the map band
must shrink or spread first.
