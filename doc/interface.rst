Palatka-CGRA tile interface
===========================

The tile ``cgra_tile`` takes packet headers from the parser on a 256-bit
AXI4-Stream, rewrites them on four identical clusters and returns them with
32 bits of action metadata on a second 256-bit AXI4-Stream. A header is
exactly four beats (128 bytes). Headers leave in the order they arrived.
Software configures the tile over APB.

This document gives what is seen at the ports and registers. The floorplan,
clocking and the derivation of sizes are in the implementation plan.

Clocks and resets
-----------------

==============  =====  ==========================================================
Signal          Dir    Description
==============  =====  ==========================================================
``clk``         in     Core clock, 850 MHz (period 1.176 ns)
``apb_clk``     in     APB clock, 100 MHz, asynchronous to ``clk``
``rst_n``       in     Core reset, active low, asynchronous assertion
``apb_rst_n``   in     APB reset, active low, asynchronous assertion
==============  =====  ==========================================================

Each reset asserts asynchronously into a reset synchronizer of its own domain.
The synchronizer output passes through two ordinary flip-flops before any logic
uses it, so every other register sees a synchronous reset on both edges. In the
core domain two further pipeline stages carry the reset to the tile logic and,
through the cluster boundary registers, to every cluster, so the tile and all
four clusters leave reset on the same ``clk`` edge.

================  ==============================  ================================
Reset             Minimum low time                Takes effect
================  ==============================  ================================
``rst_n``         3 ``apb_clk`` periods (30 ns)   core logic within 5 ``clk`` cycles
``apb_rst_n``     2 ``apb_clk`` periods (20 ns)   APB logic within 3 ``apb_clk`` cycles
================  ==============================  ================================

The core reset must be long enough for the APB domain to see it through its
two-flop synchronizer. This is what sets the 30 ns, which is far longer than the
core's own reset pipeline.

Core reset alone
~~~~~~~~~~~~~~~~

* Every core register returns to its reset value: contexts, switch settings,
  slot control, counters, ``FT_STAGE``, and all stream and cluster state.
  Headers in flight are dropped. A header that is cut on the egress never
  gets its last beat.
* ``s_axis_tready`` and ``m_axis_tvalid`` are low from at most 5 ``clk``
  cycles after ``rst_n`` falls until the flow-table sweep ends.
* When the reset ends the flow table is swept: all 2048 entries are written to
  zero (invalid), one per cycle. The sweep takes 2048 ``clk`` cycles. Ingress and
  flow-table configuration accesses wait for it. ``STATUS.ready`` rises when it
  ends, 2,054 or 2,055 ``clk`` cycles after ``rst_n`` rises (depending on where
  the rise falls against the clock), and ``s_axis_tready`` one cycle later.
* Cluster SRAM contents are kept, but a write in flight can be lost. Header
  buffer contents are meaningless after the reset and are never read before
  being written again.
* The APB domain keeps running. A core-side access that is in progress
  completes with ``apb_pslverr`` set and may or may not have been performed. A
  core-side access that starts while the APB domain sees the core in reset
  completes at once (one wait state) with ``apb_pslverr`` set and no effect.
  The APB domain sees the core reset through a two-flop synchronizer, so in a
  window of up to 4 ``apb_clk`` cycles after ``rst_n`` rises or falls the
  outcome of a core-side access is free: it either completes normally or with
  ``apb_pslverr`` and no effect. ``ID`` and ``SCRATCH`` are never affected.

APB reset alone
~~~~~~~~~~~~~~~

* ``apb_pready`` and ``apb_pslverr`` are low and ``apb_prdata`` is zero while
  the APB logic is in reset. An access that the master starts during the reset
  waits and completes once the reset has ended. An access that the master holds
  through the reset is taken again once the reset has ended and completes with
  its own data, so a write may be performed twice.
* ``SCRATCH`` returns to zero.
* The core domain keeps running and traffic is not disturbed. A core-side access
  that was forwarded when the reset came is withdrawn. A withdrawn write is
  performed completely or not at all. The core side finishes every access it
  has forwarded to a cluster or the flow table, drops its read data, and only
  then takes a new request. The first access after the reset therefore always
  returns its own data.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Both domains return to their reset values. They can end in either order. An
access that starts after both have ended behaves normally (a flow-table access
waits for the sweep, any other core-side access is served at once), except that
the free window of the core reset applies if ``rst_n`` rose less than 4
``apb_clk`` cycles before the access.

