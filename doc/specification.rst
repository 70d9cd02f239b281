Foamflower-PDMA specification
=============================

``pdma`` is the host packet-DMA engine of a 400G server network adapter. It
sits between the PCIe Gen5 x16 controller above its north edge and the packet
buffer below its south edge, and it serves 64 receive queues, one per host
thread. Receive packets come up from the packet buffer, take a host buffer from
their queue and leave as memory writes. Each packet ends with a small link
header that names the queue's next buffer, so the driver walks a chain from
buffer to buffer without receive descriptors. Transmit work arrives as
doorbells. We fetch a whole batch of descriptors with one read, then read each
packet, and pass the packet data down to the packet buffer with a sequence
number so that it can put interleaved completions back in order.

The block runs at 1.0625 GHz at the SS corner of ASAP7, as one flat level with
eight SRAM macros. It also runs at 531.25 MHz for Gen4 and low power, and scan
shift runs at 100 MHz. The three modes share one netlist and one layout. What
the neighbors see at the ports and registers is fixed in the interface
specification, and we do not repeat its tables here. This document explains how
the block works inside and derives its sizes, margins, floorplan and clocking.
Findings of the design review are cited by their numbers, as (R4).

Units
-----

=================  ================================  ==============================================
unit               RTL                               job
=================  ================================  ==============================================
receive allocator  ``pdma_rx``                       allocation engines, block rings, address
                                                     table, reclaim unit
write builder      ``pdma_rx``                       data write requests and the link header
transmit fetcher   ``pdma_tx``                       doorbell queue, batch reads, descriptor
                                                     store, packet reads, tags, sequence numbers
completion parser  ``pdma_tx``                       splits completions by tag toward the
                                                     descriptor store or the packet buffer
request arbiter    ``pdma_tx``                       orders batch and packet reads on the read lane
doorbell decode    ``pdma_doorbell``                 decodes doorbells for the allocator and the
                                                     fetcher
register port      ``pdma_cfg_port``, ``pdma_regs``  request/acknowledge port on ``cfg_clk``,
                                                     registers on ``host_clk``
clock and reset    ``pdma_clocks``                   ``host_clk`` mux, test muxes, forwarded
                                                     clocks, reset synchronizers
=================  ================================  ==============================================

The SRAMs sit behind wrappers with the kit's pin names. Their inputs come from
flip-flops placed next to them, and their outputs pass a few gates at most
before a register. The one exception is the address table, whose output feeds
the engine select logic directly (see Receive pipeline).

Receive operation
-----------------

Blocks, rings and buffers
^^^^^^^^^^^^^^^^^^^^^^^^^

The driver gives host memory to a queue in 4 KB blocks, each posted by doorbell
with a block number from 0 to 15 that it keeps for the block's life. Each queue
owns a ring of 16 block slots. The rings live in four ``fakeram_256x64``
macros, 16 queues to a macro and 16 words to a queue, and a word holds the
block address (52 bits) and the block number (4 bits). Head, tail and two state
bits per ring are flip-flops. A post writes the tail, and so does a block that
the reclaim unit returns. Both can reach one ring in one cycle, and both must
land.

A block is cut into 2 to 16 buffers of ``buffer_size``, which is 256 B to 2 KB.
Each buffer starts with a 64-byte header line, and the packet follows at
offset 64. Packet beats then land on 64-byte boundaries and need no shifting.

Allocation engines
^^^^^^^^^^^^^^^^^^

