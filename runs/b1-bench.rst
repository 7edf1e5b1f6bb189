B1 to B3: testbench, mutants and coverage
=========================================

B1 ran ``signoff run signoff/rename_unit.toml --only lock,design,bench``,
then ``--only mutants`` and ``--only coverage``, on the RTL at 160 tags. B2
repeated bench and mutants at ``NUM_TAGS`` = 136 with the strengthened flush
run. Both use the ten runs of ``design.json``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        14 of 14 items passed, 34 s
   figures: bench_rename_gps=3.2 bench_reads_per_cycle=8 bench_allocations_per_cycle=4
            bench_rename3_gps=3.2 bench_reads3_per_cycle=8 bench_allocations3_per_cycle=4
   PASS  coverage     3 of 3 items passed, 48 s
   PASS  mutants      2 of 2 items passed, 207 s

Coverage in B1 was 99.7% of lines and 98.5% of branches. Three branches in
``commit_map`` (free queue over eight entries) and ``tag_free_list`` (the
quarter bound of the last group) were not reached.

The first mutants run stopped at its baseline because Yosys read a loop in
the retire beat packing of ``commit_map`` as a write to slot 0 only, while
Verilator read it as intended. The loop now selects by constant position.

Survivors, listed and not yet caught:

* 22: the bank compare of ``commit_hits`` in the allocator of bank 3, stuck at
  0. It shows only in the committed register vector, which is read at a
  flush. The flush run now reads BANK_FREE after recovery, which the earlier
  read window skipped, and still does not catch it.
* 26: one term of ``commit_hits`` in ``tag_free_list``, with the same reach.
* 101: a constant in the valid mask of the retire apply line. A Yosys
  equivalence check of ``commit_map`` against the mutant proved all 1,968
  compared signals equal, so no test at the ports can catch it.

The flush run was strengthened to present every one of the fifteen
``ret_valid`` masks, a last micro-op in every slot and instructions split
over one to four beats. A packer that ignores gaps, which the earlier bench
passed, fails it.

Not run: gate-level simulation, which needs the final netlist.

B3 repeated bench, mutants and coverage at ``NUM_TAGS`` = 128, after the tag
free list's quarters were interleaved. Before that change the bench failed
at 128 tags:

.. code-block:: text

   FIGURE rename_gps 1.600
   ERROR cycle 1705: sustained rate 2.000 renames, 8.000 reads, 2.000 allocations
         per cycle, 4, 8 and 4 are expected
   ERROR cycle 801: no micro-op retired for 800 cycles, 96 in flight, oldest tag 32 seq 0

The first error was the design's: the committed tags after reset filled the
first quarter, which left three picks a cycle. The second was the bench's:
the reserve run waited for 104 micro-ops in flight, more than 128 tags
allow, and now waits for ``NUM_TAGS`` - 32. After both changes:

.. code-block:: text

   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        14 of 14 items passed, 40 s
   figures: bench_rename_gps=3.2 bench_reads_per_cycle=8 bench_allocations_per_cycle=4
   PASS  coverage     3 of 3 items passed, 49 s
   PASS  mutants      2 of 2 items passed, 206 s

Mutants caught 28 of 30 in the whole draw and 19 of 20 in control logic.
Coverage is 99.7% of lines and 98.5% of branches. The survivors are the
same three as in B2, renumbered 23, 28 and 101.


B4 is the testbench at RTL freeze (RTL of commit 7443591, testbench of
commit 26f5500). The flush run now commits every tag and every register from
each of the seven places of the retire stage (three held micro-ops of an
unfinished instruction and four positions of a beat) and then flushes, which
catches the two surviving mutants of B3. The reserve and reset runs now
require the cases of review rows R1 and R6 to occur, and fail otherwise.

.. code-block:: text

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        14 of 14 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 78 s
   PASS  mutants      2 of 2 items passed, 245 s

Figures are from the clean-checkout ``make ci`` of commit df89133. Mutants
caught 30 of 30 in the whole draw and 19 of 20 in control logic. The one
survivor, 101, is the equivalent mutant of B1. Coverage is 99.7% of lines and
98.5% of branches. All ten runs take 4.8 s of simulation, the flush run
11,300 cycles of it. The same runs on the synthesized netlist of F1 passed
from three random starts and from all ones (sign-off ``gatesim``, 179 s).

B5: bench, mutants and coverage on the sliced map
-------------------------------------------------

The sliced map (``map_slice``) brought one new survivor in the whole draw:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 222 s
   note: survivor 23 (all): rtl/map_slice.sv:57: bit 0 of the value after
     'write_reg = write_reg | {2'(port), write_index[5*port +: 5]};' stuck at 0
   note: survivor 102 (control): rtl/commit_map.sv:154: ...

Survivor 23 changes what port 3 merges into an entry's written register when
another port writes the same entry in the same cycle. The interface forbids
two ports to present one tag in a cycle, so no legal input shows it; it stays
listed as a survivor. Tracing it showed that the bench never read back, for
every tag, a register written from each port with each index bit at 0 and 1
(4,942 of 5,120 such cases over the ten runs). The ``random`` run now ends with
a map sweep that covers all 5,120, and fails with the missing cases listed. A
hand-made copy of the RTL in which tag 80 loses index bit 0 when written from
port 2 passed the old bench and fails the new one.

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  mutants      29 of 30 (96.7%), control 19 of 20 (95%), survivors 23 and 102, 204 s
   PASS  coverage     lines 99.74% (765 of 767), branches 98.54% (202 of 205), 90 s
   gatesim on synth.v: ten runs pass from three random starts and all ones, 190 s

The ten runs take 7.1 s together, ``random`` 1.7 s of it.
