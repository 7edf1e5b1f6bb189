P3: placement at 128 tags
=========================

``make place`` with 8 threads at ``NUM_TAGS`` = 128, on commit 16d9543, the
flow scripts unchanged from P2. Stage times: floorplan 59 s, global placement
387 s, repair 222 s, detailed placement 140 s.

.. image:: p3-placed.png
   :width: 100%

.. code-block:: text

   stage placed
   setup WNS SS -12.3 ps, TNS SS -81.1 ps, setup WNS FF 274.4 ps
   hold WNS SS -9.0 ps, hold WNS FF -9.1 ps, hold TNS FF -31.8 ps
   cells 52969, cell area 7087.1 um2
   Vt mix LVT 97.7%, RVT 1.7%, SLVT 0.6%
   design utilization 60.3%
   fence_map box density 48.3% of its own cells, 59.8% of all cells
   VDD worst static drop 15.90 mV, 2.27% of 0.70 V
   VSS worst static drop 14.85 mV, 2.12% of 0.70 V

The core is 244.7 by 61.3 um at 51.9% starting utilization. Synthesis gave
47,289 cells, and placement 52,969 without taps, 6% over the planned 50,000
at the lowest accepted tag count. Timing is on ideal clocks with scan flops,
clock gates, 5% OCV and the specification's uncertainty, and paths through a
macro are estimates.

==============  ==========  ==================================================
Group           Slack (ps)  Path
==============  ==========  ==================================================
map read        +424.1      ``u_register_map.entry_reg`` to ``u_operand_read.read_reg``
allocation      -8.8        ``u_commit_map.release_reg`` to an allocator's ``wb_bank_empty``
operand select  +755.4      macro read data to ``u_operand_read.opr_data``
rename          +19.5       ``u_rename_stage.out_valid`` to ``u_tag_free_list.buffer_tag``
retire          +34.1       ``u_commit_map.beat_count`` to ``u_commit_map.release_reg``
AXI4-Lite       +654.6      ``axi_araddr`` to ``u_axi_regs.axi_rdata``
==============  ==========  ==================================================

The allocation path runs from the released registers of the free queue
through the free-count adder into ``wb_bank_empty``. Compared with P2 the
worst path gained 20 ps with the smaller map, and the band above the macro
row fell from 62% to 60%.

Not run: the trial global route, so the congestion figure of P2 stands for
this database too; clock tree and routing.
