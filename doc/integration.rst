Rename unit integration
=======================

``rename_unit`` is the integer rename and late-allocation unit of one core. It
renames four micro-ops a cycle onto virtual tags, allocates a physical register
to each of up to four results at writeback, reads eight 64-bit operands a cycle
and releases the tags and registers of retiring micro-ops. It is a hard block in
ASAP7 with a die of 245.430 by 62.910 µm (core 242.838 by 60.750 µm, a 4:1
strip). Eight fakeregfile_64x64 macros, two copies of each of the four register
banks, form one row across the middle of the strip, and the map is built in
flops above them. The block runs on ``clk`` at 800 MHz and on ``aclk`` at
400 MHz, which is ``clk`` divided by two and synchronous with it. Signals use M1
to M7, and M8 and M9 carry power only. The block is signed off on run S13
(``SIGNOFF PASS``, release 1.4), and every figure below names the run that
made it. S13 built the clock tree and every later stage anew. Its stages
from synthesis to detailed placement had the same inputs as in S12, an
earlier layout of release 1.4 that did not sign off, and S13 kept S12's
databases of them. S11 (release 1.3), S7, S4 and S3 are earlier passes from
synthesis, and S8 (release 1.2) reran only the ECO stage and the stages after
it on S7's route. P13 and P16 are trials.

Pins
----

North and south pins are on M5, and east and west pins on M4, on the 48 nm
tracks of both layers, at least two tracks apart. Where the table gives no
order, the pin placer chooses it, and the abstract gives every coordinate.

======================================  =====  =====  ============================================  ============
Ports                                   Edge   Layer  Place along the edge                          Clock
======================================  =====  =====  ============================================  ============
``dec_`` and ``ren_``                   North  M5     Within 56 µm of the west end of the core      ``clk``
                                                      (x = 1.3 to 57.3 µm), above the rename
                                                      stage (252 pins)
``clk``                                 North  M5     Fixed at the centre of the edge
``opr_``                                South  M5     Under the macro row in fixed order from the   ``clk``
                                                      west, first ``opr_valid[k]`` and
                                                      ``opr_replay[k]`` for slots 0 to 7, then
                                                      bit 0 of ``opr_data`` for slots 0 to 7,
                                                      bit 1, and so on to bit 63 (528 pins)
``wb_`` 0 and 1, ``iss_`` 0 to 3        South  M5     West of the macro row (218 pins)              ``clk``
``wb_`` 2 and 3, ``iss_`` 4 to 7        South  M5     East of the macro row (218 pins)              ``clk``
``ret_``                                West   M4     Anywhere on the edge (93 pins)                ``clk``
``rst_n``                               West   M4     Fixed at mid-height, level with its           ``clk``
                                                      capture register
``axi_`` and ``aclk``                   East   M4     Anywhere on the edge (113 pins)               ``aclk``
``aresetn``                             East   M4     Fixed at mid-height, level with its           ``aclk``
                                                      capture register
``scan_en``, ``scan_in``, ``scan_out``  East   M4     Anywhere on the edge (17 pins)                ``clk``, and
                                                                                                    ``aclk`` for
                                                                                                    chain 7
======================================  =====  =====  ============================================  ============

The edges follow the data flow of the core. Decode and the scheduler lie to the
north, the execution lanes to the south, retirement to the west and the
AXI4-Lite master to the east. You should place the block in this orientation so
that your own wiring does not cross the strip.

Clocks and resets
-----------------

``clk`` enters at the centre of the north edge and ``aclk`` on the east edge.
You must drive ``aclk`` from the source of ``clk``, divided by two, with its
rising edges on every second ``clk`` edge. Paths between the two clocks are
synchronous and timed with one ``clk`` period. The block has no clock groups
and no synchronizers between them. Inside the block, the root of the ``aclk``
tree is delayed by buffers until its register leaves meet those of ``clk``.
You must therefore deliver both clocks to their pins with the same latency, and
any skew between the two pins is taken from the crossing paths.

The block's clock tree adds the latency below from the ``clk`` pin to its
registers. Your tree must reach the ``clk`` and ``aclk`` pins that much earlier
than your own registers, so that the block's registers and yours see one edge.

