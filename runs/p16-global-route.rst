P14 to P17: a clean route
=========================

Three trials ran ``make global_route THREADS=8`` in fresh clones with empty
``build/`` folders, on the fixed outline of 242.838 x 60.750 um:

- P14 at commit 0dd86e0, the state after run S3 (one reset copy a unit, the
  aclk root delay, every flop kept, the unit RC fit). It was stopped during
  hold repair at global route, once P15 had shown the cause of its setup miss.
- P15 at commit a786bb9: scan chains restitched by clock leaf after the tree,
  the west end sized for the allocators of banks 0 and 1 (the macro row moves
  10.3 um east), and fences for the retire stage with those two allocators
  and for the east end.
- P16 at commit d10bcbc: P15 with the map's lookup and write tags sent to the
  slices as binary nibbles (design review case C1).
- P17 at commit 03cfced: P16 with a 12 um gap between the pairs of banks 1
  and 2. Its clone ran the stages to global route with that change
  uncommitted, then was set to commit 03cfced, whose stage inputs are the
  same, before detailed routing.

Stage inputs of commits 73accec to d10bcbc are those of the trial's own commit
up to global route, so the cut counts, cell counts and pictures below, made at
those later commits, belong to the same databases.

Causes found on S3's global route
---------------------------------

``make cut-crossings`` on S3's global route counted the nets that cross
vertical cuts, by layer and bus, against the tracks that straps and macros
leave. Over the macro row only M6 runs east-west. Over banks 1 and 2 it ran at
85 to 93% of the router's capacity, and 59 to 66 of its nets at x = 150 to 160
um were the write data of bank 1, whose allocator sat at the east end. Across
the map band, the one-hot lookup lines of the map took 104 to 127 nets a cut,
and its write lines 51 to 54. The detailed router's markers in the band came
from local density: there the guides used 55 to 71% of the free M2 and M4
tracks, and the router counted 88 to 96%.

``make cell-growth`` showed that hold repair made 5,177 of the 6,538 cells
added after placement. At the tree stage 1,258 of them sat on scan inputs,
and every such endpoint was a hop between flops on different leaf nets (2,778
of 4,815 hops). Clock buffers came to 784, and 2,974 buffers of the repair
stage ahead of placement had already raised the count to 50,200.

In P14 the allocator of bank 1 split: 423 of its cells, its free vector and
count among them, went to the east end with the reserve logic of the
AXI4-Lite registers, which reads every bank's free count. The release path
from the commit map then crossed the strip twice:

.. code-block:: text

   P14 stage placed
   setup WNS SS -131.1 ps ... u_commit_map.queue_count[3] to
         gen_alloc[1].u_bank_allocator.alloc_index[0], through seven wire buffers
   P14 global route, before repair: setup -298.6 ps (TNS -36,860 ps), hold FF -68.4 ps

Fixes
-----