An allocation engine holds the context of one queue. The context is the queue
number, the current address (the buffer that the queue's next packet takes),
the allocation pointer (block address and buffer offset, naming the buffer
after it) and up to two blocks read ahead from the ring head. ``NUM_ENGINES``
is 16, and the design must work for any count from 8 to 32.

All engines compare an arriving queue number at once. The engine that holds the
queue advances in one cycle. Its current address takes the pointer's buffer,
the pointer moves on by one buffer, and when the pointer passes the end of its
block the first read-ahead block takes the old block's place and the ring head
moves. A ring read then refills the read-ahead, which takes 3 to 4 cycles. With
two blocks read ahead, a burst of short packets that uses up a block with each
packet still finds the next block ready (R4).

A queue that holds no engine takes a free engine, or else the least recently
used one. The evicted context goes into a write-back buffer of four entries,
which the engine compare also searches, and it is written to the address table
(``fakeram7_128x64``) in free port cycles. The table holds two words per queue,
the current address in word q and the pointer in word 64 + q. A newly bound
queue takes its context from the write-back buffer if it is there and otherwise
from the table. A context that goes back to an engine leaves the write-back
buffer. The buffer thus holds at most one context of a queue, and an old
context cannot overwrite a newer one in the table (R3).

A packet is accepted only when its own buffer and the next one are both known,
because the next one goes into its link header (R7). A saved context names both
unless its ring ran dry, so a newly bound queue normally needs nothing from its
ring for its first packet. A block posted to an empty ring becomes known to the
queue's engine only when its ring read returns, a few cycles after the post.

A packet is dropped, with nothing written, when its length is 0 or over
``buffer_size - 64``, when ``rx_enable`` is 0, or when its queue cannot name
both buffers. Its beats are still taken at full rate, since an ``rx_ready``
that fell for one queue's lack of buffers would stop all 64.

Receive pipeline
^^^^^^^^^^^^^^^^

Cycle 0 is the cycle in which the first beat is accepted at ``rx``. The macros
register their read data inside, and a read set up in cycle n gives data in
cycle n + 1, 218 ps after the clock edge (240 ps with the 10% derate).

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - cycle
     - work
     - macro access
   * - 0
     - First beat, queue and length into the ``rx`` input register. The queue
       number goes from the pins straight into the address table's address
       register.
     -
   * - 1
     - Engine and write-back buffer compare.
     - Table read of word q (current address), for all packets.
   * - 2
     - Current address selected from the engine, the write-back buffer or the
       table output, which feeds the select logic without a register.
     - Table read of word 64 + q (pointer), only for an unbound queue whose
       context is not in the write-back buffer.
   * - 3
     - Engine load or advance, LRU update, eviction into the write-back
       buffer, drop decision.
     - A ring read is requested when the engine was just loaded or used up a
       block.
   * - 4
     - First write request header formed and split at ``max_payload``.
     -
   * - 5
     - Write lane output register, ``wr_valid`` high.
     -
   * - 6
     - Spare, for a pipeline register on a long wire.
     -
   * - later
     - Remaining data beats, then the link header.
     - Table write-backs (two per eviction), ring refills, ring writes for
       posts and returns, all in free cycles.

The controller samples the first request at the end of cycle 5. Counted from
the edge that accepts the first beat to the edge that samples ``wr_valid``
high, the latency is 5 cycles whether or not the queue holds an engine, or 6 if
the spare register is used, against the limit of 7 (R2). This assumes an idle
write lane and no packet ahead.

Write requests and the link header
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The write builder sends the packet data first, at buffer + 64, in requests
split at ``max_payload``. It then writes the 16-byte link header at the start
of the buffer as the packet's last request (R1). Posted writes stay in order on
the link, so a driver that polls the header sees it only after the data has
landed. Request headers travel on ``wr_header`` beside the first data beat of
each request. A packet of n data beats therefore takes n + 1 write lane cycles
however it is split.

The filled bit (byte 11, bit 0) is 1 in all link headers, and the driver clears
it before it posts a block and before it frees a buffer. A sequence bit per
packet or per pass of the ring would not work, because blocks come back out of
order (R17). Take 2 KB buffers with blocks A and B in the ring. Packets 0 and 1
go to A, and packets 2 and 3 to B. The driver frees A early, A returns to the
ring, and packet 4 goes to A's first buffer, where packet 0's header still
carries the bit value that packet 4 will write. A driver that follows the chain
from packet 3 would take that stale header as the header of packet 4. With the
clear rule a stale header always reads 0.

Reclaim
^^^^^^^

A free doorbell carries the queue, the block number and a count of 1 to 16
buffers. The reclaim unit keeps an 8-bit counter per block in
``fakeram7_256x32``, four counters to a word, indexed by queue and block number
(1,024 blocks). A free is a read-modify-write over three cycles, with a bypass
so that back-to-back frees of one block add up. When a count reaches the number
of buffers in a block (4096 / ``buffer_size``), the counter clears and the
block goes back to the tail of its ring with its address and number. The unit
keeps a written bit per counter word in flip-flops, and a word that has not
been written since the last reset reads as zero.

Table port use and short packets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The address table has one port. A packet on a bound queue uses one port cycle,
the read in cycle 1, which is made before the compare result is known. A packet
on an unbound queue uses four, the two reads and the two write-backs of the
context it evicts. A packet of n data beats holds the write lane for n + 1
cycles. With queues rotating (more active queues than engines, each packet a
miss) full rate holds while n + 1 is at least 4. That covers packets of three
data beats (129 bytes) or more (R11). Shorter packets on rotating queues run at
one packet in 4 cycles, and ``rx_ready`` falls while the write-back buffer is
full. The write-back buffer absorbs bursts but not the mean.

=======  =======  ===========  ====================  ==============  ===========
length   data     lane cycles  cycles per packet,    Gb/s, rotating  Gb/s, bound
(bytes)  beats n  n + 1        rotating
=======  =======  ===========  ====================  ==============  ===========
64       1        2            4                     136             272
100      2        3            4                     212.5           283
128      2        3            4                     272             363
192      3        4            4                     408             408
1,500    24       25           25                    510             510
=======  =======  ===========  ====================  ==============  ===========

The rates are payload at 1.0625 GHz, length x 8 / cycles x 1.0625. For example,
100-byte packets rotating over 64 queues move 800 bits in 4 cycles, half a beat
a cycle.

Transmit operation
------------------

Doorbell queue
^^^^^^^^^^^^^^

A transmit doorbell names a batch of 1 to 16 descriptors at a 64-byte aligned
host address. The fetcher queues doorbells in 16 entries of flip-flops (batch
address 58 bits, count 5 bits). A doorbell is consumed when its batch read is
issued, and TX_DOORBELLS_DONE counts it. The driver keeps at most 16 doorbells
posted and not consumed, and reads TX_DOORBELLS_DONE to learn how many more it
may send. A 17th is dropped at once with STATUS bit 2, and ``db_ready`` does
not fall for it (R15).

The limit is there to avoid a deadlock on the link. Doorbells are posted
writes, and completions may not pass posted writes. If ``db_ready`` waited for
space in a full queue, the queue would wait for a batch read, the read for a
free tag, and the tag for a completion that sits on the link behind the stalled
doorbells.

Batch reads and the descriptor store
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

One read fetches a whole batch of up to 256 bytes, since a descriptor is 128
bits. A batch reserves its slots in the descriptor store (``fakeram7_64x256``,
128 descriptor slots, two to a word) when its read is issued, and it is issued
only when its slots and a tag are free. Batch completions arrive in 64-byte
beats of four descriptors, and each beat takes two store write cycles. They
pass through a two-beat staging buffer so that a batch does not hold up the
completion stream, and the packet reader's store reads take the cycles left
over (R5). A filled bit per slot tells the packet reader which descriptors have
arrived, since parts of different batches can complete out of order.
``cpl_ready`` falls only while the staging buffer is full or ``tx`` cannot take
a beat.

A descriptor of length 0 or over 4096 is skipped with STATUS bit 5 and takes no
sequence number.

Reads, tags and splitting
^^^^^^^^^^^^^^^^^^^^^^^^^

A read, batch or packet, is split at each address that is a multiple of
``max_read`` (128 B to 4 KB). Since ``max_read`` is a power of two no larger
than 4 KB, no part crosses a 4 KB boundary or exceeds the read size (R16). Each
part takes one of 128 tags until its final completion. Free tags are
flip-flops. The tag table (``fakeregfile_128x64``, written at issue and read at
completion) records whether a part returns descriptors, with their store slot,
or packet data, with the sequence number and the part's byte offset in the
packet. Batch reads go ahead of packet reads when both are waiting.

==================================  ==========  ======================================
read                                max_read    parts, as address (bytes)
==================================  ==========  ======================================
1,500-byte packet at 0x10000E00     512 B       0x10000E00 (512), 0x10001000 (512),
                                                0x10001200 (476)
1,500-byte packet at 0x10000E00     4 KB        0x10000E00 (512), 0x10001000 (988)
256-byte batch at 0xF80             128 B to    0xF80 (128), 0x1000 (128)
                                    4 KB
==================================  ==========  ======================================

Sequence numbers and packet slots
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Packets take 8-bit sequence numbers in descriptor order. A packet is started
only with a credit from the packet buffer (``tx_credit`` pulses, counted from 0
to 255) and with fewer than 64 packets in flight. A slot table of 64 entries,
indexed by the low six bits of the sequence number, holds each packet's count
of parts outstanding, a flag that all its parts are issued and an error flag. A
slot is free again once all parts have ended and the packet's last beat has
left on ``tx``.

Completions and aborts
^^^^^^^^^^^^^^^^^^^^^^

The completion parser takes each beat into its input register. On the first
beat of a completion the tag goes from the pins straight into the tag table's
read address register, as the queue number does on the receive side. The table
answers two cycles later while the beat waits one stage, and the beat then goes
to the staging buffer or to the ``tx`` output register. Each packet beat leaves
with its sequence number, its byte offset in the packet and its byte count.
``tx_last`` is set on the beat that ends the last outstanding part once the
all-issued flag is set. A packet read in three parts is complete only when all
three have arrived.

A completion with an error status frees its tag and sets STATUS bit 0. The
packet's later beats are dropped, and once all its parts have ended one beat
with ``tx_last`` and ``tx_abort`` (``tx_bytes`` 0) closes it. The packet buffer
then drops the packet and returns its slot (R6). A completion whose tag has no
read outstanding is taken and dropped with STATUS bit 1.

Source of the scheme
--------------------

The allocation and batched-fetch scheme follows "Packet I/O acceleration
technology based on terminal system application" (Li Shixing et al.,
Microcomputer & Its Applications, 35(7), 2016, pp. 63-66). Its section 2.1.1
gives each thread a FIFO of block addresses and an offset counter that hands
out the buffers of the current block and takes a new block when the offset
reaches the end. The same section counts frees per block in a reclaim counter
memory and returns the block when its count is full. Section 2.1.2 writes each
packet together with its current and next-hop address, and section 3.1 reads a
whole block of descriptors with one DMA read and marks each read in a FIFO as
descriptor or packet data. We differ in these places:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - topic
     - reference
     - this design
   * - allocation contexts
     - one allocation module per thread, all active at once
     - 16 engines shared over 64 queues, with contexts saved in the address
       table and a write-back buffer
   * - block supply
     - a block FIFO per thread
     - a 16-slot ring per queue in SRAM with two blocks read ahead, and block
       numbers that last for a block's life
   * - reclaim
     - one free adds one to the block's counter
     - a free carries a count of 1 to 16, counters are 8-bit fields four to a
       word with a bypass
   * - next-hop
     - merged with the packet on its way to memory
     - in a 16-byte link header written last at the start of the buffer, with
       a filled bit that the driver clears
   * - read marking
     - a FIFO written at each read and read with the returning data
     - a tag table of 128 entries, since completions of different reads
       return out of order and interleave
   * - read size
     - one read per descriptor block or packet
     - each read split at each multiple of ``max_read``, one tag per part