========================================================  ========================  ===
Figure                                                    Value                     Run
========================================================  ========================  ===
``clk`` mean register arrival at SS, sign-off             324.1 ps                  S13
``aclk`` mean register arrival at SS, sign-off            304.9 ps                  S13
``clk`` mean register arrival at FF, sign-off             190.2 ps                  S13
``clk`` register leaves at SS after the clock tree        mean 320.1 ps, 214.5 to   S13
                                                          352.4 ps
``aclk`` register leaves at SS, before the root delay     mean 87.6 ps              S3
========================================================  ========================  ===

The macros take their clock ahead of the register leaves at FF, each macro
clock pin with a buffer of its own, and the block absorbs the difference.
After the clock tree in S13 the macro clock pins lay 6.9 to 58.5 ps ahead of
the mean ``clk`` register arrival at FF. With the ``aclk`` root delay the
mean register arrivals of the two clocks lie 19.2 ps apart at SS at sign-off
(S13, with ``aclk`` the earlier), against 18.3 ps in S11, 9.8 ps in S7 and
5 ps in S4.

Both resets are active low and must arrive already synchronized to their
clocks by the core's reset controller. The block captures each in a register
beside its pin (``u_reset_control.rst_n_capture`` and
``u_reset_control.aresetn_capture``), and ``aresetn`` also clears the AXI4-Lite
response registers directly. The block contains no reset synchronizer.
``rst_n`` resets every ``clk`` state register, both maps, the free lists and the
event counters, and the written configuration keeps its values. ``aresetn``
resets the AXI4-Lite slave and the written configuration (RESERVE to 4), and
the ``clk`` logic keeps running.

A reset must stay active for at least eight cycles of its clock. The readies of
a port fall before the logic behind it enters reset, and rise only after that
logic has left it, so no port takes a transfer while its logic is in reset. The
AXI4-Lite readies rise only when both domains are out of reset. At power-up
and after every scan shift, ``aresetn`` must be active from at least three
``aclk`` cycles before ``rst_n`` is released, since the ``clk`` logic follows
the written depth as soon as it runs. After that, either reset can be applied
alone, in any order and in mid-traffic. The cycle of each event is given in the
Rename unit interface description, section Resets.

Port budgets
------------

A budget is the delay outside the block, and it counts from the mean clock
arrival at the block's registers, not from the clock pin. The constraints take
the register whose clock arrives nearest that mean as the reference for every
port. In the block's own sign-off every input is driven by BUFx2_ASAP7_75t_R
and every output drives 5 fF. The least external delay is 0, so hold at the
port registers is met inside the block. The maximum delays are those of
``constraints/rename_unit_func.sdc``, and the share is of the 1.25 ns period.

=================================  =====  =======  ========  =====  ===================================================
Ports                              Clock  In (ns)  Out (ns)  Share  Registers behind the port (RTL names)
=================================  =====  =======  ========  =====  ===================================================
``dec_`` inputs                    clk    0.500              40%    Two-entry decode input buffer in ``u_rename_stage``
``dec_ready``                      clk             0.500     40%    ``u_rename_stage.dec_ready``
``ren_ready``                      clk    0.500              40%    Read pointer and valids of the renamed output
                                                                    buffer
``ren_`` outputs                   clk             0.500     40%    Two-entry renamed output buffer in
                                                                    ``u_rename_stage``, through a two-way select
``iss_``                           clk    0.560              44.8%  ``u_operand_read.lookup_valid`` and ``lookup_tag``
``opr_``                           clk             0.625     50%    ``u_operand_read.opr_valid``, ``opr_replay`` and
                                                                    ``opr_data``
``wb_`` inputs                     clk    0.680              54.4%  Writeback input registers ``request``,
                                                                    ``request_tag``, ``request_seq`` and
                                                                    ``request_data`` of each
                                                                    ``gen_alloc[p].u_bank_allocator``
``wb_`` outputs                    clk             0.625     50%    ``wb_grant``, ``wb_refuse``, ``wb_reg`` and
                                                                    ``wb_bank_empty`` of each allocator
``ret_``                           clk    0.560              44.8%  Beat registers of ``u_commit_map``, after the
                                                                    valid slots are packed
``rst_n``                          clk    0.500              40%    ``u_reset_control.rst_n_capture``
``axi_``                           aclk   1.250    1.250     100%   ``u_axi_regs``, whose readies and responses are
                                                                    registers (50% of the 2.5 ns ``aclk`` period)
