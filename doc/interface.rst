Rename unit interface
=====================

This page gives what the rename unit shows at its ports and registers. It is
written so that a testbench can be built from it alone. Cycle numbers count
from the cycle in which a transfer is presented at a port (cycle 0). A transfer
is captured at the rising ``clk`` edge that ends its cycle.

Every output has a defined value in every cycle once the logic has left reset.
A payload is zero while its valid is low, and a slot's payload is zero while
the slot's own valid is low.

Sizes
-----

==================================  =============================================
Item                                Value
==================================  =============================================
Architectural integer registers     32 (``r0`` to ``r31``, all renamed alike)
Virtual tags (``NUM_TAGS``)         128 by default, 128 to 192 accepted, 8 bits
Physical registers                  4 banks of 32, 64 bits wide
Register id                         7 bits, bank in bits 6:5, index in bits 4:0
Rename group                        up to 4 micro-ops
Operand read slots                  8
Writeback ports                     4, port p always allocates in bank p
Retire beat                         up to 4 micro-ops
Micro-ops per instruction           1 to 4
Reserve depth R                     4 to 16, reset value 4
Sequence number                     8 bits, modulo 256
==================================  =============================================

Vectors on the ports are flat. Field ``k`` of a per-slot or per-port signal of
width ``w`` is bits ``[w*k + w-1 : w*k]``.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~~

===============  ===  =====  =========================================================
Port             Dir  Width  Meaning
===============  ===  =====  =========================================================
``clk``          in   1      Core clock, 800 MHz
``rst_n``        in   1      Core reset, active low, synchronous to ``clk``
``aclk``         in   1      AXI4-Lite clock, ``clk`` divided by two, rising edges aligned
``aresetn``      in   1      AXI4-Lite reset, active low, synchronous to ``aclk``
``scan_en``      in   1      Scan shift enable, 0 in functional mode
``scan_in``      in   8      Scan chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``aclk``
``scan_out``     out  8      Scan chain outputs (inverted data, see Scan)
===============  ===  =====  =========================================================

Decode (north edge)
~~~~~~~~~~~~~~~~~~~

====================  ===  =====  ===================================================
Port                  Dir  Width  Meaning
====================  ===  =====  ===================================================
``dec_valid``         in   1      A group is presented
``dec_ready``         out  1      The unit takes a group in this cycle (registered)
``dec_uop_valid``     in   4      Slot holds a micro-op
``dec_src1``          in   4x5    First source register
``dec_src1_valid``    in   4      First source is used
``dec_src2``          in   4x5    Second source register
``dec_src2_valid``    in   4      Second source is used
``dec_dst``           in   4x5    Destination register
``dec_dst_valid``     in   4      Micro-op writes a destination
``dec_last``          in   4      Last micro-op of its instruction
====================  ===  =====  ===================================================

