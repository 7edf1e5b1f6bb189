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
to M7, and M8 and M9 carry power only. The block is not signed off, and every
figure below names the run that made it. Run S3 is the last full pass to GDS
and sign-off, and P13 and P16 are later trials that stopped at global route.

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
``clk`` latency at SS on the extracted route (sign-off)   395.5 ps, skew 150.1 ps   S3
``clk`` register leaves at SS after the clock tree        mean 349.3 ps, 301.3 to   S3
                                                          387.5 ps
``aclk`` register leaves at SS, before the root delay     mean 87.6 ps              S3
``aclk``, ``clk`` leaves at SS, 11 root delay buffers     351.6 and 345.5 ps        P13
``clk`` mean arrival at FF after the clock tree           198.0 ps                  P16
========================================================  ========================  ===

The macros take their clock about 30 ps ahead of the register leaves at FF
(24.7 to 28.0 ps in S3), which the block absorbs. No run with the ``aclk`` root
delay has reached extraction yet, and the sign-off latency of both clocks
together is not yet measured.

Both resets are active low and must arrive already synchronized to their
clocks by the core's reset controller. The block captures each in one register
beside its pin (``u_reset_control.rst_n_capture`` and
``u_reset_control.aresetn_capture``) and contains no reset synchronizer.
``rst_n`` resets every ``clk`` state register, both maps, the free lists and the
event counters, and the written configuration keeps its values. ``aresetn``
resets the AXI4-Lite slave and the written configuration (RESERVE to 4), and
the ``clk`` logic keeps running.

A reset must stay active for at least eight cycles of its clock. The readies of
a port fall before the logic behind it enters reset, and rise only after that
logic has left it, so no port takes a transfer while its logic is in reset. The
AXI4-Lite readies rise only when both domains are out of reset. The documents
fix no order between the two resets, and either can be applied alone in
mid-traffic. At power-up, and after every scan shift, you must apply both. The
cycle of each event is given in the Rename unit interface description, section
Resets.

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
``aresetn``                        aclk   1.250              100%   ``u_reset_control.aresetn_capture``
``scan_in``, ``scan_out`` 0 to 6   clk    0.500    0.500     40%    First and last flop of chains 0 to 6
``scan_in[7]``, ``scan_out[7]``    aclk   0.500    0.500     40%    First and last flop of chain 7
=================================  =====  =======  ========  =====  ===================================================

``scan_en`` is held at 0 in the functional mode. In the shift mode every port
has 5 ns of the 10 ns period. The time left inside the block for each budget is
derived in the Rename unit specification, section Port budgets.

Because the budgets count from the mean arrival, a port register clocked later
than the mean loses the difference from its inside time. Sign-off allows port
registers within 62.5 ps (5% of the period) of the mean. S3 missed this on 2 of
1,588 port registers, at 74 to 79 ps. In P16 the gated leaves of the
allocators' port registers arrived up to 22 ps after the mean at FF. The clock
tree stage repairs hold 10 ps beyond zero, since flat timing of the block inside
a larger design reads hold a few picoseconds worse than the block alone.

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
fixed yet. If 3% is to cover both levels, your grid has 0.68% of VDD (4.8 mV)
left against the pre-route figure, or 1.51% against the sign-off figure.

==============================  ================================================  ===
Figure                          Value                                             Run
==============================  ================================================  ===
Static drop, sign-off ``ir``    1.49%, on the routed block at the power of the    S3
                                ``workload`` testbench run
Static drop before routing      VDD 2.32% (16.22 mV), VSS 2.17% (15.22 mV), on    S3
                                the clock tree database at a 20% toggle rate and
                                3 mW a macro above its Liberty power
Power at TT (estimate)          79.2 mW, 60.2 mW of it in the macros              S3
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

In S3 the 4,823 flops formed clk chains of 679 or 680 flops and an aclk chain of
66. Later commits give each unit its own copy of the ``clk`` reset register,
for 4,837 flops, and no full pass has measured the chains since.

The kit's scan flop (SDFH) has only an inverted output, and each hop of a
chain inverts. The scan outputs are driven through buffers. A chain of n flops returns its
input after n shift cycles, inverted when n is odd. Chain 7, at 66 flops in S3,
returns true data, and a clk chain of 679 flops returns inverted data. The scan
shift simulation (``make scan-shift``) traces each chain on the final netlist
and prints its length and polarity, and you should take both from its report
on the netlist that you receive. S3 passed it with all eight chains.