Ingress stream
--------------

===================  =====  ====  ============================================
Port                 Dir    Bits  Description
===================  =====  ====  ============================================
``s_axis_tdata``     in     256   Header beat, byte 0 in bits 7:0
``s_axis_tuser``     in     8     Parser metadata (ingress port), read on beat 0
``s_axis_tvalid``    in     1
``s_axis_tlast``     in     1     Last beat of a header
``s_axis_tready``    out    1     Driven from a register
===================  =====  ====  ============================================

A beat transfers when ``s_axis_tvalid`` and ``s_axis_tready`` are both high on
a rising edge of ``clk``. Byte ``8k+j`` of beat ``k`` of a header is byte
``32k+j`` of the header. The tile accepts one beat per cycle and holds
``s_axis_tready`` high as long as it has room. A header waits in the header
buffer from its beat 0 until dispatch has read its beat 2. While 16 headers
wait, framing starts no new header and holds its first two beats, and the tile
lowers ``s_axis_tready``, so ``s_axis_tready`` can fall inside a header. Once
the egress is open the tile drains a full header buffer at line rate, or at one
header every L/4 cycles where the slots are longer.

Framing counts beats from the first beat after reset or after a ``tlast``.

============================  =================================================
Input                         Header passed on
============================  =================================================
``tlast`` on beat 3           The four beats, well formed
``tlast`` on beat 0, 1 or 2   The beats received, then zero beats up to beat 3,
                              marked malformed. The tile pads one beat per
                              cycle and may lower ``s_axis_tready`` while it
                              does.
no ``tlast`` on beat 3        The four beats, marked malformed. Further beats are
                              dropped up to and including the next ``tlast``.
============================  =================================================

Egress stream
-------------

===================  =====  ====  ============================================
Port                 Dir    Bits  Description
===================  =====  ====  ============================================
``m_axis_tdata``     out    256   Rewritten header beat
``m_axis_tuser``     out    32    Action metadata, the same on all four beats
``m_axis_tvalid``    out    1
``m_axis_tlast``     out    1     High on beat 3
``m_axis_tready``    in     1
===================  =====  ====  ============================================

The pin registers load a new beat when ``m_axis_tready`` is high or
``m_axis_tvalid`` is low, with ``m_axis_tready`` taken from the pin in the same
cycle. While ``m_axis_tvalid`` is high and ``m_axis_tready`` low, ``tdata``,
``tuser`` and ``tlast`` stay unchanged. While ``m_axis_tvalid`` is low they
hold the last beat sent (zero after reset). The tile raises ``m_axis_tvalid``
whatever the level of ``m_axis_tready``, so a receiver may wait for
``tvalid`` before raising ``tready``.

Metadata (``m_axis_tuser``):

=======  ==========================================================
Bits     Field
=======  ==========================================================
12:0     Action code from the flow-table entry (0 on a miss)
13       Miss: the flow table had no valid entry with this tag
14       Malformed: the header was padded or cut by framing
15       Error: the cluster suppressed a memory access in this slot
31:16    The metadata PE's result register as it stands during step
         L-1 (the result of step L-2)
=======  ==========================================================

APB
---

================  =====  ====  =============================================
Port              Dir    Bits  Description
================  =====  ====  =============================================
``apb_paddr``     in     16    Byte address; bits 1:0 are ignored
``apb_psel``      in     1
``apb_penable``   in     1
``apb_pwrite``    in     1
``apb_pwdata``    in     32
``apb_prdata``    out    32    Read data in the completing cycle, else zero
``apb_pready``    out    1
``apb_pslverr``   out    1     Error in the completing cycle, else zero
================  =====  ====  =============================================

The slave follows APB3. An access completes in the cycle in which ``psel``,
``penable`` and ``pready`` are high. APB-domain registers, unmapped addresses
and reads of ``BROADCAST`` answer with one wait state. A core-side access
crosses into ``clk`` by a four-phase request and acknowledge handshake, with
address and data held stable while the request is high. It completes within 24
``apb_clk`` cycles of its setup phase in normal operation, or after the
flow-table sweep if it reaches the table during one. Only one access is
outstanding at a time.

Address map
~~~~~~~~~~~

