P8: map registers in tag order and tie cells beside the macro pins (trial)
==========================================================================

A trial on the frozen RTL of commit 7443591 with two floorplan changes, run by
``make global_route`` at 8 threads in a folder of its own. The map's 1,024
registers were placed fixed in tag order, two tags to a column 2.5 um wide,
bit b of every entry in one lane of the north band. The 528 tie cells of the
macros' write masks and top address bits were held on free sites beside their
pins; in F1 global placement had pushed them out of the soft-blocked pair
channels, up to 90 um away, and their wires crossed the macros.

Diagnosis that led to it
------------------------

In the F1 placement 1,872 nets crossed the middle of the north band
(x = 160 um), against about 1,000 horizontal tracks there (21 um of M2, M4
and M6 at a layer adjustment of 0.25). The registers of one map entry were
spread over the whole band (standard deviation of x 50 to 69 um for groups
of eight tags).

.. code-block:: text

   floorplan: 1024 map registers of 128 tags placed in 64 columns 2.50 um apart
   floorplan: 528 tie cells held beside macro pins
   stage cts
   setup WNS SS 1.5 ps, TNS SS 0.0 ps, setup WNS FF 248.7 ps
   hold WNS SS 13.3 ps, hold WNS FF 8.4 ps, hold TNS FF 0.0 ps
   cells 56775, cell area 7502.8 um2
   Total overflow 66,973 (M2 26,792, M4 28,614, M6 10,043)

Result
------

The overflow fell from 89,790 (F1) to 66,973, far less than the register
order promised. The crossing count at the middle of the band fell only from
1,872 to 1,443, and 641 of the crossing nets were map register outputs: each
register drove OA22 and OA33 gates next to registers of tags at the other end
of the band. Synthesis of the map as one module had paired tags that share a
low nibble (for example tags 4 and 39 in one gate), so no placement could
keep the lookup local. Picture of the overflow: ``p8-congestion.png``.

The next step (P9) makes synthesis keep sixteen neighbouring tags together.