``aresetn``                        aclk   1.250              100%   ``u_reset_control.aresetn_capture`` and the
                                                                    response registers of ``u_axi_regs``
``scan_in``, ``scan_out`` 0 to 6   clk    0.500    0.500     40%    First and last flop of chains 0 to 6
``scan_in[7]``, ``scan_out[7]``    aclk   0.500    0.500     40%    First and last flop of chain 7
=================================  =====  =======  ========  =====  ===================================================

``scan_en`` is held at 0 in the functional mode. In the shift mode every port
has 5 ns of the 10 ns period. The time left inside the block for each budget is
derived in the Rename unit specification, section Port budgets.

Because the budgets count from the mean arrival, a port register clocked later
than the mean loses the difference from its inside time. Sign-off allows port
registers within 62.5 ps (5% of the period) of the mean. S13 met this on all
1,591 ``clk`` port registers (61.4 ps at SS at most, on
``gen_alloc[2].u_bank_allocator.alloc_data[9]``) and on the 64 ``aclk`` port
registers (0.6 ps). S11 had 39.2 ps, S7 37.3 ps, and S3 had missed it on 2.
In P16 the gated leaves of the allocators' port registers arrived up to 22 ps
after the mean at FF.

Hold margin
-----------

The block keeps its own hold margin at FF, so that you need not time hold
inside it. Flat timing of a block inside a larger design has read hold 4 to
6 ps worse than the block alone, and the block's sign-off configuration
holds it to at least 6 ps at FF in both modes, as a goal on the hold figure.
On run S13 the sign-off command reads +10.1 ps at FF in both modes (worst
inside the block, on the scan path from ``u_operand_read.opr_data[219]`` to
``opr_data[410]``) and +11.2 ps at SS.

The margin comes from the ECO stage on the extracted route. The clock tree
and global route stages repair hold 10 ps beyond zero on estimated wires.
Since release 1.3 they read the constraints only once the wires are
estimated, so that the port budgets count from the register nearest the mean
clock arrival on those wires. Their hold repair, like that of the ECO stage,
may also use the kit's HB delay cells (HB4xp67). Routing takes part of the
margin. S13's global route read +10.3 ps at FF, and its extracted route read
+9.0 ps inside the block and +6.9 ps on the input port paths in the flow
(S11 read 0.0 and +4.0 ps, and S7 +2.4 ps in the flow and +0.4 ps at
sign-off). On that route S13's ECO stage swapped 5 cells on the worst hold
paths one Vt step slower, added 10 hold cells (HB4xp67, RVT) in one round
and rerouted the 20 nets that they changed. This took the flow's hold at FF
to +10.9 ps on the input port paths (worst ``wb_data[33]`` to
``gen_alloc[0].u_bank_allocator.alloc_data[33]``) and +10.1 ps inside the
block (worst ``u_operand_read.opr_data[219]`` to ``opr_data[410]``). Setup
at SS gave 0.1 ps for it (+6.6 to +6.5 ps in the flow, and +6.5 ps at
sign-off). The flow's timer read the same worst hold as the sign-off command
on S13 (+10.1 ps), about 0.1 ps better on S11 and 2.0 ps better on S7,
which is why the ECO stage works to 10 ps. The ECO round and its figures
are in the record of run S13.

Power
-----

The block has one supply, VDD and VSS, at 0.7 V typical. Its supply pins are
the M9 straps, and the abstract leaves M9 open between them so that your grid
can land on them. Every other occupied metal, M8 among them, is a whole-die
obstruction in the abstract, and your M8 straps must stay off the block. The
abstract gives the position of every M9 pin.

======  ==========  ==========  ============  ==========  ===================================
Layer   Direction   Width (µm)  Spacing (µm)  Pitch (µm)  Use
======  ==========  ==========  ============  ==========  ===================================
M1, M2  Horizontal  0.018                     Every row   Cell rails
M5      Vertical    0.120       0.072         5.4         Straps
M5      Vertical    0.504       0.096         2.16        Over the macros' M4 supply stripes
M6      Horizontal  0.288       0.096         5.4         Straps
M7      Vertical    0.544       0.128         10.8        Joins M6 to M8
M8      Horizontal  1.6         0.4           5.4         Straps, obstruction in the abstract
M9      Vertical    1.6         0.4           10.8        Supply pins
======  ==========  ==========  ============  ==========  ===================================