Rates and port budgets
----------------------

Each stream moves 512 bits a cycle, 544 Gb/s at 1.0625 GHz, against the link's
504 Gb/s. A 1,500-byte packet is 12,000 bits in 24 beats.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - stream
     - cycles per 1,500-byte packet
     - payload
   * - receive, write lane
     - 24 data beats + 1 link header beat = 25
     - 12,000 / 25 x 1.0625 = 510 Gb/s
   * - transmit, completions
     - 24 data beats + 1/4 descriptor beat = 24.25
     - 12,000 / 24.25 x 1.0625 = 525.8 Gb/s
   * - transmit, with two staging stalls a batch of 16
     - (16 x 24.25 + 2) / 16 = 24.375
     - 523 Gb/s

The transmit figures assume packets at 64-byte aligned addresses. Because the
controller splits completions at 64-byte boundaries and each completion starts
a new beat, an unaligned packet can take one more beat per completion. The
read lane carries three requests per packet at ``max_read`` 512 B, about 12% of
its cycles. At the slow rate the cycle counts stand and the rates halve.

To keep 504 Gb/s (63 GB/s) flowing, the reads in flight must cover the read
latency of the controller and host memory, which this block does not set. At
``max_read`` 512 B the 128 tags cover 64 KB, about 1.0 us at 63 GB/s, and the
64 packet slots cover 96 KB of 1,500-byte packets. At ``max_read`` 128 B the
tags cover only 16 KB, about 260 ns.

