S2: second full pass, make signoff from a clean checkout
========================================================

``make signoff THREADS=8 RECORD=1`` in a fresh clone with an empty ``build/``.
The clone started at commit aa6df5b; while it was in global placement, the
global route stage was changed twice (repair outside the incremental route,
then the same rip-up rounds and overflow rule for every incremental call), and
``make`` was restarted in the clone at commit 9cb33a4, where it reran the
global route stage and kept the stages before it, whose inputs are the same
in both commits. Every figure below comes from the content of commit 9cb33a4.

.. code-block:: text

   floorplan: 45781 cells of 5791.8 um2, macros 1872.6 um2
   floorplan: core 242.838 x 60.750 um, die 245.430 x 62.910 um, utilization 52.0%
   floorplan: 1024 map registers of 128 tags placed in 64 columns 2.46 um apart
   floorplan: 528 tie cells held beside macro pins
   global_place: 1035 port buffers joined the fence of their unit
   stage placed
   setup WNS SS -31.5 ps, TNS SS -1054.8 ps, setup WNS FF 292.3 ps
   hold WNS SS -8.2 ps, hold WNS FF -8.8 ps, hold TNS FF -19.5 ps
   cells 50466, cell area 6867.7 um2
   stage cts
   setup WNS SS 0.9 ps, TNS SS 0.0 ps, setup WNS FF 289.1 ps
   hold WNS SS 17.0 ps, hold WNS FF 9.3 ps, hold TNS FF 0.0 ps
   cells 54410, cell area 7264.7 um2
   clock: pass 2 bank 0 ... 36.3 ps ahead of the leaves
   clock: pass 2 bank 1 ... 28.6 ps ahead of the leaves
   clock: pass 2 bank 2 ... 27.7 ps ahead of the leaves
   clock: pass 2 bank 3 ... 28.4 ps ahead of the leaves
   Total overflow 651 (M2 94, M3 4, M4 238, M5 5, M6 309, M7 1)
   stage global_route_unrepaired
   setup WNS SS -208.2 ps, TNS SS -120536.3 ps, setup WNS FF 163.4 ps
   hold WNS SS -40.5 ps, hold WNS FF -97.5 ps, hold TNS FF -8710.6 ps
   stage global_route
   setup WNS SS -40.5 ps, TNS SS -577.4 ps, setup WNS FF 213.3 ps
   hold WNS SS 18.0 ps, hold WNS FF -21.6 ps, hold TNS FF -147.1 ps
   cells 56528, cell area 7453.6 um2
   [INFO DRT-0199]   Number of violations = 69880.   (after round 0, 27 minutes)

Stage times at 8 threads: floorplan 102 s, global placement 584 s, repair
366 s, detailed placement 182 s, clock tree 537 s, global route with its
repair 2,433 s.

Findings
--------

- The global route overflow is 651, against 89,790 in F1. It lies over the
  east copy of bank 1 and the west copy of bank 2, where M6 is the only
  horizontal layer (``s2-congestion.png``).
- Repair at global route took setup from -208.2 to -40.5 ps and hold at FF
  from -97.5 to -21.6 ps. Global-route parasitics put 1,311 endpoints in
  setup violation and 874 in hold violation (most on scan inputs) that the
  clock tree stage had met on placement estimates.
- The worst setup path after repair runs from the retire stage's release
  queue into the free count of bank 1, as in P11.
- The first round of detailed routing left 69,880 violations (437,315 in
  F1), most of them end-of-line keep-outs (20,340) and shorts (7,330) on M2.
  The second left 36,672 and the third 36,093, each in about 25 minutes.

A sign-off run with ``--only structure,equiv,rtl`` on the global route
database, from a copy of the configuration that names that database, passed
structure and equiv and failed rtl:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 460 s
         fail outputs: 173 of 779 outputs differ from the RTL: ren_valid, ren_dst[0], ...
         fail registers: 872 of 4843 registers' next states differ from the RTL: ...
         note: 10 registers of the RTL have no partner: wb_reg[26], wb_reg[12],
           u_rename_stage.decode_entry[1][90], u_rename_stage.decode_entry[0][90], wb_reg[27] and 5 more

Synthesis removed the ten registers (the bank bits of ``wb_reg`` that are 1
in every grant, and bits 88 to 90 of both decode entries), and the registers
of the rename stage (out_entry 329, spec_map 256, decode_entry 176), the tag
free list's buffer (56) and 32 counter bits that follow them cannot be
matched. The F1 clock tree database failed the same way in a trial.

Cause, from a synthesis of the rename stage alone: Yosys infers each of the
two-entry arrays ``decode_entry`` and ``out_entry`` as a memory, and
``opt_mem`` removes the lanes that every write holds at 0 (``decode_entry:
removing const-0 lane 0``, lanes 1 and 3 too: bits of ``dst_position`` that
are always 0). The memory is then mapped to flops numbered over the remaining
88 bits, so every bit of a decode entry carries the name of another, and
``decode_entry[*][88]`` to ``[90]`` have no partner. The four ``wb_reg`` bits
are bank bits that equal the grant register and were merged into it; a keep
attribute on every flop after ``proc`` kept those four in a trial synthesis.
Synthesis now maps arrays to flops right after ``proc`` and keeps every flop
(commit 3be5d31). A synthesis and floorplan of that commit in a folder of its
own, checked by the sign-off command with ``--only rtl`` on the floorplan
database:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 183 s

The decode entry flops then carry bits 2 and 4 to 90, the three constant-0
bits being gone under their own names. The full flow has not run on it.

When this record was written detailed routing was in its later rounds, and
the final stage, the views and the sign-off run had not started.