Renamed micro-ops (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  ===  =====  ===============================================================
Port                  Dir  Width  Meaning
====================  ===  =====  ===============================================================
``ren_valid``         out  1      A renamed group is presented
``ren_ready``         in   1      The scheduler takes the group in this cycle
``ren_uop_valid``     out  4      Slot holds a micro-op
``ren_src1_tag``      out  4x8    Tag of the first source
``ren_src1_valid``    out  4      Copy of ``dec_src1_valid``
``ren_src2_tag``      out  4x8    Tag of the second source
``ren_src2_valid``    out  4      Copy of ``dec_src2_valid``
``ren_dst_tag``       out  4x8    New tag of the destination
``ren_dst_valid``     out  4      Copy of ``dec_dst_valid``
``ren_dst``           out  4x5    Copy of ``dec_dst``, also without a destination, for retirement
``ren_seq``           out  4x8    Sequence number, for micro-ops with a destination
``ren_last``          out  4      Copy of ``dec_last``
====================  ===  =====  ===============================================================

Operand read (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

================  ===  =====  =======================================================
Port              Dir  Width  Meaning
================  ===  =====  =======================================================
``iss_valid``     in   8      Slot presents a source tag
``iss_tag``       in   8x8    Source tag
``opr_valid``     out  8      Operand delivered
``opr_replay``    out  8      Read failed, the micro-op must be issued again
``opr_data``      out  8x64   Operand value
================  ===  =====  =======================================================

Writeback (south edge)
~~~~~~~~~~~~~~~~~~~~~~

====================  ===  =====  ===================================================
Port                  Dir  Width  Meaning
====================  ===  =====  ===================================================
``wb_valid``          in   4      Port presents a result
``wb_tag``            in   4x8    Destination tag of the result
``wb_seq``            in   4x8    Sequence number of the micro-op
``wb_data``           in   4x64   Result value
``wb_grant``          out  4      The result was written
``wb_refuse``         out  4      The result was not written and must be replayed
``wb_reg``            out  4x7    Register that holds the result, with ``wb_grant``
``wb_bank_empty``     out  4      Bank has no free register in this cycle
====================  ===  =====  ===================================================

Retire (west edge)
~~~~~~~~~~~~~~~~~~

=====================  ===  =====  ==================================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ==================================================
``ret_valid``          in   4      Slot retires a micro-op
``ret_dst``            in   4x5    Architectural destination
``ret_dst_valid``      in   4      Micro-op has a destination
``ret_tag``            in   4x8    Tag of the destination
``ret_reg``            in   4x7    Register of the destination
``ret_last``           in   4      Last micro-op of its instruction
``ret_flush``          in   1      Discard every micro-op that has not retired
=====================  ===  =====  ==================================================

AXI4-Lite (east edge)
~~~~~~~~~~~~~~~~~~~~~

All are on ``aclk``. Address and data widths are 12 and 32 bits. ``axi_awprot``
and ``axi_arprot`` are accepted and ignored.

===================  ===  =====  ===================================================
Port                 Dir  Width  Meaning
===================  ===  =====  ===================================================
``axi_awvalid``      in   1      Write address valid
``axi_awready``      out  1      Write address ready
``axi_awaddr``       in   12     Write address
``axi_awprot``       in   3      Ignored
``axi_wvalid``       in   1      Write data valid
``axi_wready``       out  1      Write data ready
``axi_wdata``        in   32     Write data
``axi_wstrb``        in   4      Write strobes
``axi_bvalid``       out  1      Write response valid
``axi_bready``       in   1      Write response ready
``axi_bresp``        out  2      OKAY (0) or SLVERR (2)
``axi_arvalid``      in   1      Read address valid
``axi_arready``      out  1      Read address ready
``axi_araddr``       in   12     Read address
``axi_arprot``       in   3      Ignored
``axi_rvalid``       out  1      Read data valid
``axi_rready``       in   1      Read data ready
``axi_rdata``        out  32     Read data
``axi_rresp``        out  2      OKAY (0) or SLVERR (2)
===================  ===  =====  ===================================================

Rename
------

A group transfers on ``dec_`` in a cycle in which ``dec_valid`` and
``dec_ready`` are both high. Micro-ops are in program order by slot number, and
a slot whose ``dec_uop_valid`` is low is skipped. A group with no valid slot is
taken and dropped. ``dec_ready`` is a register output, and the decode input
buffer holds two groups, so the unit keeps full rate with ``dec_ready`` held
high.

A group leaves on ``ren_`` at the earliest in cycle 2 and in the same order as
it arrived. It transfers in a cycle in which ``ren_valid`` and ``ren_ready`` are
both high, and stays unchanged on the port until it does. The renamed output
buffer holds two groups. With ``dec_valid`` and ``ren_ready`` held high, one
group leaves in every cycle.

A group is renamed whole, and only when the picked-tag buffer holds a tag for
each of its destinations. Otherwise it waits in the decode input buffer.

Each micro-op is renamed as follows.

* A used source takes the tag of the latest earlier micro-op of the same group
  whose destination is the same register. If there is none, it takes the tag
  that the speculative map holds for the register.
* A micro-op with a destination takes a new tag. Which free tag it gets is left
  to the implementation. It also takes the next sequence number, and the
  sequence counter advances by one.
* The speculative map is written with each new tag. Where several micro-ops of
  a group write one register, the last one in slot order wins.
* An unused source gives tag 0 and a micro-op without a destination gives tag
  0 and sequence number 0.

After reset the speculative map holds tag r for register r, and the sequence
counter is 0.

Writeback and allocation
------------------------

Port p presents a result in cycle 0. In cycle 1 the allocator of bank p decides
and, on a grant, writes the tag's map entry and both copies of the bank. In
cycle 2 the port answers with exactly one of ``wb_grant`` and ``wb_refuse``.
``wb_reg`` gives the register on a grant and is zero otherwise. A port with
``wb_valid`` low in cycle 0 answers with both low in cycle 2.

The allocator of bank b keeps a free count F (0 to 32) of the bank's free
registers. The reserve uses the effective depth R (see Reservation) and the head
sequence number H, which is the sequence number of the oldest micro-op with a
destination that has not retired. The result is granted when all of these hold:

* F > 0;
* F > R, or (``wb_seq`` - H) mod 256 < R;
* the logic is not held in reset in cycle 1, and no flush recovery runs in cycle 1.

Otherwise it is refused. F, R and H are the values held in cycle 1, so a
release, a retirement or a change of R in that cycle counts only for results
decided from the next cycle. Which free register is given is left to the
implementation. A granted register leaves the free count at the end of cycle 1.

``wb_bank_empty[b]`` is high exactly in the cycles in which F of bank b is 0.

The execution side must follow these rules:

* a tag is written back once, by a granted result, and never while it is free;
* two ports never present one tag in the same cycle;
* a refused micro-op is presented again on a port whose bank is not empty;
* no writeback of a micro-op discarded by a flush is presented from the flush
  cycle on;
* a tag is read only while it is owned, so no read of a micro-op discarded by
  a flush is presented from the flush cycle on.

After reset each bank holds 8 committed registers (indices 0 to 7) and 24 free
ones (indices 8 to 31). Register ``{r mod 4, r div 4}`` holds the value of
architectural register r, which is undefined until it is first written.

Reservation
-----------

A bank is short when F is at most R. A short bank serves only the R oldest
micro-ops with a destination, and an empty bank serves none. Freedom from
deadlock rests on four rules:

1. R is at least 4, because the oldest instruction can retire only when all of
   its micro-ops (up to four) hold registers.
2. A refused micro-op is replayed on a lane whose bank is not empty, and no
   ready result waits for ever behind younger ones.
3. The effective depth never rises above what the free registers can back.
4. The execution side issues the sources of the oldest micro-op that is still
   waiting for operands on read slots 0 and 1, because slots 0 and 1 always win
   a bank's read ports.

The effective depth is a ``clk`` register that follows the written depth W (the
RESERVE register) as follows:

* it takes W in the next cycle when W is lower;
* it takes W when W is higher, in a cycle in which the sum over the banks of
  min(max(F - 1, 0), W) is at least W, or in the last cycle of a flush
  recovery.

After ``rst_n`` the effective depth is 4, and it rises to W by the rule above.
The term F - 1 allows for a grant in the same cycle, which can take one
register from each bank. After the raise, at least W free registers that a
short bank keeps for the window are left even if every port was granted in that
cycle.

Operand read
------------

Slot k presents a tag in cycle 0. In cycle 4 it answers with exactly one of
``opr_valid[k]`` and ``opr_replay[k]``, or with both low when ``iss_valid[k]``
was low. ``opr_data`` carries the operand with ``opr_valid`` and is zero
otherwise.

In cycle 1 the tag is looked up in the map. A tag granted by an allocator in
this same cycle 1 takes that grant's register (the same-cycle bypass). In cycle
2 each bank's two read ports go to the two lowest-numbered slots whose register
lies in that bank. The operand is the value of the register as written by the
tag's granted result.

A read replays when any of these holds:

* the tag had no register in cycle 1 (no grant yet, and none in cycle 1);
* the slot was not among the two lowest-numbered slots that need its bank;
* the logic is held in reset in cycle 1, or a flush recovery runs in cycle 1.

Two slots that read one tag are two requests for the bank. A read presented in
the same cycle as its producer's writeback gets the operand if the writeback is
granted. A read presented one cycle before its producer's writeback replays.

The banks do not forward a write to a read of the same register at the same
``clk`` edge, and such a read returns an undefined operand. This can occur only
when a tag is read after the cycle in which the retire beat that frees the tag
is presented.

Retire and release
------------------

In cycle 0 a beat of up to four micro-ops arrives on ``ret_``, in program order
by slot. A slot whose ``ret_valid`` is low is skipped, and may stand between
valid slots. ``ret_dst``, ``ret_tag`` and ``ret_reg`` are ignored where
``ret_dst_valid`` is low. ``ret_last`` marks the last micro-op of an instruction, and a beat may
end inside an instruction. The unit holds the micro-ops of an unfinished
instruction (at most three) until the beat that brings its last micro-op.

In cycle 1 every instruction that completes in the beat is applied in order. For
each micro-op with a destination, the old committed entry of ``ret_dst`` is
read (a later micro-op with the same destination reads the entry that an
earlier one just wrote), the entry becomes ``{ret_tag, ret_reg}``, and the old
tag and register go to the free queue. All micro-ops of one instruction change
the committed map in the same cycle. H advances by the number of applied
micro-ops with a destination.

The free queue releases up to four tags and four registers per cycle, oldest
first, starting in cycle 2. A released tag or register can be given out from
the cycle after its release.

After reset the committed map holds tag r and register ``{r mod 4, r div 4}``
for register r, and H is 0.

Flush
-----

``ret_flush`` is presented with a beat in cycle 0. The complete instructions of
that beat are applied first. Every other micro-op that has not retired is then
discarded, together with the micro-ops of an unfinished instruction, none of
which retires. Every group accepted on ``dec_`` up to and including cycle 0 is
discarded, and so is every group on ``ren_`` from cycle 1 on.

Recovery runs in cycles 1 to 4. During recovery ``dec_ready`` and ``ren_valid``
are low, results presented in cycles 0 to 3 are refused, and reads presented in
cycles 0 to 3 replay. At its end the speculative map equals the committed map,
every tag and register that is not committed is free, map entries of tags that
are not committed are cleared, the sequence counter equals H, and the
picked-tag buffer holds at least four tags. ``dec_ready`` can be high again from cycle 5.

A beat presented during recovery is ignored and counted as a protocol error.

Protocol errors
---------------

Each of these is counted in PROTOCOL_ERRORS:

* a flush whose beat leaves an instruction unfinished;
* an instruction of more than four micro-ops;
* a retire beat presented during recovery.

A beat that shows two of these counts two. After an instruction of more than four micro-ops, the unit's state is undefined
until the next flush or reset.

Resets
------

Each domain has its own reset, captured in a register beside its pin. The
counts below take edge 0 as the first rising edge of the domain's clock at which
the reset is sampled active, and edge 0 of a release as the first edge at which
it is sampled inactive. A reset must stay active for at least eight cycles of
its clock. At power-up and after every scan shift, ``aresetn`` must be active
from at least three ``aclk`` cycles before ``rst_n`` is released, since the
``clk`` logic follows W as soon as it runs. After that, either reset can be
applied alone, in any order.

``rst_n``
~~~~~~~~~

=====================================  ===========================================
Event                                  Cycle
=====================================  ===========================================
``dec_ready`` low                      from the cycle after ``clk`` edge 1
AXI4-Lite readies low                  from the cycle after ``clk`` edge 3 at the latest
``clk`` logic held in reset            from the cycle after ``clk`` edge 4
``ren_valid`` low                      from the cycle after ``clk`` edge 5
``clk`` logic runs again               from the cycle after ``clk`` edge 1 of the release
AXI4-Lite readies may rise             from the first ``aclk`` cycle after ``clk`` edge 3 of the release
``dec_ready`` may rise                 from the cycle after ``clk`` edge 3 of the release
=====================================  ===========================================

While the ``clk`` logic is held in reset every ``clk`` state register takes its
reset value, retire beats are ignored, and the AXI4-Lite slave takes no
transfer. Results and reads are decided in their cycle 1, so a result whose
cycle 1 falls in reset is refused and such a read replays. The window of the
writeback and operand read ports therefore leads the logic's by one cycle. A
result or read presented in the cycle after ``clk`` edge 3 of the entry is
refused or replayed, and one presented in the cycle after ``clk`` edge 0 of
the release is decided by the running logic, granted or served as in any other
cycle. The written configuration keeps its
values. The slave's own state is kept too, so a response that waits on
``axi_b`` or ``axi_r`` is still given, and a write of which only the address
or the data has been taken completes once the readies rise again.

``aresetn``
~~~~~~~~~~~

=====================================  ===========================================
Event                                  Cycle
=====================================  ===========================================
``axi_bvalid`` and ``axi_rvalid`` low  from the cycle after ``aclk`` edge 0
AXI4-Lite readies low                  from the cycle after ``aclk`` edge 1
``aclk`` registers held in reset       from the cycle after ``aclk`` edge 2
``aclk`` registers run again           from the cycle after ``aclk`` edge 1 of the release
AXI4-Lite readies may rise             from the cycle after ``aclk`` edge 2 of the release
=====================================  ===========================================

While ``aresetn`` is active the slave and the written configuration take their
reset values (W = 4). No response is given from ``aclk`` edge 0 until the
slave runs again. A response that waits on ``axi_b`` or ``axi_r`` at that edge
is dropped, and so is a write of which only the address or the data has been
taken. The effective depth then follows W by the rules of Reservation. The
``clk`` logic keeps running.

AXI4-Lite registers
-------------------

Addresses are byte addresses of 32-bit words, and bits 1:0 are ignored. A write
is done once both its address and its data have been taken, and is answered on
``axi_b``. A write to a read-only or unmapped address, or a write of RESERVE
whose 32-bit data lies outside 4 to 16, answers SLVERR and changes nothing. A read of an unmapped
address answers SLVERR with data 0. A write of RESERVE with ``axi_wstrb[0]`` low
changes nothing and answers OKAY, whatever its data. Strobes do not change
the answer to any other address. When a write and a read of one register are taken at
the same ``aclk`` edge, the read returns the value from before the write.

The slave takes one write and one read at a time. Once it has taken the
address or the data of a write, the ready of that half stays low, and both
write readies stay low while the write response waits. They rise again in the
cycle after the edge at which ``axi_bready`` takes the response.
``axi_arready`` is low while a read response waits and rises in the cycle after
the response is taken, so a read is taken at most every second ``aclk`` cycle.
Bits that the table does not name read as zero.

=======  ===================  ====  ======================================================================
Address  Name                 Type  Contents
=======  ===================  ====  ======================================================================
0x000    CONFIG               RO    bits 8:0 ``NUM_TAGS``
0x004    RESERVE              RW    bits 4:0 written depth W, reset 4
0x008    RESERVE_ACTIVE       RO    bits 4:0 effective depth R
0x00C    FREE_TAGS            RO    bits 8:0 free tags, not counting the up to eight in the picked-tag buffer
0x010    BANK_FREE            RO    bits 8b+5:8b free count F of bank b
0x100    RENAMED_UOPS         RO    micro-ops transferred on ``ren_``
0x104    DECODED_GROUPS       RO    groups transferred on ``dec_``
0x108    GRANTS               RO    ``wb_grant`` pulses
0x10C    REFUSALS             RO    ``wb_refuse`` pulses
0x110    READS                RO    ``opr_valid`` pulses
0x114    REPLAYS              RO    ``opr_replay`` pulses
0x118    RETIRED_UOPS         RO    micro-ops applied by retirement
0x11C    FLUSHES              RO    flushes taken
0x120    PROTOCOL_ERRORS      RO    protocol errors
=======  ===================  ====  ======================================================================

The counters are 32 bits wide, wrap, count in ``clk`` and are cleared only by
``rst_n``. A counter read returns every event that happened at least three
``clk`` cycles before the edge that took the read address, and none that
happened after it. A read of RESERVE_ACTIVE or BANK_FREE returns R or F as it
stands in the ``clk`` cycle that ends at the edge that takes the read address,
and a read of FREE_TAGS the count of the cycle before.

Scan
----

Every flip-flop is a scan flip-flop. The chain cells have only an inverted
output, so each hop inverts. A chain of n flip-flops returns its input after n
shift cycles, inverted when n is odd. Chains 0 to 6 are clocked by ``clk`` and
chain 7 by ``aclk``, and all clock gates are open while ``scan_en`` is high.
The reset capture registers of both domains are on the chains, so after a
shift both resets must be applied, in the order given in Resets, before
functional use.