Port budgets are input and output delays outside the block, counted from the
mean clock arrival at the registers, with minimum delays of 0. Inputs are
driven by ``BUFx4_ASAP7_75t_R`` and outputs drive 4 fF. The time left inside is
the period less the budget and the 30 ps setup uncertainty.

=======================  =================  =================  ========  ==============================
ports                    budget             fast               slow      left inside, fast
=======================  =================  =================  ========  ==============================
``wr_ rd_ cpl_ db_``     45% of host_clk    423.5 ps,          847.1 ps  941.2 - 425 - 30 = 486 ps
                                            written as 425
``rx_ tx_``              40% of host_clk    376.5 ps           752.9 ps  941.2 - 376.5 - 30 = 535 ps
``cfg_``                 2.5 ns of cfg_clk  2,500 ps           2,500 ps  5,000 - 2,500 - 30 = 2,470 ps
``scan_``, all in shift  30% of scan_clk    3,000 ps in shift            10,000 - 3,000 - 30 = 6,970 ps
=======================  =================  =================  ========  ==============================

A typical long port path is the queue number from the ``rx`` pins on the south
edge to the address table's address register in the middle band, about 40 um of
wire in 535 ps less the register's setup and clock-to-output.

Clocks, modes and resets
------------------------

Clocks
^^^^^^

=====================  ============================  ================  ===========================
clock                  source                        period            use
=====================  ============================  ================  ===========================
``clk_g5``             port, PLL A                   941.176 ps        Gen5 rate
``clk_g4``             port, PLL B, asynchronous     1,882.352 ps      Gen4 and low-power rate
``host_clk``           generated at the mux output   as ``clk_g5`` or  datapath logic and both
                                                     ``clk_g4``        neighbors
``host_clk_north``     generated on the output port  as ``host_clk``   the PCIe controller
``host_clk_south``     generated on the output port  as ``host_clk``   the packet buffer
``cfg_clk``            port, asynchronous            5 ns              register port
``scan_clk``           port                          10 ns             shift only
=====================  ============================  ================  ===========================

The host_clk mux
^^^^^^^^^^^^^^^^

Each input clock passes a clock gate whose enable comes from a select
synchronizer on that clock, and an OR joins the two gated clocks. A clock's
enable rises only after the other clock's enable is seen low through a
synchronizer, and the two gated clocks cannot be on together. The gate's latch
is open only while its clock is low. An enable therefore changes between
pulses, and each gated clock passes whole high phases. As a result, a high
phase at the mux output is a full high phase of ``clk_g5`` (470.6 ps) or ``clk_g4``
(941.2 ps), and a low phase inside a run is a full low phase. At a switch the
output stays low from the old clock's last falling edge through the handshake
to the new clock's first rising edge, which is longer than a period. The
shortest phase is half a ``clk_g5`` period, 470.588 ps.

The limit is 470 ps, which leaves 0.6 ps for duty-cycle distortion from the PLL
and the tree (R14). We have no fix for that and note it here. The rate-switch
run measures the logic with ideal clocks, and sign-off's pulse-width slack
covers the built tree. ``rate_sel`` is asynchronous and may change at any time,
also under full traffic.

``clk_rst_n`` first puts the host domain in reset and then clears both enables
at their clocks' falling edges, so ``host_clk`` stops after a full phase (R8).
After release the mux starts on the clock that ``rate_sel`` selects.

Test muxes and forwarded clocks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``test_mode`` puts ``scan_clk`` on the host tree, after the glitch-free mux,
and on the ``cfg_clk`` tree. The test muxes are plain muxes, and ``test_mode``
changes only while ``clk_rst_n`` is asserted. ``host_clk`` is forwarded to the
neighbors as ``host_clk_north`` and ``host_clk_south``, each through one buffer
fed from the tree at about the mean register arrival, and both neighbors switch
rate with it.