=================  ===========  ======  ==============================================
Byte address       Name         Access  Description
=================  ===========  ======  ==============================================
0x0000             ID           RO      0x4347_5241, APB domain
0x0004             SCRATCH      RW      32-bit register, APB domain, reset 0
0x0100             STATUS       RO      [0] ready: flow-table sweep done
0x0104             FT_STAGE     RW      [6:0] upper bits for the next table write
0x0108             FT_READ_HI   RO      [6:0] upper bits from the last table read
0x0110             PKT_IN       RO      Headers accepted by framing
0x0114             PKT_OUT      RO      Headers sent on the egress (last beat)
0x0118             MALFORMED    RO      Headers marked malformed
0x011C             MISSES       RO      Flow-table misses
0x2000 to 0x3FFF   FLOW_TABLE   RW      Entry i at 0x2000 + 4i
0x4000 to 0xBFFF   CLUSTER      RW      Cluster c at 0x4000 + 0x2000c
0xC000 to 0xDFFF   BROADCAST    WO      A write goes to all four clusters alike
=================  ===========  ======  ==============================================

Counters are 32 bits and wrap. They count a header together, two ``clk`` cycles
after framing passes its beat 3 (received or padded). A write to a read-only
register is ignored and completes without error. An access to any other
address, a read of ``BROADCAST``, or a core-side access during a core reset
completes with ``apb_pslverr`` set, has no effect and reads zero.

A flow-table write stores ``{FT_STAGE[6:0], pwdata}`` into the entry in one
SRAM write. A flow-table read returns entry bits 31:0 and loads bits 38:32 into
``FT_READ_HI``.

A cluster access at byte offset ``o`` of its window reaches the cluster as word
address ``o >> 2``. A broadcast write completes when all four clusters have
acknowledged it.

Flow table and hash
-------------------

The hash is the CRC-32 of IEEE 802.3 (reflected, polynomial 0xEDB88320, initial
value 0xFFFFFFFF, final complement) over 13 bytes of the header as framing
passes it on, so padded bytes count as zero. The bytes are taken in this order:
byte 23 (IPv4 protocol), then bytes 26 to 37 (source and destination address,
source and destination port). For example, the bytes 0x00 to 0x0C in that order
give 0xE6FE46B8. The table index is CRC bits 10:0 and the tag is CRC bits
31:16.

Flow-table entry (39 bits):

=======  ====================================
Bits     Field
=======  ====================================
12:0     Action code
19:13    Flow-state row
21:20    Context
37:22    Tag
38       Valid
=======  ====================================

A lookup hits when the entry is valid and its tag equals the header's tag. A
miss gives context 0, flow-state row 0, action code 0 and sets the miss flag.

Each header makes one lookup. It reads the table three cycles after its beat 1
is on the pins. If the ingress holds beat 1 because 16 headers wait, the lookup
reads the table two cycles after ``s_axis_tready`` is high again. Lookups have
priority over configuration, and come at most once every four cycles, so a
configuration access waits at most one cycle. A lookup reads the table as it
stands in its cycle. A packet whose lookup comes after a table write has
completed on APB sees the new entry. For a packet whose lookup overlaps the APB
transfer of a write to its entry, the order is free.

Header buffer and dispatch
--------------------------

The header buffer has two banks of 256 rows of 256 bits. Packet n (counting
from reset) is written to bank n mod 2, one beat per row. A bank can be written
or read in one cycle, not both. When the ingress write and a dispatch read meet
on one bank the write goes first and the read waits a cycle.

Dispatch sends packet n to cluster n mod 4. It starts a packet only when all of
these hold: its lookup is done, its beat 3 (received or padded) is written to
the bank, its framing result is in its descriptor, and cluster n mod 4 holds a
credit. Packets are dispatched in order, so a packet waits for all those before
it.

Descriptor (sent to the cluster with beat 0):

=======  ====================================
Bits     Field
=======  ====================================
12:0     Action code
13       Miss
14       Malformed
16:15    Context
23:17    Flow-state row
31:24    ``s_axis_tuser`` of beat 0
=======  ====================================

Cluster ports
-------------

``cgra_cluster`` is hardened once and placed four times. All its ports are on
one edge. Every functional port is a flip-flop next to its pin, on both sides
of the boundary, so one cycle is spent in each crossing. ``clk``, ``scan_en``,
``test_mode``, ``scan_in`` and ``scan_out`` cross without registers.

====================  =====  ====  ============================================
Port                  Dir    Bits  Description
====================  =====  ====  ============================================
``clk``               in     1
``rst_n``             in     1     Synchronous, active low, from the tile's reset
                                   pipeline