- Each scan chain keeps its flops and ends and is restitched after the tree,
  leaf net by leaf net. Hops across leaves fell from 2,368 to 697 in P16, for
  about 26% more stitch wire (S3's tree: 11,354 to 14,296 um).
- The retire fence holds the commit map and the allocators of banks 0 and 1
  under the rename stage (58%), and the east fence the allocators of banks 2
  and 3 with the AXI4-Lite registers and counters (40%). A fence of the two
  west allocators alone failed global placement (GPL-0301): the placer takes
  every fixed cell of the core, about 910 um2, off each fence. For the same
  reason the east fence, at half the row's height, diverged (GPL-0305) once
  the row moved east, and now reaches up to the map.
- The map's slices decode the low tag nibbles themselves (P16).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - S3
     - P14
     - P15
     - P16
   * - Setup WNS after placement, SS
     - -24.4 ps
     - -131.1 ps
     - -26.2 ps
     - -23.2 ps
   * - Setup and hold after the tree (SS, FF)
     - +0.4, +7.2 ps
     - -99.8, +9.9 ps
     - -5.7, +9.4 ps
     - -5.0, +10.0 ps
   * - Global route overflow, first pass
     - 700
     - 39
     - 9
     - 0
   * - Before repair at global route (setup SS, hold FF)
     - -221.9, -85.5 ps
     - -298.6, -68.4 ps
     - -120.8, -35.0 ps
     - -100.7, -41.2 ps
   * - After repair at global route (setup SS, hold FF)
     - -50.5, -15.0 ps
     - not run
     - -30.9, +9.2 ps
     - -23.8 (TNS -75.3), +9.7 ps
   * - Cells after placement, tree, global route
     - 50,200, 53,966, 56,738
     - 49,902, 53,615, not run
     - 49,677, 52,499, 53,618
     - 49,616, 52,608, 54,149
   * - Hold buffers at the tree and at global route
     - 2,945, 2,232
     - not counted
     - 2,023, 535
     - 2,196, 825
   * - Utilization at global route
     - 64.0%
     - not run
     - 62.0%
     - 62.3%

P16's global route used M2 at 59.4%, M3 53.5%, M4 44.9%, M5 19.6%, M6 37.8%
and M7 3.2% before repair, and none of its incremental routes overflowed
(P15: M4 49.5%, M6 41.0%). Its worst setup paths after repair: allocation
-4.0 ps (from the commit map to the free count of bank 3), rename +1.8 ps,
retire +11.8 ps, map read +449.8 ps.

Nets across cuts (``make cut-crossings``, nets in the band, and the router's
usage on M2, M4 and M6):

.. code-block:: text

   cut        band    S3                     P15                    P16
   x = 120    north   800  96% 92% 97%       625  91% 79% 83%       501  80% 69% 70%
   x = 140    north   801  89% 96% 96%       680  88% 90% 85%       603  84% 82% 80%
   x = 150    north   762  89% 90% 95%       718  92% 87% 90%       695  92% 91% 89%
   x = 150    macro   296  M6 91%            230  M6 76%            261  M6 83%
   x = 40     macro   822  90% 95% 80%       742  92% 91% 67%       737  92% 89% 68%

The macro row moved east by 10.3 um, so the cut at x = 150 um lies over bank
2 in P15 and P16 and over bank 1 and 2's gap in S3.

The cell growth tables (``make cell-growth``) of P16: from placement to the
tree 2,196 hold buffers and 775 clock cells, from the tree to global route
825 hold buffers, 352 wire and 281 slew buffers and 85 rebuffers. Of the hold
buffers at the tree, 1,488 sit on flop data pins, 1,204 of them on the 81 port
registers of each allocator: the inputs' hold budget counts from the mean
clock arrival (198.0 ps at FF), and the allocators' gated leaves arrive up to
22 ps after it. 289 sit on scan inputs.

Stage times in seconds at 8 threads (P16): floorplan 95, global placement
564, repair 346, detailed placement 228, clock tree 1,005, global route with
repair 774.

Not run: P14's repair at global route, and a detailed route of P15.

Detailed routing of P16
-----------------------

Detailed routing of P16's global route ran at commit 73accec's settings (up
to 65 rounds) with 14 threads (``make route ROUTE_THREADS=14``), alone but
for a CI run of 19 minutes and short trial placements. Pin access took 3
minutes. Counts after each round:

.. code-block:: text

   round   violations   minutes        round   violations   minutes
   0       51,261       14.1           5        3,144        9.1
   1       19,751       14.8           6        2,689        8.5
   2       18,772       14.9           7        2,517        9.3
   3        5,629       16.8           8        2,304
   4        3,690       10.8           9        2,238

   round 0 by type (M2 / M3 / M4): eolKeepOut 18,618 / 3,332 / 3,041,
   short 5,348 / 1,576 / 815, metal spacing 1,616 / 2,152 / 455

S3's route left 69,976, 36,901, 34,411 and 16,882 after its first four rounds.
After round 5 the markers lie almost all in one place. Of 3,144, 2,371 are
between x = 140 and 160 um and y = 36 and 55 um, where the gap between the
pairs of banks 1 and 2 meets the map band, and 537 under the same gap at y = 6
to 12 um. Their nets are the map slices' own (2,239 markers), the operand
select's (1,474) and the macros' read data (370). There the global route's
cells stand at 84 to 93% in the map's lowest rows (bins of 10 by 6 um), against
55 to 71% along the rest of the band, because the operand select gathers the
map's result and all eight macros' read data at the middle of the row. The
rounds after round 4 used about 2.5 of the 14 threads, since only that spot
was left to route.

The route was stopped after round 9, with 2,238 violations, to give its
threads to P17.

The cells in that spot came there in legalization. After global placement the
bins over the gap held 55% (x = 140 to 160 um, y = 43.6 to 49.7 um), and the
operand select's cells lay in the 6 um gap itself. Detailed placement found
too few sites between the macros' halos and pushed them north: after
placement 435 operand select cells stood in x = 140 to 166 um, y = 42 to 50
um, among 839 of the map's, and the bins reached 82 and 89%.

A partial blockage at 55% over that column stopped global placement
(GPL-0301): the placer adds every blockage's area to every fence, as it does
with fixed cells, and the map's fence then held 107% of what the placer
counts as its room.

P17: a wider middle gap
-----------------------

P17 widens the gap between the pairs of banks 1 and 2 from 6 to 12 um (the
row now runs from x = 95.12 to 217.88 um). After placement 126 operand select
cells are left in the window above, and its bins stand at 66 and 67%; the
gap's own bins hold 66 to 79%.

.. code-block:: text

   P17 stage placed          setup SS -19.7 ps (TNS -194.3), hold FF -9.0 ps, 49,664 cells
   P17 stage cts             setup SS  +0.3 ps,             hold FF +10.0 ps, 52,045 cells
   P17 global route          overflow 0 (M2 58.8%, M3 52.3%, M4 43.6%, M5 17.4%, M6 37.9%, M7 2.6%)
   P17 before repair         setup SS -90.9 ps (TNS -29,237.5), hold FF +1.7 ps
   P17 stage global_route    setup SS  +0.3 ps (TNS 0.0),       hold FF +10.1 ps, 52,660 cells, 61.5%
   groups after repair       map read +479.2, allocation +0.3, operand select +740.0,
                             rename +1.8, retire +0.8, AXI4-Lite +614.1 ps

Hold repair added 1,579 buffers at the tree and 45 at global route, of 2,996
cells added after placement (P16: 2,196 and 825 of 4,533).

Stage times in seconds at 8 threads: floorplan 91, global placement 405,
repair 199, detailed placement 142, clock tree 650, global route with repair
525. Scan hops across leaves fell from 2,436 to 702 at the tree.

Detailed routing of P17 ran at 14 threads (``make route ROUTE_THREADS=14``,
commit 03cfced) and ended clean after 13 rounds, in 3,213 s with pin access:

.. code-block:: text

   round   violations   minutes        round   violations   minutes
   0       45,605       11.3           7           37        1.4
   1       15,372       10.5           8           19        0.8
   2       13,802       10.4           9           19        0.7
   3        1,704        6.0           10            3        0.5
   4          576        3.3           11            3        0.1
   5          290        1.6           12            0        1.0
   6          116        1.6
   Total wire 481,862 um, 809,182 vias; the antenna check finds nothing.

No stage after detailed routing had ended when this record was written.

Pictures: ``p17-global-route.png`` and ``p16-global-route.png`` (cells by unit
at global route) and ``p15-congestion.png`` (P15's few overflowing global
route cells; P16 and P17 have none).