Modes
^^^^^

=======  ======================  ==========================================  =============================
mode     ``host_clk``            other input clock                           held pins
=======  ======================  ==========================================  =============================
fast     from ``clk_g5``         ``clk_g4`` stopped at the mux by clock      ``test_mode`` 0
                                 sense
slow     from ``clk_g4``         ``clk_g5`` stopped at the mux by clock      ``test_mode`` 0
                                 sense
shift    ``scan_clk``            neither is defined                          ``test_mode`` 1, ``scan_en`` 1
=======  ======================  ==========================================  =============================

In fast and slow both input clocks are defined, and the unused one is stopped
at the mux by a clock sense rather than by case analysis on the synchronizer
outputs. Both select synchronizers and both gating paths therefore stay timed
in both modes, and no path is closed by one mode alone. ``test_mode`` is held
at 0 in both because the test muxes only serve scan.

Clock tree
^^^^^^^^^^

The tree starts at the mux beside the clock pins in the middle of the west
edge. An untapped trunk runs to the middle of the strip, 156 um on the first
floorplan. From there the fishbone splits in two at each level, east and west
three times and then north and south, which puts 16 taps at the centres of 39
by 39 um regions. Each tap is 156 + 78 + 39 + 19.5 + 19.5 = 312 um of wire from
the mux. The fishbone runs on M6 and M7 at double width and spacing, and local
trees built by CTS hang from the taps. A spine tapped along its length from the
west end would clock the east end about 100 ps after the west end, over the
skew target, and would put port registers at both ends outside the sign-off
window (R10).

======================  ============================================  ==========
part                    cells                                         insertion
======================  ============================================  ==========
mux and test mux        clock gates, OR, test mux, SLVT               60 ps
trunk and fishbone      SLVT buffers on M6 and M7                     130 ps
local trees             CTS buffers, SLVT                             130 ps
total                   from the clock pins                           320 ps
======================  ============================================  ==========

The target is 350 ps of insertion and 80 ps of skew, measured from the clock
pins through the mux, on the same tree at both rates. Registers on port paths
must also sit within 5% of the period of the mean arrival, 47 ps at the fast
rate. The mux, trunk and clock buffers are SLVT, a few hundred instances,
because two LVT AO22 stages take about 75 ps at SS and an LVT tree would reach
about 375 ps (R12). Macro clock pins are left off the tree during CTS and hung
on the register tree afterwards, to clock each SRAM with the logic around it.

Crossings
^^^^^^^^^

=================================  ===========================  ================================================
from                               to                           scheme
=================================  ===========================  ================================================
``rate_sel``                       ``clk_g5``, ``clk_g4``       two-flop synchronizer on each clock
enable of ``clk_g5``               ``clk_g4``                   two-flop synchronizer, and the reverse
register request                   ``host_clk``                 request toggle through a synchronizer, with
(``cfg_clk``)                                                   address and data held until acknowledged
register answer (``host_clk``)     ``cfg_clk``                  acknowledge toggle through a synchronizer, with
                                                                read data held
each reset pin                     its domain                   two-flop synchronizer
host reset, cfg reset              the other domain             two-flop synchronizer
=================================  ===========================  ================================================

Resets
^^^^^^

Each reset enters its domain through a synchronizer, and only that synchronizer
sees the raw pin. Everything else resets synchronously at one clock edge, on
assertion and on release, because ASAP7 has no scan flip-flop with an
asynchronous reset and because an asynchronous clear of a running enable would
cut a clock phase (R8). In the host domain the synchronized reset first raises
``host_hold``, which drops all readies and valids at the ports, and clears the
datapath one cycle later. On release the datapath leaves reset first and
``host_hold`` falls one cycle later. No port therefore accepts a transfer while
the logic behind it is in reset. Each reset also passes into the other domain,
and both handshake toggles and their synchronizers reset when either side does.
The pair then always starts equal (R9). In ``test_mode`` the synchronizers are
bypassed so that scan controls the resets.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - reset alone
     - effect inside the block
   * - ``host_rst_n``
     - The host domain clears its engines, write-back buffer, ring pointers,
       saved-context bits, tags, slots, doorbell queue, credits, counters and
       registers. ``host_clk`` keeps running, so both neighbors can reset with
       the block. The register port stays up and answers host-register
       accesses at once, a read with 0 and a write by dropping it with
       PORT_STATUS bit 0.
   * - ``cfg_rst_n``
     - Only the register port and the handshake toggles reset. An access in
       progress is lost without an acknowledge, and traffic goes on.
   * - ``clk_rst_n``
     - The host domain enters reset, then ``host_clk`` stops after a full
       phase. After release it starts on the clock that ``rate_sel`` selects
       and the host domain leaves reset a few cycles later. The register port
       answers as under ``host_rst_n`` meanwhile.

The SRAMs keep their contents through a reset, and no memory word is trusted
until it has been written since. Ring words are read only between head and
tail, and table words only for queues whose saved-context bit (a flip-flop per
queue) is set. A counter word counts only once its written bit is set, a tag
word only while its tag is outstanding, and a descriptor word only while
its filled bit is set. The port-level outcome of each reset, and the rule for
the first cycle after one, are in the interface specification, section Reset
behaviour.

