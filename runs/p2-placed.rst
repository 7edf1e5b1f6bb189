P2: placement at 136 tags
=========================

``make place`` with 8 threads, ``NUM_TAGS`` = 136, on the commit that adds
this record. Stage times on the shared machine: synthesis 130 s, floorplan
84 s, global placement 543 s, repair 236 s, detailed placement 175 s.

.. code-block:: text

   stage placed
   setup WNS SS -32.4 ps, TNS SS -211.4 ps, setup WNS FF 242.9 ps
   hold WNS SS -9.9 ps, hold WNS FF -9.3 ps, hold TNS FF -24.1 ps
   cells 54456, cell area 7290.0 um2
   Vt mix LVT 97.4%, RVT 1.8%, SLVT 0.8%
   design utilization 60.7%
   fence_map box density 49.1% of its own cells, 62.2% of all cells
   VDD worst static drop 16.14 mV, 2.31% of 0.70 V
   VSS worst static drop 15.15 mV, 2.16% of 0.70 V

Timing is on ideal clocks with scan flops, clock gates, 5% OCV and the
specification's uncertainty. The macro view is typical only, so paths through
a macro are estimates.

Worst setup path of each group at SS:

==============  ==========  ==================================================
Group           Slack (ps)  Path
==============  ==========  ==================================================
map read        +477.0      ``u_register_map.entry_reg`` to ``u_operand_read``
allocation      -0.6        ``u_commit_map.queue_count`` to the allocators' ``free_count`` adder
operand select  +745.0      macro read data to ``u_operand_read.opr_data``
rename          +1.2        ``u_rename_stage`` to ``u_tag_free_list.buffer``
retire          +0.7        ``u_commit_map`` to its release tags
AXI4-Lite       +698.6      ``axi_araddr`` to ``u_axi_regs.axi_rdata``
==============  ==========  ==================================================

The worst path (-32.4 ps) lies outside these groups. It runs from
``u_reset_control.clk_reset`` through four reset buffers into the grant logic
of an allocator and on to a map entry's valid flop, because the synchronous
reset enters the grant. A local reset copy for each allocator takes the reset
tree out of that path. Hold misses are the ``scan_in`` ports into the first
scan flop, left for repair after the clock tree.

Cell count
----------

Synthesis gave 48,319 cells at 136 tags against 48,976 at 160 in P1, and
54,456 placed cells without taps against 54,171. With this flow's synthesis a
tag costs far fewer cells than the first estimate, so the tag count cannot
bring the block to 50,000. It stays 9% over the planned size.

``NUM_TAGS`` = 128, the nearest accepted value, was tried on the bench and
failed: the workload run renames 2.0 micro-ops a cycle (1.6 G renames/s) and
the reserve run stops retiring with 96 micro-ops in flight. At 128 tags the 32
tags that are committed after reset fill the first quarter of the free vector,
which leaves the picked-tag buffer three picks a cycle. B3 in the bench record gives the cause and the fix, and P3 places
the block at 128 tags.

Floorplan
---------

The core is 246.6 by 61.8 um (51.8% at floorplan, aspect 3.99). The macro
row does not sit at the centre: the west end needs about 83 um for the rename
stage, tag free list and commit map (2,804 um2) at 55% density, so the row
starts at x = 84.7 um. The channels between the copies are 8.06 um and the
gaps between pairs 6 um. The map is fenced to a 162 by 23.5 um band above
and east of the row during global placement (49% of its own cells), and the
fence is released before repair, since detailed placement could not place
the repair buffers inside it. With buffers the band reaches 62%.

Static drop
-----------

The first grid of P1 read 11.4%. Propagated activity put 150 to 170 uW on
each XOR gate of the tag free list, and the drop did not move when the macro
power was removed, so the flow's check now uses a flat 20% toggle rate. M8
and M9, which carry no signals, went from a 10.8 and 21.6 um pitch to 5.4 and
10.8 um. Sign-off will judge the drop with the testbench activity instead.

Congestion
----------

A trial global route of this database, not yet a stage of the flow, gives a
total overflow of 71,531, all on the horizontal layers:

.. code-block:: text

   M2  83.90% overflow 29858     M3 64.15% overflow 251
   M4  76.19% overflow 30720     M5 37.90% overflow 186
   M6  61.47% overflow 10378     M7  9.85% overflow 138
   WNS at SS after global route -83.2 ps

The overflow sits between x = 125 and 200 um over the whole height. The
allocators fill the south band, so the operand read is placed east of the
macro row instead of under it, and its 64-bit read data crosses the strip
horizontally to the ``opr_`` pins under the macros. This must be fixed before
detailed routing: a taller south band, the allocators moved beside their
banks, or the operand select pulled under the macros.

Not run: clock tree, routing, the flow's hold repair.