Spacing is that between the VDD and the VSS strap of a pair. The static IR drop
limit of the specification is 3% on each rail (21 mV at TT). The block's figures
below are measured from ideal supplies at its M9 pins, so the drop of your grid
down to those pins adds to them. No split of the limit between the levels is
fixed yet. If 3% is to cover both levels, your grid has 0.84% of VDD (5.9 mV)
left against the pre-route figure, or 1.49% against the sign-off figure.

==============================  ================================================  ===
Figure                          Value                                             Run
==============================  ================================================  ===
Static drop, sign-off ``ir``    VDD 1.51% (10.6 mV), VSS 1.33% (9.3 mV), on the   S13
                                routed block at the power of the ``workload``
                                testbench run
Static drop before routing      VDD 2.16% (15.12 mV), VSS 2.03% (14.22 mV), on    S13
                                the clock tree database at a 20% toggle rate and
                                3 mW a macro above its Liberty power
Power at TT (estimate)          78.3 mW on the ``workload`` run                   S13
==============================  ================================================  ===

Scan
----

Every flop is a scan flop, and there are eight chains. Chains 0 to 6 are on
``clk`` and chain 7 on ``aclk``, and no chain crosses clocks. The flow stitches
the chains by location after global placement, with both ends of each chain
near the east edge. After the clock tree it restitches each chain leaf net by
leaf net, keeping its flops and ends, so that fewer hops cross clock leaves (in
P16, 2,368 such hops fell to 697). Restitching changes the order inside a
chain, not its length.

In S13 the 4,881 scan flops (the 4,837 of the design and 44 spare flops)
formed a clk chain of 687 flops (chain 0), six clk chains of 688 flops
(chains 1 to 6) and an aclk chain of 66.

The kit's scan flop (SDFH) has only an inverted output, and each hop of a
chain inverts. The scan outputs are driven through buffers. A chain of n flops returns its
input after n shift cycles, inverted when n is odd. In S13 chain 0, at 687
flops, returns inverted data, and chains 1 to 7 return true data. The scan
shift simulation (``make scan-shift``) traces each chain on the final netlist
and prints its length and polarity, and you should take both from its report
on the netlist that you receive. S13 passed it with all eight chains.

To shift, you hold ``scan_en`` at 1 and clock ``clk`` and ``aclk`` together at
up to 100 MHz, with a 10 ns period and rising edges together, as
``constraints/rename_unit_shift.sdc`` assumes. Every clock gate is open while
``scan_en`` is high. Present ``scan_in`` and sample ``scan_out`` within the
5 ns shift budget. S13's longest chains of 688 flops load in 6.9 µs. Capture
with ``scan_en`` at 0 is the functional mode. The reset capture registers are
on the chains, so after a shift you must apply both resets, in the order given
in Clocks and resets, before functional use.

Both sign-off modes hold ``scan_en`` constant, so its own paths to the flops
are timed only in the flow's constraints (``constraints/rename_unit_flow.sdc``),
over one 10 ns shift period from a 5 ns budget. Change ``scan_en`` only between
shift and capture, and time it in your design as a signal of the shift period.

Spare cells
-----------