Size and outline
----------------

Flip-flops
^^^^^^^^^^

The counts below are estimates from register inventories. The first full
synthesis will replace them with its flip-flop and cell counts per unit. Bits
that are constant at the ports, such as the zero fields of the request headers
and the low address bits of 64-byte aligned writes, are left out.

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - unit
     - registers
     - flip-flops
   * - receive allocator
     - 16 engines x 237 (queue 6, current address 56, pointer 56, two
       read-ahead blocks 2 x 56, valid and LRU age 7)
     - 3,792
   * -
     - write-back buffer, 4 x 119 (queue, both addresses, valid)
     - 476
   * -
     - ring head, tail and state, 64 x 10
     - 640
   * -
     - saved-context bits, 64
     - 64
   * -
     - macro input registers, four rings 4 x 66, table 66, counters 42
     - 372
   * -
     - pipeline control in cycles 1 to 3, about 160 a stage
     - 480
   * -
     - reclaim read-modify-write 3 x 67, block return 62, written bits for
       the 256 counter words
     - 519
   * -
     - **receive allocator**
     - **6,343**
   * - write builder
     - ``rx`` input register and one skid entry, 2 x 539
     - 1,078
   * -
     - data held in cycles 1 to 4, 4 x 520
     - 2,080
   * -
     - write lane output register (512 data, 71 header, 9 control)
     - 592
   * -
     - request address, remaining length, link header fields
     - 146
   * -
     - **write builder**
     - **3,896**
   * - transmit fetcher
     - doorbell queue 16 x 63, and its pointers
     - 1,018
   * -
     - staging buffer, 2 x 520
     - 1,040
   * -
     - descriptor store input register 264, filled bits 128, selected
       descriptor 77, pointers 24
     - 493
   * -
     - read splitter
     - 110
   * -
     - free tags 128, tag table input registers 44
     - 172
   * -
     - slot table, 64 x 9
     - 576
   * -
     - credit, sequence and in-flight counters
     - 40
   * -
     - **transmit fetcher**
     - **3,449**
   * - completion parser
     - input register and one skid entry 2 x 544, wait stage 520, ``tx``
       output register 542, completion state 50
     - 2,200
   * - request arbiter
     - read lane output register and arbitration
     - 90
   * - doorbell decode
     - input register and one skid entry 2 x 88, three dispatch registers 195
     - 371
   * - register port
     - six 32-bit counters 192, CONTROL and STATUS 15, cfg side 82, host
       side 36
     - 325
   * - clock and reset
     - synchronizers and enables
     - 30
   * - **all**
     -
     - **16,704**

The skid entries let each ready leave the block from a flip-flop while the
neighbor's ready stops the pipeline a cycle later.

Cells
^^^^^

We take the logic cells of a unit as a multiple of its flip-flops, larger for
the allocator, which compares, selects and ages across 16 engines, and smaller
for the write builder and the completion parser, which mostly hold data behind
clock gates.

=================================  ===========  =====================  ======
unit                               flip-flops   logic per flip-flop    cells
=================================  ===========  =====================  ======
receive allocator                  6,343        2.5                    22,200
write builder                      3,896        0.8                    7,010
transmit fetcher                   3,449        1.5                    8,620
completion parser                  2,200        1.0                    4,400
request arbiter                    90           1.5                    230
doorbell decode                    371          1.0                    740
register port                      325          2.0                    980
clock and reset                    30           1.0                    60
synthesized                        16,704                              44,240
tree, hold and repair buffers                                          5,000
placed and routed                                                      49,240
=================================  ===========  =====================  ======

The buffer count is a guess of the same kind. Most of it is hold buffers at the
SRAM inputs and on the scan paths.

Macros
^^^^^^

The sizes below are read from the kit's LEF files.

======================  ====================  =====  ================  =========
macro                   use                   count  size (um)         area (um2)
======================  ====================  =====  ================  =========
``fakeram_256x64``      block rings           4      16.72 x 42.0      2,809.0
``fakeram7_128x64``     address table         1      16.72 x 21.6      361.2
``fakeram7_256x32``     reclaim counters      1      8.36 x 42.0       351.1
``fakeregfile_128x64``  read tags, two ports  1      8.36 x 33.6       280.9
``fakeram7_64x256``     descriptor store      1      33.25 x 46.8      1,556.1
total                                         8                        5,358.2
======================  ====================  =====  ================  =========

The signal pins of these macros are on M4 at the macro's left edge in its R0
orientation. The kit ships no model for ``fakeram7_128x64`` and
``fakeram7_64x256`` and a model with the wrong ports for
``fakeregfile_128x64``, so the project writes them, and the GDS merge needs
``GDS_ALLOW_EMPTY = fake.*``.

Area and outline
^^^^^^^^^^^^^^^^

All flip-flops become scan flip-flops (``SDFHx1``, 0.3645 um2). Other cells are
taken at 0.09 um2, between a NAND2 (0.058) and an AO22 (0.131).