``hdr_in_valid``      in     1     A header beat is on ``hdr_in_data``
``hdr_in_data``       in     256
``hdr_in_desc``       in     32    Descriptor, read with beat 0
``hdr_in_credit``     out    1     One-cycle pulse: a header has left the inbox
``hdr_out_valid``     out    1     The outbox offers a whole header
``hdr_out_data``      out    256
``hdr_out_meta``      out    32
``hdr_out_ready``     in     1     One-cycle pull pulse
``cfg_valid``         in     1     One-cycle request pulse
``cfg_write``         in     1
``cfg_addr``          in     12    Word address
``cfg_wdata``         in     32
``cfg_rdata``         out    32
``cfg_rvalid``        out    1     One-cycle response pulse, for reads and writes
``scan_en``           in     1
``test_mode``         in     1
``scan_in``           in     6     Six chains
``scan_out``          out    6
====================  =====  ====  ============================================

Cycle numbers below are at the cluster's pins.

Header in. The beats of a header arrive in order, one per cycle with
``hdr_in_valid`` high, possibly with gaps. Beats of two headers never
interleave. The tile starts with two credits per cluster after reset, spends one
per header, and gets one back for each ``hdr_in_credit`` pulse. The cluster
pulses ``hdr_in_credit`` as soon as all 16 words of the header in its inbox are
written to the SRAMs.

Header out. ``hdr_out_valid`` is high while the outbox offers a whole header
(below: a header is offered once its rows are in and, if its slot's step L-1
was in cycle e, from cycle e+23 at the earliest).
A pull is ``hdr_out_ready`` high for one cycle. If the pin shows the pull in
cycle t, the cluster drives beats 0, 1, 2 and 3 on ``hdr_out_data`` in cycles
t+2, t+3, t+4 and t+5, with ``hdr_out_meta`` constant from t+2 to t+5.
``hdr_out_valid`` is low from t+2 until the next header is offered.
A pull while no header is offered is ignored. The tile pulls a cluster only when it
has reserved four beats of room, and never twice in eight cycles.

Configuration. A request is ``cfg_valid`` high for one cycle with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata``. The cluster answers every request with
``cfg_rvalid`` high for one cycle, with ``cfg_rdata`` valid on a read (zero on
a write). Only one request is outstanding. Context, switch, slot and status
registers answer within 4 cycles. A flow-state access answers within 80 cycles.

Cluster registers
~~~~~~~~~~~~~~~~~

Word addresses (``cfg_addr``). Context ``c`` (0 to 3) occupies words ``64c`` to
``64c + 63``.

======================  ==========================================================
Word address            Register
======================  ==========================================================
64c + 2i                Compute PE i control, context c (i = 0 to 11)
64c + 2i + 1            Compute PE i immediate, [15:0]
64c + 24 + m            Memory PE m control, context c (m = 0 to 3)
64c + 28                Switch settings 31:0
64c + 29                Switch settings 55:32, in [23:0]
64c + 30                Slot control
0x100                   STATUS: [0] sticky error, write 1 to clear
0x400 + 256m + 2r + h   Flow-state row r (0 to 127) of memory PE m, half h
======================  ==========================================================

Every register resets to zero and reads back what was written (unused bits read
zero). Registers of compute PEs that the cluster does not have (i >= N_CPE),
and all other addresses, read zero and ignore writes.

A flow-state write of half 0 goes into a staging register and answers at once.
A write of half 1 writes the whole row ``{cfg_wdata, staging}`` in one SRAM
access. The cluster has one staging register, shared by its four memory PEs, so
software writes a row's half 0 and then its half 1 with no other half-0 write
to the cluster between them. A read of either half makes one SRAM read and
returns that half.

Configuration writes to context, switch and slot registers take effect for
slots that start after the write's response. A slot that is running keeps the
context it loaded. Software changes a context that no flow uses, then points
flows at it through the flow table.

Compute PE control word:

=======  ======================================================
Bits     Field
=======  ======================================================
3:0      Opcode
6:4      Operand B source
7        Register write enable
8        Destination register: 0 is r0, 1 is r1
14:9     First step of the write window
20:15    Last step of the write window
=======  ======================================================

Memory PE control word:

=======  ======================================================
Bits     Field
=======  ======================================================
2:0      Mode: 0 idle, 1 read, 2 write, 3 lookup, 4 read and rewrite
3        Area: 0 header rows of the packet, 1 flow-state rows
9:4      Start step of the stream
14:10    Count of halfwords or lookups, 0 to 16
18:15    First halfword index, 0 to 15
24:19    Start step of the rewrite (mode 4)
=======  ======================================================

Modes 5 to 7 and counts above 16 are reserved and must not be written.

Slot control word:

=======  ======================================================
Bits     Field
=======  ======================================================
5:0      Slot length less one. L = field + 1, raised to 16 if lower
9:6      Metadata PE: switch port whose result goes to tuser[31:16]
=======  ======================================================

Program model
-------------

A cluster runs one packet at a time, in a slot of L cycles (16 to 64). Cycle
``s`` of the slot is step ``s``, from 0 to L-1. The packet's context (from its
descriptor) selects the configuration of every PE, the switch settings and the
slot control. At the end of step L-1 every PE and the switch load the next
packet's context, and the next slot starts without a bubble. If the next header
is not yet in the SRAMs, or its beat 0 was at the pins less than 27 cycles
before (step 0 of its slot comes no earlier than cycle t+27 if beat 0 was at
the pins in cycle t), or two finished packets still wait for the outbox, the
cluster waits. While it waits every PE register and the step counter hold, and
the next slot starts in exactly the state it would have had without the wait.

Registers. Each PE has a 16-bit result register, which drives switch input p
for the PE at port p, and a 16-bit operand register A, which loads switch
output p in every step. Compute PEs take ports 0 to N_CPE-1 and memory PEs
ports 12 to 15. A port with no PE reads zero. Compute PEs also have r0 and r1.
All these registers reset to zero.

Compute PE i, in step s: the ALU forms ``y = alu(op, A, B)``. At the end of the
step the result register takes y, and, if the write enable is set and the first
step of the window <= s <= its last step, the destination register takes y.
When a new context loads, r0 and r1 are cleared, and this overrides a window
write in step L-1.

Operand B sources:

=====  =========================================================
Code   B
=====  =========================================================
0      r0
1      r1
2      Immediate
3      Step number s
4      Result register of compute PE (i + 1) mod N_CPE (ring)
5      Descriptor bits 15:0 of the packet
6      Descriptor bits 31:16 of the packet
7      Zero
=====  =========================================================

Opcodes (16-bit, A and B unsigned):

=====  =======  ==============================================
Code   Name     y
=====  =======  ==============================================
0      PASS     A
1      ADD      A + B
2      SUB      A - B
3      ADDC     Ones' complement sum: t = A + B, y = t[15:0] + t[16]
4      AND      A & B
5      OR       A | B
6      XOR      A ^ B
7      ANDN     A & ~B
8      SHL      A << B[3:0]
9      SHR      A >> B[3:0], logical
10     EQ       1 if A == B, else 0
11     LTU      1 if A < B, else 0
12     SEL      A if r1 != 0, else B
13     MINU     the smaller of A and B
14     PASSB    B
15     SWAP     {A[7:0], A[15:8]}
=====  =======  ==============================================

Switch. The switch is a 16-port Benes network of 7 stages of 8 two-by-two
elements, 16 bits wide. Setting bit ``8t + e`` controls element e of stage t:
0 passes straight (upper input to upper output), 1 crosses. The network is
built recursively. A network of n ports (n > 2) is a first stage of n/2
elements, an upper and a lower network of n/2 ports, and a last stage of n/2
elements. Element j of the first stage takes ports 2j and 2j+1, sends its upper
output to port j of the upper network and its lower output to port j of the
lower network. Element j of the last stage takes output j of the upper network
on its upper input and output j of the lower network on its lower input, and
drives ports 2j and 2j+1. A network of 2 ports is one element. In stages 1 to
5 the upper network of 16 ports uses elements 0 to 3 and the lower one elements
4 to 7, and the same rule numbers the elements inside each smaller network.
Settings come straight from registers loaded at the slot boundary. The switch
routes a permutation, so one result never reaches two PEs in one context. The
reference model computes settings from a permutation with the looping
algorithm.

Memory PE m. Each memory PE owns one 256x64 SRAM. Rows 0 to 127 hold flow
state. Rows 128 to 255 hold 32 header areas of four rows. Beat k of a header
goes to row ``128 + 4h + k`` of every memory PE, bits ``64m+63:64m`` of the
beat to memory PE m, where h counts the headers that the cluster has received
since reset, modulo 32. Halfword q of a row is bits ``16q+15:16q``.

