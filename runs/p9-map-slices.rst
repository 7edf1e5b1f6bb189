P9: map in slices of sixteen tags (trial)
=========================================

The map's lookup was rewritten as eight ``map_slice`` instances of sixteen
tags, each synthesized on its own, with the nibble decode and the merge of the
slices' results in ``register_map``. The slices keep the registers in tag
order of P8, so each slice's lookup stays within its 20 um of the band. The
sliced map was proved equal to the frozen one cycle for cycle by
``make equiv-map`` (128 and 160 tags), and the bench passed on it. The trial
ran ``make global_route`` at 8 threads in a folder of its own.

.. code-block:: text

   floorplan: 45781 cells of 5791.8 um2, macros 1872.6 um2
   floorplan: core 242.838 x 60.750 um, die 245.430 x 62.910 um, utilization 52.0%
   stage cts
   setup WNS SS -74.8 ps, TNS SS -472.0 ps, setup WNS FF 247.5 ps
   hold WNS SS 12.8 ps, hold WNS FF 9.8 ps, hold TNS FF 0.0 ps
   cells 54691, cell area 7286.6 um2
   clock: pass 2 bank 0 ... 30.5 ps ahead of the leaves
   clock: pass 2 bank 1 ... 37.1 ps ahead of the leaves
   clock: pass 2 bank 2 ... 36.3 ps ahead of the leaves
   clock: pass 2 bank 3 ... 34.0 ps ahead of the leaves
   Total overflow 14,965 (M2 4,633, M4 7,588, M6 2,623)
   stage global_route
   setup WNS SS -423.5 ps, TNS SS -276276.3 ps, setup WNS FF -1.3 ps

Result
------

Synthesis gave 1,622 fewer cells (5,791.8 against 5,926.7 um2), and the
outline shrank with it. The nets crossing the middle of the north band fell
to about 800 and the overflow to 14,965, a sixth of F1's. The macro clocks
came 30.5 to 37.1 ps ahead of the register leaves at FF.

What remains:

- Horizontal overflow over the macros (9,888 of the 14,965), where M6 is the
  only horizontal layer, with 6 tracks a global-route cell against 24 beside
  the row. The nets there are the read data of the macros (329), the operand
  select (274) and buffers. The south band under the row is full (mean use
  23.4 of 24 in its overflowing cells), so the router lifts the crossbar of
  the read data over the macros. Picture: ``p9-congestion.png``.
- Setup at global route, -423.5 ps, on the path from the retire stage through
  the rename stage into the tag free list. With the map in tag order the free
  list's per-tag logic followed the clear lines east, and its pick logic
  stretched over the strip (wires of 171 and 199 ps in the path).
- The allocators of banks 2 and 3 sat west of the row (median x 93 and 90 um),
  though their pins and macros are east, so their write data crossed the
  row twice.

The next run (P10) fences the rename stage and tag free list into the north
of the west end and the allocators of banks 2 and 3 into the east end, gives
M5 to M7 a layer adjustment of 0.10 (they reach no cell pin, and M6 is the
only horizontal layer over the macros), and repairs timing at global route.
