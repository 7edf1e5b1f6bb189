P1: first placement at 160 tags
===============================

The first pass of the flow through detailed placement, at the planned
``NUM_TAGS`` = 160, served to count cells and to find the long paths. It ran
with 8 threads on the RTL of the first landing. Its picture was not kept.

.. code-block:: text

   stage placed
   setup WNS SS -20.5 ps, TNS SS -61.7 ps, setup WNS FF 281.7 ps
   hold WNS SS -7.3 ps, hold WNS FF -8.6 ps, hold TNS FF -26.3 ps
   cells 54171, cell area 7403.8 um2
   Vt mix LVT 97.6%, RVT 1.7%, SLVT 0.7%
   group map_read worst setup slack SS 346.0 ps
   group allocation worst setup slack SS -8.2 ps
   group rename worst setup slack SS 20.7 ps
   VDD worst static drop 79.87 mV, 11.41% of 0.70 V

Synthesis gave 48,976 cells. Placement added 5,195 cells of repair buffers
and resizing, for 54,171 placed cells without taps (844 taps), 8% over the
planned 50,000.

Before repair the worst path was -524 ps, from the registered writeback
through the reserve check and grant into the free count and
``wb_bank_empty`` of each allocator. ``repair_timing`` closed it to within a
few picoseconds with LVT cells, so no RTL change was made for it at this
point.

The static drop of 11.4% was found at XOR trees of ``tag_free_list`` that
propagated activity put at 150 to 170 uW a gate, with M8 at a 10.8 um and M9
at a 21.6 um pitch. P2 changed both (see there).

Decision: the tag count moves the cell count most, so ``NUM_TAGS`` went to
136, the value that the first estimate of about 126 placed cells a tag gave
for 50,000. P2 shows that the estimate was too high.
