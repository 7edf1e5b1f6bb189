P10 to P12: fences for the rename stage, the allocators and the port buffers (trials)
=====================================================================================

Trials on the sliced map of P9, each run by ``make global_route`` at 8 threads
(P12 at 6) in a folder of its own.

P10 fenced the rename stage and tag free list into the north of the west end,
at 55% (1,483 um2 over 82 um by 33 um), and the allocators of banks 2 and 3
into the east end up to half the height of the macro row, and gave M5 to M7 a
global-route layer adjustment of 0.10 in place of 0.25. Its repair stage ended
at -5.7 ps (-98.8 ps in P9 after placement). It was stopped during detailed
placement, when the placed database showed 643 port buffers more than 20 um
from their pins: the placer keeps top-level cells out of every fence, so the
buffers of the operand outputs, whose pins lie under the operand fence, were
pushed out of it, some 90 um east, and each operand output crossed the row
twice.

P11 added one rule: each port buffer joins the fence of the unit that it
serves (1,035 buffers). Port buffers more than 30 um from their pins after
global placement fell from 470 in P9 to 146, and those of the operand outputs
from 358 to 19.

.. code-block:: text

   global_place: 1035 port buffers joined the fence of their unit
   stage cts
   setup WNS SS -136.8 ps, TNS SS -573.8 ps, setup WNS FF 286.4 ps
   hold WNS SS 15.1 ps, hold WNS FF 9.4 ps, hold TNS FF 0.0 ps
   cells 53987, cell area 7243.5 um2
   clock: pass 2 bank 0 ... 26.0 ps ahead of the leaves
   clock: pass 2 bank 3 ... 28.6 ps ahead of the leaves
   Layer   Resource   Demand   Usage (%)   Overflow
   M2      347114     221081   63.69%      125
   M4      360572     209052   57.98%      219
   M6      323383     156402   48.36%      283
   Total   2220171    983473   44.30%      636
   stage global_route_unrepaired
   setup WNS SS -227.2 ps, TNS SS -64812.8 ps, setup WNS FF 215.7 ps
   hold WNS SS -55.6 ps, hold WNS FF -84.1 ps, hold TNS FF -6580.3 ps

The global route overflow fell from 14,965 (P9) to 636, and M5 and M7 stay
under 30% used. The worst path after the clock tree runs from the retire
stage's release queue into the free count of bank 1 (-136.8 ps): part of the
allocator of bank 1 sat in the east end (a tenth of its cells east of
x = 190 um), pulled along the release buses that all four allocators share
and by the event counters there.

P12 added a fence for the allocators of banks 0 and 1 in the south band
between the west end and the operand fence (60 um by 11.6 um, 48% full).
Global placement diverged (GPL-0305) and the trial ended there, so the
allocator of bank 1 is left unfenced.

The repair stage at global route of P11, run inside an incremental global
route, spent over 15 minutes in the first pass of ``repair_design`` without
finishing and was stopped. The stage now repairs outside the incremental
route and legalizes under it, as the next full run does.