The block carries 22 clusters of spare cells for metal-only changes, 352
cells of 45.5 µm² in all, placed after global placement and fixed on their
sites (the specification's spare cell section gives the mix and the spacing).
Every name starts with ``spare_``, then the cluster and the kind, and the
same names stand in the netlist, the DEF, the GDS and the views. Each cluster
``cNN`` holds these cells:

==========================  ==========  ==============================================
Instances                   Cell        Connections
==========================  ==========  ==============================================
``spare_cNN_tie``           TIELOx1     Drives net ``spare_cNN_lo``
``spare_cNN_inv_0`` to 2    INVx2       Input on ``spare_cNN_lo``, output open
``spare_cNN_buf_0``         BUFx2       Input on ``spare_cNN_lo``, output open
``spare_cNN_nand2_0``, 1    NAND2x1     Inputs on ``spare_cNN_lo``, output open
``spare_cNN_nor2_0``, 1     NOR2x1      Inputs on ``spare_cNN_lo``, output open
``spare_cNN_aoi21_0``       AOI21x1     Inputs on ``spare_cNN_lo``, output open
``spare_cNN_aoi22_0``, 1    AOI22x1     Inputs on ``spare_cNN_lo``, output open
``spare_cNN_oai21_0``       OAI21x1     Inputs on ``spare_cNN_lo``, output open
``spare_cNN_xor2_0``        XOR2x1      Inputs on ``spare_cNN_lo``, output open
``spare_cNN_sdfh_0``, 1     SDFHx1      D on ``spare_cNN_lo``, CLK on ``clk``, SE on
                                        the scan enable, SI and QN on a scan chain
==========================  ==========  ==============================================

All cells are LVT (``_ASAP7_75t_L``). The gates, the tie cells and the tie
nets are dont_touch, and so must stay in your flow. The spare flops sit on
scan chains 0 to 6 among the other ``clk`` flops, so they shift with them
and count in the chain lengths of the Scan section. An unused spare flop
captures 0.

The spare report passes on S13's final database and lists these clusters,
each two rows of 0.27 µm:

=======  =======================  ===========  ==========  ==============
Cluster  Region                   x (µm)       y (µm)      Cells
=======  =======================  ===========  ==========  ==============
c00      retire stage             14.4–18.3    11.1–11.6   16
c01      retire stage             44.3–48.2    11.1–11.6   16
c02      retire stage             74.4–78.2    10.5–11.6   16
c03      retire stage             104.3–108.2  10.0–10.5   16
c04      operand read             134.4–138.2  8.9–9.5     16
c05      operand read             164.4–168.3  8.9–9.5     16
c06      operand read             194.3–198.2  8.9–9.5     16
c07      east allocators          224.4–228.3  11.1–11.9   16
c08      rename stage             14.4–18.3    31.1–31.6   16
c09      rename stage             44.3–48.2    31.1–31.6   16
c10      rename stage             74.4–78.2    31.1–31.9   16
c11      west end of macro row    89.4–93.3    31.1–31.6   16
c12      operand read             157.4–161.2  31.1–31.6   16
c13      east allocators          224.4–228.3  31.1–31.6   16
c14      rename stage             14.4–18.3    51.0–51.6   16
c15      rename stage             44.3–48.2    51.0–51.6   16
c16      rename stage             74.4–78.2    51.0–51.8   16
c17      register map             104.3–108.2  51.0–51.8   16
c18      register map             134.4–138.2  51.0–51.8   16
c19      register map             164.4–168.3  51.0–51.8   16
c20      register map             194.3–198.2  51.0–51.8   16
c21      register map             224.4–228.3  51.0–51.8   16
=======  =======================  ===========  ==========  ==============

A change that uses a spare clears the dont_touch of the spare and of its tie
net, takes the spare's inputs off the tie net, and connects the spare. A
spare flop has no reset and no clock gate of its own. A register bit with a
write enable takes the flop, one AOI22 and one inverter (select on one side,
QN fed back on the other, the AOI22 output on D, and QN then carries the
bit), and a synchronous reset takes one more gate term ahead of D. The cluster has no tie-high cell, so an input that must sit
at 1 takes an inverter on the tie net.
``make spare-report`` lists the clusters of the final database and fails if
an unused spare has left its tie net, has lost its dont_touch or drives a
net. Pass the spares that a change has used in ``SPARE_USED``.

Views
-----

``make views`` writes the hand-off views to ``build/flow/views/`` from the final
database and then runs ``make views-check``, which reads each view back with
the tool that takes it. ``make views`` first rebuilds every stage whose inputs
have changed. Each file is named after the block and its corner or mode
(``rename_unit.lef``, ``rename_unit_ss.lib``, ``rename_unit_func.sdc``).

======================  ==============================================  ==========================================
View                    Made from                                       Read back
======================  ==============================================  ==========================================
GDS                     KLayout stream-out of the final stage. The      KLayout. The top cell must be the die of
                        fakeregfile_64x64 cells are empty, since the    the abstract, and only the macro cells may
                        kit's fake macro has no layout                  be empty
LEF                     Abstract of the final database, with            Read with the technology LEF, its pins
                        whole-die obstructions on every occupied metal  compared with the netlist's and the
                        but the M9 supply pins                          models', and a parent holding the block
                                                                        linked
Liberty at SS, FF, TT   Timing model of the routed block with its       Read per corner. Each clock pin must have
                        extracted parasitics, one corner per session,   clock-to-output, setup and hold arcs
                        under the flow constraints so that the scan
                        ports have arcs. VDD and VSS are supply pins
Netlist                 The final database without fill, decap and      Linked to the kit's SS cells, each cell
                        tap cells and without supply pins               with a timing view
SPEF                    OpenRCX extraction of the final stage           Read on the netlist. Every driven net with
                                                                        a load must be annotated
SDC by mode             The constraints of ``func``, ``shift`` and      Each mode timed on the netlist and SPEF
                        ``flow`` with their sourced files inlined and   at SS
                        the driving cells removed, so that your
                        drivers count
======================  ==============================================  ==========================================

The macro has a typical-only Liberty view (0.7 V, 25 °C), used at every corner
with twice the normal derate. Every arc of the timing models that passes
through a macro is therefore an estimate, and the models say so in their
header. The block's clock latency is inside the arcs of the models.

The mode SDCs still source ``/opt/signoff/sdc.tcl``, the sign-off command's
clock arrival procedures, which you need in order to read them. Their budgets
name a register clock pin inside the netlist. They therefore time the block's
netlist with its SPEF and cannot be applied to the abstract. Set ``::clock_tree_built``
to 1 before you read them, so that the clocks are propagated, or the budgets
count from the ideal clock edge.

S13 wrote every view from its final database and read each back
(``make views-check``): the abstract and the three timing models by OpenROAD,
each with its 1,442 signal pins compared with the netlist's, a parent that
holds the block linked and timed with the SS model, the GDS by KLayout
(173 cells on 43 layers, top cell ``rename_unit`` spanning the die), and the
netlist, linked to the SS cells, with the SPEF (54,672 nets, every driven
net with a load annotated) and the ``func`` and ``shift`` SDCs by the timer.
The ``flow`` SDC is written but not timed back. The models carry S13's
signed-off timing, its hold margin included.

Known misses
------------

The sign-off command passes the block on S13 (``SIGNOFF PASS``: setup
+6.5 ps at SS, hold +10.1 ps at FF against the configuration's goal of 6 ps,
slew and capacitance within the Liberty limits, routing, DRC, LVS, clocks,
static drop, power, gate-level simulation, equivalence, the RTL comparison
and the ECO's ``frozen`` comparison with the routed database), and so do the
release bars. One of the project's own checks misses its target, and
``signoff/pending`` lists it:

=====================  ====================================================================  =======
Item                   Figure                                                                Run
=====================  ====================================================================  =======
Parasitic correlation  Layer classes within 5.1%, but 63.9% of the nets over 20 µm within    S13
                       15% against 90%. Three fits missed it, since the global route's
                       lengths and the capacitance per µm of long nets each spread by
                       about 15% (Rename unit specification, section Parasitic
                       correlation)
=====================  ====================================================================  =======

Weaknesses that pass but that you should know of:

- The worst slew, 312.2 ps at SS against 320 ps, lies on
  ``wire11102/A``, the input of a wire buffer (BUFx12f, SLVT) that the wire
  buffer ``wire11104`` drives together with ten other inputs (S13).
- Setup at SS is met by 6.5 ps (S13), on the path from
  ``u_axi_regs.reserve_active[2]`` to ``u_operand_read.read_reg[11]``. The
  worst setup paths rest on the typical-only macro model where they pass
  through a macro, and are estimates there.
- Port skew at SS is 61.4 ps (S13), 1.1 ps inside the sign-off limit, on
  the port register ``gen_alloc[2].u_bank_allocator.alloc_data[9]``.
- The hold margin is the block's own, at FF with the block's budgets and
  drivers. A parent that drives an input with less delay than the budget's
  minimum of 0, or whose clock reaches the block's registers more than the
  block's 61.4 ps port skew (S13) apart, eats into it.

Until S4 the ECO stage ran no repair on extracted wires (on S4 its reroute
stalled at 3,995 violations), and S4 ended at -84.1 ps of setup and 1,361
slew pins. Since S5 the flow repairs to margins before routing, and the ECO
stage swaps cells on failing setup paths and the drivers of nets over the
slew limit to a faster Vt, which changes no wire; on S7 it swapped 15 cells
for setup (-10.2 ps to +19.7 ps) and one driver for slew (12 pins to none).
Since S8 it also repairs hold with slower Vt swaps and new cells, rerouted
to no router violation, which gives the block its hold margin. S13 started
the stage at +6.6 ps of setup with no slew or capacitance violation, so its
swaps were all for hold.
