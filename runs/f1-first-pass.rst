F1: first full pass to GDS
==========================

``make final`` with 8 threads at ``NUM_TAGS`` = 128, in a fresh clone of the
repository with an empty ``build/``. Synthesis through the clock tree ran on
commit 7443591's RTL and flow (commit efe89b9). The global route, detailed
route and final stages were changed while the run was under way, and each
change reran only its own stage and those after it: global route and detailed
route from commit b4b4e30, detailed route again from ffe13a5. The figures
below are those of the last run of each stage.

.. image:: f1-placed.png
   :width: 100%

Stage times
-----------

==================  ========  ==========================================
Stage               Time (s)  Notes
==================  ========  ==========================================
Floorplan           68        core 244.944 x 61.290 um at 52.0%
Global placement    474       routability mode reverted, see below
Repair              238
Detailed placement  199
Clock tree          652       tree, macro clock, setup and hold repair
Global route        807       ten rounds of rip-up, overflow kept
Detailed route      3,420     round 0 (of rounds 0 and 1), see below
Final               not run   fill, extraction, reports, GDS
==================  ========  ==========================================

Timing by stage
---------------

Setup is at SS and hold at FF, with 5% OCV and the specification's
uncertainty. Placement uses ideal clocks, later stages the built tree.

============  ========  ============  =============  ========  ============
Stage         WNS (ps)  TNS (ps)      Hold WNS (ps)  Cells     Area (um2)
============  ========  ============  =============  ========  ============
Placed        -23.2     -92.6         -5.8           53,366    7,170.2
Clock tree    -0.4      -0.4          +9.6           57,374    7,578.3
Global route  -287.7    -101,197.7    -81.8          57,374    7,578.3
============  ========  ============  =============  ========  ============

After placement the worst path ran from the retire stage's head sequence
number through the eastern allocator's window check and grant to the valid
bit of a map entry (-23.2 ps), the grant being buffered across the map band.
The tree-stage repair closed it. At global route the estimate of the detoured
wires on the overflowing route cost 290 ps of setup, and hold fell to
-81.8 ps, since clock nets were routed around the congestion too. No repair
was run at global route: its first ``repair_design`` pass on the incremental
route ran over 20 minutes without a report line and was stopped.

Worst setup path of each group after the clock tree (SS):

==============  ==========  ==========================================================
Group           Slack (ps)  Path
==============  ==========  ==========================================================
map read        +423.6      ``u_register_map.entry_reg`` to ``u_operand_read.read_reg``
allocation      +0.4        ``u_commit_map.queue_count`` to an allocator's ``free_count``
operand select  +764.3      macro read data to ``u_operand_read.opr_data``
rename          +1.6        ``u_tag_free_list.free_vector`` to ``free_tags``
retire          +13.5       ``u_reset_control.clk_reset`` to a clock gate of ``u_commit_map``
AXI4-Lite       +414.4      allocator ``free_count`` to ``u_axi_regs.axi_rdata``
==============  ==========  ==========================================================

Clock tree
----------

.. code-block:: text

   ss clk registers: 4765 pins, mean 323.7 ps, from 286.9 to 361.4 ps
   ff clk registers: 4765 pins, mean 185.3 ps, from 145.7 to 216.5 ps
   ff aclk registers: 66 pins, mean 46.2 ps, from 45.6 to 46.9 ps
   ff macro gen_bank[0].gen_copy[0].u_bank_sram.u_macro rclk at 146.6 ps
   ff macro gen_bank[3].gen_copy[0].u_bank_sram.u_macro rclk at 173.2 ps

The register leaves spread over 71 ps at FF. The gated branches of the map
groups, whose 70 registers each lie up to 70 um apart, are the late ones.
The macro clocks were placed 31 to 37 ps ahead of the leaves at FF, one bank
pair at a time, but banks 2 and 3 hang on tree nets that later pairs loaded
again, so in the report after all four they are only 24 and 12 ps ahead. The
pick must be made against the final loads, all pairs at once. The flow now
does so (commit 21e42c3). On the F1 placement, in a trial of the tree stage
alone with 6 threads, the four pairs came out 32.9, 34.6, 24.3 and 43.0 ps
ahead at FF, limited by the few ungated tree nets between 53 and 73 ps.

Congestion
----------

.. image:: f1-congestion.png
   :width: 100%

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              355039        308645           86.93%            11 /  1 / 39800
   M3              473340        304500           64.33%             2 /  5 / 433
   M4              367522        293091           79.75%            11 /  1 / 34683
   M5              358398        158631           44.26%             2 /  5 / 362
   M6              256327        165749           64.66%             8 /  0 / 14111
   M7              256630         39301           15.31%             1 /  5 / 401
   Total          2067256       1269917           61.43%            35 / 17 / 89790

The first global route stopped with GRT-0116 after 30 rounds at an overflow
of 94,917, and the route now goes on after ten rounds (89,790). The overflow
lies between x = 120 and 200 um, over the macros of banks 1 to 3 and in the
map band above them, and almost all of it is horizontal: the vertical layers
are under two thirds full while M2 and M4 are over. Of the overflowing cells'
nets, 41% are repair buffers and 34% the map's own nets, and 2,834 of the
4,517 repair buffers of the wire and slew kinds sit in the map band. The map's
eight read multiplexers and its write and clear broadcasts span the 160 um of
the band, and what does not fit there detours over the macro row, where only
M6 runs horizontally. The west-end fence of P6 moved this by 4% only.

The detailed router's first round reached 30% with 119,584 violations on the
twelve-round setting, so the pass was cut to ``-droute_end_iter 1``, which
still runs rounds 0 and 1. Round 0 took 57 minutes on 8 threads and left
437,315 violations, of which 138,579 are shorts:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 437315.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0  45395   2088  17856    995  24426   3538  21705   6730  14881    391    574
   eolKeepOut           0  37944      0  21429      0  30601      0  79031      0  19794      0   1224
   Total wire length = 755743 um.

Round 1 was still running when this record was written, so the routed
database, its GDS and the whole sign-off run (S1) do not exist yet.

Static drop before routing
--------------------------

``make ir`` on the clock tree database, at a flat 20% toggle rate and the
Liberty power plus 3 mW per macro:

.. code-block:: text

   ir: gen_bank\[0\].gen_copy\[0\].u_bank_sram.u_macro 4.47 mW Liberty, 7.47 mW in all
   VDD worst static drop 15.98 mV, 2.28% of 0.70 V
   VSS worst static drop 15.07 mV, 2.15% of 0.70 V

Not run or not met
------------------

- The final stage (fill, OpenRCX extraction, final netlist, GDS) and the
  whole sign-off run, since detailed routing had not finished.
- Repair at global route, stopped as described above.
- The project's scan shift, Vt, outline, stage margin and parasitic checks on
  the final database. The scan shift passed on the clock tree netlist of F1
  (eight chains, 4,823 flops, 173 s), and the Vt share (0.8% SLVT) and
  outline (52.0% starting utilization, aspect 4.00) passed on the clock tree
  database.
- Sign-off structure, equiv and crossings passed on the clock tree database
  in a trial run (``--only``), with the allowances and the related clocks now
  in the configuration.