====================  ==========================================  ============
item                  arithmetic                                  value
====================  ==========================================  ============
flip-flops            16,704 x 0.3645                             6,089 um2
other cells           (49,240 - 16,704) x 0.09                    2,928 um2
cells                 6,089 + 2,928                               9,017 um2
macros                table above                                 5,358 um2
core at 53%           (9,017 + 5,358) / 0.53                      27,123 um2
4:1 strip             width 2 x sqrt(27,123), height a quarter    329 x 82 um
====================  ==========================================  ============

The first floorplan is 312 by 78 um (24,336 um2). With these estimates it
starts at (9,017 + 5,358) / 24,336 = 59%, above the 53% target. The outline is
set at RTL freeze in the same way from the synthesized cell area, and by this
estimate it will be about 329 by 82 um. The die adds a margin around the core
for the pins.

The 60/40 split between receive and transmit follows the same figures. The
receive side holds 5,440 um2 of cells and 3,521 um2 of macros, 62% of the
14,375 um2 total, and the transmit side with the small units holds the rest.

Pins
^^^^

=====  ==========================================================================  =====
edge   ports                                                                       pins
=====  ==========================================================================  =====
north  ``wr_`` 650, ``rd_`` 130, ``cpl_`` 650, ``db_`` 132, ``host_clk_north``     1,563
south  ``rx_`` 541, ``tx_`` 544, ``host_clk_south``                                1,086
west   ``cfg_`` 73, ``scan_`` 33 and ``test_mode``, four clocks, ``rate_sel``,     115
       three resets
east   none                                                                        0
total                                                                              2,764
=====  ==========================================================================  =====

North and south pins sit on M5 and M7, in turn along the edge. A pin takes one
track in five on M5 and one in four on M7, which leaves most tracks free where
the buses turn into the core. The power straps on those layers take about 7% of
the M5 length and 12% of the M7 length.

=====  ==========  ================  ================  ==================  =============
layer  direction   track pitch (um)  tracks in 312 um  pin step            pins per um
=====  ==========  ================  ================  ==================  =============
M5     vertical    0.048             6,500             5 tracks, 0.240 um  4.17
M7     vertical    0.064             4,875             4 tracks, 0.256 um  3.91
both                                                                       8.07, or 7.3
                                                                           beside straps
=====  ==========  ================  ================  ==================  =============

Each bus has its own zone. Positions are in um from the west end of the edge on
the first floorplan, and they scale with the edge when the outline is set. The
6 um at each corner stay free.

=====  ======================  =====  ============  ===========  =================
edge   zone                    pins   position      pins per um  share of the slots
=====  ======================  =====  ============  ===========  =================
north  ``wr_``                 650    6 to 129      5.3          72%
north  ``rd_``                 130    129 to 154    5.2          71%
north  ``host_clk_north``      1      156
north  ``db_``                 132    158 to 185    4.9          67%
north  ``cpl_``                650    187 to 306    5.5          75%
south  ``rx_``                 541    6 to 154      3.7          50%
south  ``host_clk_south``      1      156
south  ``tx_``                 544    158 to 306    3.7          50%
=====  ======================  =====  ============  ===========  =================

The forwarded clocks leave at the middle of their edges, where each neighbor
can feed its tree from the centre. West pins sit on M4 and M6, with ``cfg_``
from 4 to 34 um above the south corner, the clocks, ``rate_sel`` and the resets
from 36 to 42 um with ``clk_g5`` and ``clk_g4`` at the centre, and the scan
pins and ``test_mode`` from 44 to 74 um.

Floorplan
---------

The receive side takes the west 60% of the strip and the transmit side the east
40%. Macros stay in a middle band, about 18 to 60 um up on the first floorplan,
and the rows along the north and south edges hold the port registers. The
512-bit paths cross the strip from south to north on the receive side and from
north to south on the transmit side. The sketch is not to scale.

::

               receive, west 60%                       transmit, east 40%
        +-----------------------------------------------+------------------------+
  north | wr_ pins              | rd_ | clock | db_      | cpl_ pins              |
        | write lane output registers                   | completion input, wait |
        +------+------+-----------------+------+------+--+-----+-----------------+
        | ring | ring | engines around  | ring | ring |  | tag | fetcher,        |
  west  |  0   |  1   | the address     |  2   |  3   |C |table| staging buffer, |
  pins  |      |      | table           |      |      |  |     | descriptor store|
        +------+------+-----------------+------+------+--+-----+-----------------+
        | rx input registers, data in cycles 1 to 4     | tx output registers    |
  south | rx_ pins                      | clock | tx_ pins                         |
        +-----------------------------------------------+------------------------+
                                         C: reclaim counters

==========================  ============================  ==============================
macro                       place                          pin edge faces
==========================  ============================  ==============================
rings 0 and 1               west of the engine cluster    east, toward the engines
address table               centre of the engine cluster  the engine compare and select
rings 2 and 3               east of the engine cluster    west, toward the engines
reclaim counters            beside ring 3                 the reclaim unit
tag table                   west end of the transmit      east, toward the completion
                            side, upper band              parser
descriptor store            east end                      west, toward the fetcher
==========================  ============================  ==============================

The engines cluster around the address table and the four rings to keep the
compare and select paths in cycles 1 to 3 short. The completion path crosses
the strip past the tag table and reaches the staging buffer and the descriptor
store without a detour. Scripts place the macros and pins by query from these
rules.