To shift, you hold ``scan_en`` at 1 and clock ``clk`` and ``aclk`` together at
up to 100 MHz, with a 10 ns period and rising edges together, as
``constraints/rename_unit_shift.sdc`` assumes. Every clock gate is open while
``scan_en`` is high. Present ``scan_in`` and sample ``scan_out`` within the
5 ns shift budget. S3's longest chain of 680 flops loads in 6.8 µs. Capture
with ``scan_en`` at 0 is the functional mode. The reset capture registers are
on the chains, so after a shift you must apply both resets before functional
use.

Both sign-off modes hold ``scan_en`` constant, so its own paths to the flops
are timed only in the flow's constraints (``constraints/rename_unit_flow.sdc``),
over one 10 ns shift period from a 5 ns budget. Change ``scan_en`` only between
shift and capture, and time it in your design as a signal of the shift period.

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

S3 wrote the LEF, the SS and FF models and one SDC. The TT model, the SDC of
each mode, the netlist without fill and ``make views-check`` came later and
have not yet run on a full pass. The views of S3 rest on a route that is not
clean (see Known misses), and their SPEF and models carry the parasitics of
that route.

Known misses
------------

The block is not signed off. The sign-off command on S3 gave ``SIGNOFF FAIL``
with 20 checks passed, and each miss stands in ``signoff/pending`` with its
figure. The misses that come from the unclean route carry over to the views
that you receive until a full pass routes the block clean.

=====================  ====================================================================  =======
Item                   Figure                                                                Run
=====================  ====================================================================  =======
Detailed routing       The route stopped after two rounds with 36,901 violations, mostly     S3
                       end-of-line keep-outs and shorts on M2 to M4 in the map band and
                       over the rename stage. A route bounded at 14 rounds left 16,882
                       after its fourth round, at 23 to 29 minutes a round
Routing check          4 of 41 items pass. Among the failures are 9,105 end-of-line          S3
                       keep-outs on M2 and cut spacing on V3 (1,039) and V4 (906)
DRC                    Markers in classes that stock blocks do not have (M4.S.2 493,         S3
                       M4.AUX.3 156, M4.S.1 140, M5.S.2 116, V4.S.1-2-3 89 and more), on
                       the 36 of 175 windows that the deck ran on
LVS                    846 shorts, VDD to VSS among them. Every other item passes            S3
Setup and hold         Setup at SS -106.7 ps on 768 of 10,299 endpoints (29.9 ns in all),    S3
                       output setup -8.1 ps on ``ren_uop_valid``, hold -4.8 ps at FF
                       (10 endpoints) and -1.8 ps at TT, on the extraction of the
                       unclean route
Setup at global route  -23.8 ps at SS after repair (TNS -75.3 ps), with hold at FF met by    P16
                       9.7 ps. S3 missed setup by 50.5 ps
Clocks                 Clock pin slew at TT 248 ps against 60 ps on 37 of 4,823 pins, and    S3
                       port register skew of 74 to 79 ps against 62.5 ps on 2 of 1,588
                       port registers
Slew and capacitance   Slew over 320 ps on 2,290 pins at SS (worst 591 ps) and 364 to        S3
                       391 ps at TT and FF, and one pin 1 fF over its limit at FF, on nets
                       with shorts
Stage margins          Endpoints that met their placement and clock tree margins miss at     S3
                       the end, to -43.2 ps in map slice 6 and -41.9 ps in the
                       speculative map
Parasitic correlation  With the platform's RC, M4-M5 at -15.6% and M6-M7 at -17.8% of        S3
                       OpenRCX, and 41.2% of the nets over 20 µm within 15%. The fit now
                       in the technology set-up gives +0.6% and 91.4% on the same nets,
                       and no flow has run with it yet
Placed cells           54,149 at global route against the planned 50,000 (56,738 in S3)      P16
Congestion             S3's global route overflowed by 700. P16 routes with none, and no     S3, P16
                       full pass from its commit has reached sign-off yet
=====================  ====================================================================  =======

No run has yet taken the ``aclk`` root delay, the separate reset registers, the
restitched scan chains, P16's floorplan or the fitted unit RC through detailed
routing and extraction. The figures of this guide that depend on them (clock
latency, chain lengths and timing at the ports) will change with the next full
pass.
