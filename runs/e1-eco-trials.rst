E1 to E6: ECO reroute trials on S7's routed database
====================================================

The ECO stage had run no round with new cells since S4, whose reroute of 393
changed nets stalled at 3,995 violations (see S4's record). These trials
repeat such rounds on S7's routed database (``routed.odb`` of run S7, which
repeats S5's to the last digit) to find where the reroute stalls, and
lead to the ECO stage of commit 1742439. Each trial ran in a clone of its
own with a copy of S7's technology set-up and routed database, at the thread
count given. E1 and E2 ran ``scripts/eco_trial.tcl`` (in its form before
commit 1742439, which moved its pin and net procedures into
``flow/lib/eco_edit.tcl`` unchanged); E3 to E6 ran the ECO
stage (``flow/lib/eco.tcl``) with the settings of their commit or trial, as
noted. ``scripts/route_markers.py`` summarised the router's marker reports,
and ``scripts/eco_window.tcl`` drew the pictures.

Every reroute takes the wires off each net whose pins changed or moved, runs
``global_route -start_incremental`` and ``-end_incremental`` around the
edit, and then ``detailed_route`` on the whole block. Counts by round are the
router's own (``Number of violations``), from its first round on.

E1: 40 hold buffers, one edit
-----------------------------

One BUFx2 (RVT) ahead of each of the 20 worst hold endpoints at FF of each
path group (40 endpoints from +2.4 to +15.2 ps), placed at the endpoint and
legalized with every other cell locked. 6 threads.

- 80 nets changed (40 new, 40 lost their wires); no other net got new guides
  from the incremental global route.
- Router: 93, 9, 7, 0 violations; 1,114 s with pin access (8 min).
- Hold at FF +2.4 to +5.7 ps, setup at SS -10.2 to -11.2 ps (ahead of the
  stage's setup swaps), on the extracted route.
- The markers of the second round lie on the new buffers and their nets
  (picture: the window at x = 150 to 162 um, y = 3 to 12 um after routing,
  new cell green, repair buffers purple, other cells blue, guides of the
  rerouted nets orange outlines, markers red).

.. image:: e1-window.png

E2: two edits in one session
----------------------------

E1's edit, routed, then the next 40 worst endpoints buffered and routed in
the same session, to see whether a second ``detailed_route`` in one session
stalls (both S4's stall and P17's second round were such second calls).
6 threads.

- Round 1 repeats E1 to the last count (93, 9, 7, 0).
- Round 2: the incremental global route gave 58 nets new guides although
  none of their pins changed (macro write data ``alloc_data`` and others);
  their old wires stayed. Router: 644, 22, 22, 0 violations in 1,216 s; none
  of the 22 markers after the second round names one of those 58 nets.
- Hold at FF +5.3 ps at the end.

So a second call in one session and guides renewed under old wires both
routed clean here.

E3: the rewritten stage's round, no padding
-------------------------------------------

The ECO stage as first rewritten: setup and hold Vt swaps, then one round
that ran ``repair_design`` (12 slew pins at the start) and hold repair to
10 ps. 8 threads.

- 171 new buffers: 113 from ``repair_design``, whose 20% slew margin buffers
  nets inside the limit too, and 58 hold buffers; 299 nets rerouted.
- Router: 3,317, 555, 384, 167, 136, 108, 84, 73 violations; the rounds
  from the fourth on took 1 to 2.5 minutes each and the eighth about 10.
  Stopped after 8 rounds.
- After the eighth round 49 of the 73 markers lie at x = 40 to 45 um,
  y = 20 to 25 um, and the nets that they name most are new (net17323 with
  26, net17328 and net17329 with 12 each). This is S5's and S7's hot spot:
  163 cells at 84% of the window's area, 61 of them repair buffers, 32
  OA222x2 and 18 OA22x2 of the commit map. S7's own detailed routing spent
  its rounds 10 to 15 (counted from 0) there, at 8 to 22 minutes a round
  with about one thread busy. The window after S7's router round 12, cells
  as above, markers red:

.. image:: s7-hot-spot.png

No database of E3 was saved, so there is no picture of its own markers.

A first start of this stage had read hold at FF -9.0 ps after 46 slower Vt
swaps, on paths that the swaps had only made slower, which points to the
timer dropping the extracted model of the nets on a swapped cell's pins.
The stage now reads the extraction again after each round of swaps, which
gave +2.8 ps after 44 swaps (+5.3 ps on the worst port path).

E4: S4's round on S7's route
----------------------------

The ECO stage as it stood at commit c8ae905, with one round (``eco_rounds``
1): ``repair_design``, setup repair to 25 ps and hold repair to 10 ps, as in
S4. 6 threads.

- ``repair_design`` 113 buffers and 2 resized cells, setup repair 5 buffers,
  7 resized cells and 1 pin swap, hold repair 81 buffers; 359 nets rerouted.
- Router: 3,693, 587, 421, 162, 126, 67, 25, 25, 6, 6, 6, 0 violations in
  2,668 s at 6 threads. The last six markers lay at x = 40 to 50 um, y = 15
  to 25 um: five between a commit map net and an old repair buffer's net,
  one between a commit map net and a VSS via stack.

S4's stall does not repeat on S7's route with the same kind of edit. S4's
route differed (its start read setup -84.1 ps and 1,361 slew pins, against
-10.2 ps and 12 here), its databases are gone, and its second router call
followed a DRT-1231 stop in the same session; E2 tried a second call after
a finished route, not after such a stop. In E3, E4 and S7's own route the
last violations stay in the west end's commit map windows, S7's hot spot
among them.

E5: E3 with free sites beside new cells
---------------------------------------

E3's round with every new cell legalized with two free sites on each side
(``set_placement_padding``, then taken off). 8 threads.

- The same 171 buffers and 299 nets.
- Router: 3,300, 508, 348, 157, 78 violations, against E3's 3,317, 555,
  384, 167, 136 after the same rounds. Stopped after 5 rounds for E6.

E6: the ECO stage of commit 1742439
-----------------------------------

Setup, slew and hold Vt swaps ahead of the rounds, so that a round repairs
only what the swaps cannot, and rounds that repair hold alone with two free
sites beside each new cell. 8 threads, 3,582 s for the stage. The stage's
report (``eco_rounds.rpt``), the hold lines shortened:

.. code-block:: text

   start: setup WNS -10.2 ps, hold WNS 2.4 ps, 12 slew violations
     hold at FF from ports 2.4 ps (iss_tag[46] to u_operand_read.lookup_tag[46]),
     inside the block 2.8 ps (gen_alloc[1] alloc_data[53] to bank 1 copy 1 wdata_in[53])
   setup vt swap: 15 cells faster       setup WNS 19.7 ps, hold WNS 2.4 ps
   slew vt swap: 1 cell faster          0 slew violations
   hold vt swap: 44 cells slower        hold WNS 2.8 ps (ports 5.3 ps)
   round 1: 55 cells added, 0 resized or moved, 110 nets rerouted
   round 1 router violations by round: 266, 32, 33, 0            (1,109 s)
   round 1: setup WNS 17.7 ps, hold WNS 8.6 ps
     ports 10.0 ps (wb_data[213] to gen_alloc[3] alloc_data[21]),
     inside 8.6 ps (gen_alloc[1] alloc_data[26] to bank 1 copy 1 wdata_in[26])
   round 2: 4 cells added, 0 resized or moved, 8 nets rerouted
   round 2 router violations by round: 26, 1, 1, 0                (940 s)
   round 2: setup WNS 17.7 ps, hold WNS 10.1 ps, 0 slew violations
     ports 10.1 ps (wb_tag[3] to gen_alloc[0] alloc_tag[3]),
     inside 10.1 ps (u_tag_free_list committed_vector[12] to free_vector[12])

All 59 new cells are BUFx2 (RVT) hold buffers; none landed in the hot spot
window, and both reroutes ended with no violation in four router rounds.
Setup gave 2.0 ps of S7's +19.7 ps to the hold repair. Run S8 repeats this
stage line for line in the release build.

What the trials show
--------------------

- Adding cells after routing works on the current route: every reroute
  above that ran to its end finished with no violation.
- The reroute's time goes into the commit map's dense windows of the west
  end, where S7's own detailed routing spent most of its three hours; new
  cells there make it slower, and with free sites beside them the same edit
  left fewer violations after each round (E5 against E3).
- A second router call in one session, and guides renewed under old wires,
  did not stall the router here.
- S4's stall itself was not repeated, so its cause stays unproved.