A stream names halfword indices ``i = (first + k) mod 16`` for k from 0 to
count-1, at step ``t = start + k``. Index i is halfword ``i mod 4`` of area row
``i div 4``. Area row j is row ``128 + 4h + j`` of the packet's header area, or
flow-state row ``(R + j) mod 128`` where R is the descriptor's flow-state row.
The memory PE has a 64-bit word buffer W.

* Read (mode 1). At step t the memory PE reads the row if k = 0 or i mod 4 = 0,
  and W takes the row at the end of step t+1. The result register shows the
  halfword in step t+2, taken from the SRAM if the row was read at step t,
  else from W.
* Write (mode 2). At step t halfword i mod 4 of W takes A. If k = count-1 or
  i mod 4 = 3 the row is written in the same step with W's new value, so
  halfwords that the stream does not name keep W's earlier content.
* Lookup (mode 3). At step t the memory PE reads flow-state row A[6:0], and the
  result register shows halfword A[8:7] of it in step t+2. W is unchanged. With
  the switch this gives a fixed latency of four cycles, from the index in the
  requesting PE's result register to the data in its operand register.
* Read and rewrite (mode 4). A read stream from the start step, then a write
  stream of the same indices from the rewrite step, both on W. It is meant for
  halfwords of one row, for example a TTL decrement or a counter increment, and
  then makes two SRAM accesses. If both streams need an access in the same
  step, the read goes ahead and the rewrite's step is suppressed (below), so
  W does not take A in that step and no row is written.

W's new value in a step starts from the row read in the step before, if there
was one, else from W, and then takes the step's written halfword. A row write
stores that new value.

In every step in which a memory PE delivers no halfword its result register
shows zero. A memory PE makes at most one SRAM access per step for its program.

Access rules. Program activity is allowed in steps 1 to L-4. Step 0 is kept for
configuration, and a lookup that issues in the last four steps would land in the
next context. A memory PE makes at most L-9 SRAM accesses per slot for its
program, because the inbox and outbox moves take 8 and configuration one. The
cluster suppresses any stream or lookup step outside steps 1 to L-4, and any
access after the first L-9, and sets the sticky error bit (``STATUS[0]``) and
the packet's metadata error bit. A suppressed step delivers zero, writes
nothing and leaves W unchanged. A slot has only steps 0 to L-1, so a stream
configured to run past step L-1 simply ends with the slot, and the steps
that would follow set no error bit.

SRAM port order. In each cycle a memory PE's SRAM port serves one of:

1. a program access, in steps 1 to L-4;
2. a configuration access to a flow-state row, in step 0 or while no slot runs;
3. an inbox write, for the header that follows the running one;
4. an outbox read.

In step 0, and while no slot runs, the configuration access comes first. In
other steps configuration waits. A configuration access is therefore never
served between a program's read of a row and its rewrite, and it waits at most
one slot (64 cycles) and the moves ahead of it.

Inbox and outbox. The inbox holds two headers of four beats, each with its
descriptor. It writes the next header's rows once the running slot has
started, at most one header ahead, and the second header waits in the inbox.
The outbox holds two headers of four beats, each with its metadata, and
reads a finished packet's rows, in every memory PE the older packet's first,
into an entry once the entry is free. An entry takes the oldest finished
packet in the cycle after the entry is free, and at the earliest in the cycle
after the packet's step L-1. The older entry offers its header at the pins
once all its rows are in and 22 cycles after the entry took the packet, so in
cycle e+23 at the earliest, where step L-1 of the packet's slot was in cycle
e. A pull sends it and frees the entry with its last beat.

At line rate with L = 16 the two earliest times give every packet the same
latency, whatever steps its program and the next packets' programs hold the
SRAM ports in. A header whose slot starts 27 cycles after its beat 0 is
whole in the inbox before the slot ahead of it starts, so its four writes fit
in that slot's free port cycles; the reads of a finished packet fit in the
next slot's, ending by its step 15; and the offer at e+23 lies after the
latest such read (step 15 of the next slot, cycle e+16, lands by e+18 and is
offered at the pins by e+20) and early enough that the entry is free again
when the packet after next finishes. The slot length, the programs' access
pattern and configuration traffic within the budget then change no packet's
timing, and the egress stream has no gaps that the clusters make.
