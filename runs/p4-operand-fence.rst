P4: operand read fenced under the whole macro row
=================================================

``make place`` with 8 threads at ``NUM_TAGS`` = 128, on the flow of commit
b2750a5 with the operand fence spanning the whole row (8 um beyond each end)
and routability-driven global placement. Stage times: floorplan 75 s, global
placement 480 s, repair 263 s, detailed placement 249 s.

.. image:: p4-placed.png
   :width: 100%

.. code-block:: text

   stage placed
   setup WNS SS -67.2 ps, TNS SS -1251.9 ps, setup WNS FF 241.7 ps
   hold WNS SS -9.0 ps, hold WNS FF -9.1 ps, hold TNS FF -37.5 ps
   cells 53341, cell area 7156.5 um2
   design utilization 60.8%
   fence_operands box density 12.1% of its own cells, 17.8% of all cells
   fence_map box density 53.2% of its own cells, 67.7% of all cells
   group allocation worst setup slack SS -9.6 ps

The trial global route of P2 overflowed at x = 120 to 200 um on M2, M4 and
M6. Its congestion report named the read data of banks 0 and 1, the operand
outputs and the map's read muxes, so the operand select had gone east of the
row and pulled the read data of the western banks across the eastern half.

A fence only under the row failed at once. The placer takes the area of every
tap in the core (about 910 um2) off each fence, so a fence of the south band
alone read 148% full (GPL-0301). The fence therefore reaches to the top of the
row, with the macros inside it.

Fences keep other cells out during global placement. The operand read took
only the middle of this fence, and the ends of the row stayed empty, so the
allocators were pushed into the south-west and south-east corners, part of
the rename logic went to the east end and the map band rose to 68%. Setup
fell from -12.3 ps (P3) to -67.2 ps. The fence now covers only the middle of
the row (from three quarters of a bank pair inside each end), which leaves the
ends to the allocators of the banks there.

Not run: the clock tree and the trial global route of this database, since
the fence was changed at once.