The pin edge of each macro faces a channel at least 10 um wide, which holds the
macro's input and output registers and the hold buffers at its inputs (the
fakeram inputs need about 50 ps of hold at every corner). The 512-bit paths
cross the band on M5 and M7, over the macros and through the channels. At half
the tracks of M5 and M7 (20.8 and 15.6 per um), 512 wires need
512 / (0.5 x 36.4) = 28 um of band width, against 187 um on the receive side
and 125 um on the transmit side.

Power grid
----------

=======  ============================================  ==========  ===========================
layer    use                                           direction   starting width and pitch
=======  ============================================  ==========  ===========================
M1, M2   cell rails along the rows                     horizontal  0.018 um, at each row edge
M5       straps, and over each macro straps down to    vertical    0.12 um pairs every 5.4 um
         its M4 supply pins
M6       straps                                        horizontal  0.288 um every 5.4 um
M7       straps, which are the block's supply pins     vertical    0.544 um pairs every 10.8 um
=======  ============================================  ==========  ===========================

The chip joins the M7 straps from above. Static drop is held to 3% per rail,
21 mV at the typical 0.7 V, from the M7 pins to the cell rails and the macro
supply pins. That 3% is this block's share, and the chip's drop down to the M7
pins adds to it. Each SRAM is taken as 3 mW, 24 mW for the eight or about 34 mA
at 0.7 V, as an estimate. The logic's power comes from the workload run at
sign-off.

Verification and sign-off
-------------------------

The self-checking testbench is written from this specification and the
interface specification, against a transaction-level reference model. Its runs
and the figures they must show:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - run
     - case
     - figure, limit and expected value
   * - ``+test=workload``
     - 1,500-byte packets over all 64 queues and transmit at once, both
       neighbors always ready, 2 KB buffers, ``max_payload`` and ``max_read``
       512 B. Its activity gives the power.
     - ``rx_gbps`` and ``tx_gbps`` at least 504, expected 510 and about 523
   * - ``+test=latency``
     - one packet on an idle block, on a bound and on an unbound queue
     - ``rx_latency_cycles`` at most 7, expected 5
   * - ``+test=rate_switch``
     - ``host_clk`` switched both ways five times under full traffic
     - ``host_clk_pulse_ps`` at least 470, expected 470 (at 1 ps resolution
       the bench's ``clk_g5`` is 471 ps high and 470 ps low)
   * - ``+test=reset_host``, ``reset_cfg``, ``reset_clk``
     - each reset alone in mid-traffic, then an access on each port in the
       first cycle after it ends
     - no transfer accepted during reset, stated outcome after it
   * - review-case runs
     - the failing cases of the design review, and the meeting cases of the
       interface specification
     - ``rx_rotate_gbps`` as in the table of section Table port use and
       short packets

Sign-off is the installed ``signoff`` command, run as ``signoff run
signoff/pdma.toml`` from the project's root. The configuration includes the
locked limits in ``signoff/pdma.limits.toml``. The command checks the bench on
RTL and netlists, coverage and mutants, equivalence, clock-domain crossings,
setup and hold in all three modes at SS and FF with extracted parasitics and 5%
OCV, port budgets and the skew of port registers, slew, capacitance and fanout,
placement, routing, antennas, the power grid and static IR drop, and DRC and
LVS. We write no copy, wrapper or test of those checks. The project's scripts
cover the rest:

=============================================  ==========================================
script                                         target
=============================================  ==========================================
scan shift simulation through all 16 chains    each chain shifts a pattern through
four-state reset simulation (Icarus)           no control output unknown after reset
SLVT share                                     at most 28% of instances
``host_clk`` skew and insertion, both rates    at most 80 ps skew and 350 ps insertion
floorplan check                                utilization, keep-outs, pin sides, macro
                                               orientation, scan chains, layers M2 to M7
=============================================  ==========================================

``make model`` runs two Murphi models outside CI, one of the buffer ownership
protocol and one of the allocator pipeline. Their findings and the choices they
forced are written up with the models. The block is flat and needs no timing
across a hierarchy.

CI runs ``signoff run signoff/pdma.toml --only lock,design,bench`` on every
landing, with mutants from the first landing whose bench passes and coverage
from RTL freeze on. It also runs the flow through global placement, which fails
on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply, then ``signoff run signoff/pdma.toml --early``
on the placed database and the floorplan check. ``make signoff`` rebuilds
everything from a clean checkout to GDS and runs the command and our scripts.
Until one such run gives SIGNOFF PASS, each miss stands in ``signoff/pending``
with its figure.

Estimates
---------

The fakeram views are typical-only, and the figures that rest on them are
estimates. That covers the 218 ps clock-to-output (240 ps derated) behind the
table output path in cycle 2 and the tag lookup, the macro setup and hold
margins, and the 3 mW per SRAM in the IR budget. Sign-off times the macros from
their one view with a 10% derate. The flip-flop and cell counts, the outline,
the pin zones and the receive and transmit shares are estimates from the
inventory. The first full synthesis replaces the counts, and the outline is
fixed from the synthesized cell area at RTL freeze.
