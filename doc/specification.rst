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
before a register. The exceptions are the address table and the ring memories,
whose outputs feed the engines directly (see Receive pipeline).

Receive operation
-----------------

Blocks, rings and buffers
^^^^^^^^^^^^^^^^^^^^^^^^^

The driver gives host memory to a queue in 4 KB blocks, each posted by doorbell
with a block number from 0 to 15 that it keeps for the block's life. Each queue
owns a ring of 16 block slots. The rings live in four ``fakeram_256x64``
macros. Queue q lives in macro q mod 4, in the 16 words from 16 x (q div 4), so
neighbouring queues use different macros and a run of misses over queues 0, 1,
2 and so on never queues up at one port. A word holds the block address (52
bits) and the block number (4 bits). The head and count of every ring are
flip-flops.

Posts and block returns both append at a ring's tail. They take turns into one
append stage, which finds the tail and checks for a full ring as it loads, so
appends run at one every two cycles at most, and the post input takes one
doorbell every two cycles. An append waits while binding reads its macro. The
engines see an append a cycle after it is written, so that the engine holding
the queue can take the block into its read-ahead.

An append written in cycle w counts for every packet whose first beat is
accepted in cycle w or later. A packet of the same queue accepted a cycle
earlier reads the ring memory in cycle w, so the append waits a cycle and that
packet misses it. With nothing ahead, a post is written 3 cycles after its
doorbell is accepted, and a return 7 cycles after its free, which first passes
the counter pipeline of the reclaim unit. The longest waits come from what can
stand ahead in the append stage. A post can wait in the doorbell skid register
behind one post in the doorbell output register and one in the post input
register, and since posts and returns take turns, a return can go before each
of the three. A return can wait behind the returns of four earlier frees (one
in the doorbell output register, one in the reclaim input register and two in
the counter pipeline or queued for the stage), and a post can go between each
two of them and before its own. Every append holds the stage for two cycles,
its load and its write, and the append already in the stage needs one more.

=================================  ====  ======  ===========
ahead of the waiting append        post  return  cycles each
=================================  ====  ======  ===========
the append in the stage            1     1       1
returns                            3     4       2
posts                              2     4       2
the waiting append itself          1     1       2
longest wait from the doorbell     13    19
=================================  ====  ======  ===========

Each held cycle, in which binding reads the memory of the append in the stage,
adds one. Nothing else holds an append, since a refill read waits for appends.
Without held cycles the registers ahead cannot all be full when a doorbell
arrives, and the longest waits are 11 and 16 cycles.

Binding keeps memory q mod 4 in the cycle after a packet of queue q starts. It
reads the ring head there when the queue misses the engines, and again in the
next cycle when its ring holds two blocks or more. An append to that memory
waits out the first cycle for a hit too, since its port is settled from
registers before the compare is known. Starts are two cycles apart at the
closest, so misses back to back on one memory could take it in every cycle
(one-beat packets rotating over nine to eleven queues of one memory do, with
eight engines). To keep that from holding an append for ever, an append or a
refill read that waits for a binding read keeps the next packet start out
(``start_hold``, which lowers ``rx_ready`` for a cycle where the next beat may
start a packet).
Binding then reads the memory for at most three cycles in a row from the
append's first cycle in the stage: the second read of a start two cycles
earlier, then both reads of a start in that first cycle. No later start can
come in time. An append is thus held 3 cycles at most, and a refill read waits
4 cycles at most, since the append ahead of it is written by then and the next
append cannot be written in the following cycle. Waits that end in the next
cycle anyway keep no start out. A hit holds an append for its one cycle only:
no second read follows a hit, and no packet is in stage 1 in the cycle after
one, so the append is written then. A refill read does not wait for a hit at
all. A refill read that waits behind an append is free in the next cycle
unless a start already made misses on its memory there, which keeps starts out
itself: the stage is empty then, and the append was written only because no
miss held its memory, so no second read follows. Packets on bound queues
therefore keep their rate of one in 2 cycles while posts and returns join their
rings (section Table port use and short packets). ``make ring-wait-proof`` proves
both bounds on the rings and the receive input by k-induction, and shows each
one reached.

Not every append can be held 3 cycles. An append that waits for a binding read
keeps starts out, so the append loaded after it meets at most the two reads of
one start. One held only by a hit is held a single cycle, and the append after
it at most 3. Counting 3 held cycles for the first append and 2 for each later
one therefore bounds the sum, and gives
13 + 3 + 6 x 2 = 28 cycles for a post and 19 + 3 + 9 x 2 = 40 for a return.
``make doorbell-wait-proof`` proves the exact worst cases on the doorbell
unit, the reclaim unit, the rings and the receive input: a post is written at
most 26 cycles after its doorbell is accepted and a return at most 38 cycles
after its free, ``db_ready`` is low at most 8 cycles in a row (3 without
binding), and a transmit doorbell, with ``txdb_ready`` high, leaves the doorbell
unit at most 9 cycles after it is accepted. Each bound is reached by a trace,
and each fails on the RTL without ``start_hold``.

The order windows of the interface specification, section Freeing and returning blocks, follow from the
table. A post needs 3 cycles to its write and is written at least 2 cycles
before a return that it passes, so it can pass the return of a free accepted up
to 19 - 5 = 14 cycles before it. A return needs 7 cycles, so it can pass a post
whose doorbell came up to 13 - 9 = 4 cycles before its free. Held cycles up to
the passed append add to both, at most 26 - 13 = 13 for a post and 38 - 19 =
19 for a return.

A start kept out delays the next packet by a few cycles, and only while a post,
a return or a refill waits for its memory. In ``rx_stale_read``, where every
packet misses on one memory and refills keep coming, 152 of 270 starts came four
cycles after the one before instead of two. Packets of 1,500 bytes start 24
cycles apart, and the workload's receive rate is unchanged.

A block is cut into 2 to 16 buffers of ``buffer_size``, which is 256 B to 2 KB.
Each buffer starts with a 64-byte header line, and the packet follows at
offset 64. Packet beats then land on 64-byte boundaries and need no shifting.

The driver must post at least two blocks to a queue before it receives on it.
The packet in a block's last buffer needs its next hop in the following block,
so with a single block the queue stops before the driver can free the block.
The buffer ownership model shows this deadlock (Protocol models, section
Counterexamples). After a reset, a queue's first packet goes to the first
buffer of the first block posted to it.

Allocation engines
^^^^^^^^^^^^^^^^^^

An allocation engine holds the context of one queue. The context is the queue
number, the current address (the buffer that the queue's next packet takes),
the allocation pointer (block address and buffer offset, naming the buffer
after it), and a copy of the ring head and count with up to two blocks read
ahead from the head. ``NUM_ENGINES`` is 8. The plan had 16, but the first
synthesis put every count from 8 to 32 above the estimate of 50,000 instances,
so we took the smallest accepted count (run record "Engine count from the
first synthesis"). The RTL is written for any count from 8 to 32, and ID bits
7:0 read the count.

All engines and the write-back buffer compare an arriving queue number at once,
in the cycle after its first beat. A queue that holds no engine is bound at
that compare to the least recently used engine. The order is updated at every
compare, and engines that have not been used since reset come first. The
engine's old context goes into the write-back buffer, which has four entries.
The new context comes from the write-back buffer if the queue is there, and
otherwise from the address table (``fakeram7_128x64``), which holds the current
address in word q and the pointer in word 64 + q. A context taken from the
write-back buffer leaves it, and its remaining table writes are cancelled,
because the engine now holds the newer copy. The buffer therefore holds at most
one context of a queue, and an old context never overwrites a newer one in the
table (R3). An entry writes both its words in free table port cycles and is
then freed.

The table holds nothing useful for a queue until its first eviction. We keep 64
flags in flip-flops, one per queue, set at the queue's first eviction and
cleared by reset. A queue whose flag is clear binds with an empty context, and
an empty context takes the first two buffers of its first read-ahead block.

Packet starts are at least two cycles apart (see Table port use and short
packets). A packet's compare therefore sees the binds of every packet ahead of
it, and the engine that it has just touched is the most recently used one when
the packet behind it may evict. The allocator model needs the bind to be
decided where the engine is loaded (Protocol models, section Rules the pipeline
needs, rule 2). Here the bind happens at the compare itself, so the rule holds.

A packet decides three cycles after its first beat, and its engine advances in
one cycle. The current address takes the pointer's buffer, and the pointer
moves on by one buffer. When the pointer runs off its block it becomes unknown,
and the next packet takes its buffer from the first read-ahead block, which
pops the ring. An advance thus pops the ring at most once. Every packet takes
its buffer and next hop from the engine as it stands after the advance of the
packet ahead, never from a value selected earlier in the pipeline (rule 1 of
the same section).

Three effects of an advance or an append appear one cycle late: the pop at the
ring head, the shift of the engine's read-ahead window, and the engines' view
of an append. An engine never advances in two consecutive cycles, so no packet
sees the old state. The engines refill their read-ahead with ring reads, one
request held at the rings at a time. Engines whose queue has a packet in cycle
2 or 3 go first, and the lowest engine goes first among equals. Such a
favoured engine also takes the request while a read of another queue is held.
The held read then issues if its ring memory is free in that cycle, and
otherwise the rings drop it and answer it without a block, so that its engine
clears the pending slot and asks again. Starts two cycles apart leave at most
one favoured engine in a cycle. An engine asks for the slots of its window as
it will stand after a pending shift, so it can ask in the cycle right after a
pop. Ring data comes back tagged with queue and slot, so a read that returns
after a pop, or after its engine was given to another queue, lands in the right
place or is ignored (rule 4). With two blocks read ahead, a burst of short
packets that uses up a block with each packet still finds the next block ready
(R4).

The tag names a slot in 4 bits, so a read of a slot that its queue has popped
can match the window again 15 pops later, counting the pop of that slot. A
held read is therefore cancelled, with no answer, in the cycle in which a pop
of its queue takes the slot it names. The popping engine's copy of the ring
head gives that slot (``pop_slot``). No engine waits for the answer,
because an engine pops a slot only with its block in hand and drops the
slot's pending flag with the pop. A read that has issued lands two cycles
later, long before its tag can match again. Release 1.0 did not cancel. There
a run of misses on one ring memory, with more queues than engines among q,
q + 4, q + 8 and so on and short packets back to back, kept the memory busy
with binding reads in every cycle, so a refill of queue q waited while q was
evicted, bound again and popped its ring through. The read then landed as the
read-ahead block of the slot's next pass, and the next pop could hand out a
buffer of a block that was no longer in the ring. The functional ECO of
release 1.1 added the cancel (test ``rx_stale_read``, model case
``allocator_rtl_stale_read``). A refill read now waits 4 cycles at most
(section Blocks, rings and buffers), so it can no longer outlast 15 pops, and
the cancel stays as a second guard.

The tight case is a burst that has just bound its queue. Take 2 KB buffers and
an empty context whose first packet decides in cycle t. Packets 1 and 2 go to
the two buffers of block A, packet 2 names block B as its next hop, and packet
4, which decides in cycle t + 6, names block C. The bind reads only A and B, so
C comes from a refill. A refill that issues at its ring memory in cycle n is in
the window in cycle n + 3, so it must issue by cycle t + 3. The engine asks from
cycle t + 1, when packet 2 is in cycle 2, so it is favoured and granted then.
In cycle t + 2 packet 3 is in cycle 1 on the same memory. It is a hit and reads
nothing, and it keeps appends off that memory, so the refill issues in that
cycle. Each packet of another queue between those of the burst delays packet 4
by two cycles and takes the memory for at most the two cycles of its binding
reads.

Before the favoured engine could take the request over a held read, a read
granted just ahead of the burst could keep it waiting. In ``+test=rx_burst``,
queues 5, 8 and 4 bind one after another, all but queue 5 in ring memory 0, and
queue 4 then sends 64-byte packets every two cycles with one packet of queue 20
among them. Queue 8's engine is granted the request in cycle t, when queue 4's
engine does not yet need a block. An append for queue 12 and queue 20's binding
reads take memory 0 from cycle t + 1 to t + 3, so queue 8's read issued only in
cycle t + 4, queue 4's refill was granted in cycle t + 5, and its fourth packet,
which names C in cycle t + 8, was dropped although the ring held C. Now queue
4's refill replaces queue 8's read in cycle t + 1, issues in cycle t + 4 and is
in the window in cycle t + 7. Queue 8's engine gets its empty answer in cycle
t + 3 and is granted again a few cycles later.

A packet is accepted only when its own buffer and the next one are both known,
because the next one goes into its link header (R7). At a bind the ring slots
head and head + 1 are read at fixed cycles, so a queue's first packet after
reset, or a queue whose saved pointer sits at a block end, finds its blocks
without waiting for a refill (rule 3). A block posted to an empty ring reaches
the engine a few cycles after the post, and a packet in that window can still
be dropped. The interface specification, section Buffers and blocks, gives the
delay after which a post or a return counts.

A packet is dropped, with nothing written, when its length is 0 or over
``buffer_size - 64``, when ``rx_enable`` is 0, or when its queue cannot name
both buffers. A dropped packet still binds an engine and uses table port cycles
like any other. Its beats are still taken at full rate, since an ``rx_ready``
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
     - First beat into the write builder's beat queue. Queue and length into
       the stage registers, and the queue number from the pins straight into
       the address table's address register.
     -
   * - 1
     - Compare with the engines and the write-back buffer. A miss binds the
       least recently used engine and pushes its context into the write-back
       buffer. A write-back hit moves the context into the engine.
     - Table read of word q, for every packet.
   * - 2
     - For a queue found in neither, the engine loads its current address
       straight from the table output.
     - Table read of word 64 + q, for such a queue. Ring read of the head
       slot in macro q mod 4, for every miss.
   * - 3
     - Engine advance, fed without a register by the table output (pointer)
       and the ring output (head block). Accept or drop decision into the
       write builder's packet queue.
     - Ring read of slot head + 1, for a miss whose ring holds two blocks or
       more.
   * - 4
     - First request header formed and split at ``max_payload``. The ring head
       moves if the packet popped it.
     - The head + 1 block reaches the engine's read-ahead.
   * - 5
     - Write lane output register, ``wr_valid`` high.
     -
   * - later
     - Remaining data beats, then the link header.
     - Table write-backs (two per eviction), read-ahead refills, appends, all
       in free cycles.

The controller samples the first request at the end of cycle 5. Counted from
the edge that accepts the first beat to the edge that samples ``wr_valid``
high, the latency is 5 cycles in every case: a bound queue, a queue bound from
the table, one bound from the write-back buffer, and a packet that evicts
another queue. The limit is 7 (R2), which leaves two cycles for pipeline
registers on long wires if the routed design needs them. This assumes an idle
write lane and no packet ahead.

The table and ring outputs reach the engine registers in the same cycle. After
the 240 ps derated clock-to-output and the 30 ps uncertainty, that path has
941.2 - 240 - 30 = 671 ps for the select logic, the wire and the setup.

Write requests and the link header
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The write builder sends the packet data first, at buffer + 64, in requests
split at ``max_payload``. The request size is registered from the register
every cycle, and the builder keeps a copy of it from the packet's first beat,
so a write of ``max_payload`` during a packet acts from the next one and every
request's beats agree with the byte count in its header. It then writes the 16-byte link header at the start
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
clear rule a stale header always reads 0. The ownership model finds the same
fault when either clear is left out.

Reclaim
^^^^^^^

A free doorbell carries the queue, the block number and a count of 1 to 16
buffers. The reclaim unit keeps an 8-bit counter per block in
``fakeram7_256x32``, four counters to a word, indexed by queue and block number
(1,024 blocks). A free is a read, an add and a write over three cycles. The
unit takes one free every two cycles and never reads in a cycle that loads a
write, so the only write that a read can miss is that of the free just before
it. That write is taken from the memory's input registers when its word
address matches. We compare the word and not the block, because a compare of
the block alone loses the first of two back-to-back frees to two blocks of one
word (rule 5 of Protocol models, section Rules the pipeline needs).

When a count reaches the number of buffers in a block (4096 / ``buffer_size``),
the counter clears and the block goes back to the tail of its ring with its
address and number. The memory is not cleared after reset. Instead the unit
keeps 256 valid flags, one per counter word, and a word whose flag is clear
reads as zero.

Table port use and short packets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The address table has one port. A packet on a bound queue uses one port cycle,
the read of word q, which is made before the compare result is known. A packet
that misses uses four, its two reads and the two write-backs of the context it
evicts. With eight engines and traffic rotating over more than eight queues,
every packet misses, dropped packets included.

``rx_ready`` is a register, decided a cycle ahead by these rules:

* No packet start is accepted in the cycle after another, which keeps the table
  port free for the first packet's pointer read. Starts are therefore at least
  two cycles apart.
* Where the next beat may start a packet, ``rx_ready`` is also low while the
  write-back buffer is full or four decisions are pending (packets in cycles 1
  to 3 and decisions waiting in the write builder), and in the cycle after one
  in which an append or a refill read waits for a binding read of its ring
  memory (section Blocks, rings and buffers).
* The beat queue holds 8 beats. A beat that leaves for the write lane still
  counts as held in its cycle, which keeps ``wr_ready`` out of ``rx_ready``, so
  an accepted packet of n data beats takes n + 1 cycles at ``rx`` as on the
  write lane. A dropped packet's beats count as gone at once, so dropped
  packets move at one beat a cycle.

With queues rotating, full rate needs n + 1 of at least 4, the port cycles of a
miss. That covers packets of three data beats (129 bytes) or more (R11).
Shorter packets on rotating queues run at one packet in 4 cycles. The
write-back buffer absorbs bursts but not the mean.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 16 16 16 16

   * - length (bytes)
     - data beats n
     - cycles per packet, rotating
     - Gb/s rotating, computed
     - Gb/s rotating, measured
     - cycles per packet, bound
     - Gb/s bound, computed
   * - 64
     - 1
     - 4
     - 136
     -
     - 2
     - 272
   * - 100
     - 2
     - 4
     - 212.5
     - 217.6
     - 3
     - 283
   * - 128
     - 2
     - 4
     - 272
     -
     - 3
     - 363
   * - 129
     - 3
     - 4
     - 274.1
     - 274.2
     - 4
     - 274.1
   * - 192
     - 3
     - 4
     - 408
     - 408.1
     - 4
     - 408
   * - 1,500
     - 24
     - 25
     - 510
     - 510.1
     - 25
     - 510

The rates are payload at 1.0625 GHz, length x 8 / cycles x 1.0625. For example,
100-byte packets rotating over 64 queues move 800 bits in 4 cycles, half a beat
a cycle. The measured figures come from ``+test=rx_rotate``, which sends
rounds of one size over all 64 queues and measures 128 packets, and for 1,500
bytes from ``+test=workload``. The 100-byte figure lies 2.4% above four cycles
a packet over that short window.

Transmit operation
------------------

Doorbell queue
^^^^^^^^^^^^^^

A transmit doorbell names a batch of 1 to 16 descriptors at a 64-byte aligned
host address. The fetcher queues doorbells in 16 entries of flip-flops (batch
address 58 bits, count 5 bits). A doorbell is consumed when the last part of
its batch read is queued for ``rd``, which can be before ``rd`` accepts it, and
TX_DOORBELLS_DONE counts it. The driver keeps at most 16 doorbells posted and
not consumed, and reads TX_DOORBELLS_DONE to learn how many more it may send. A
17th is dropped at once with STATUS bit 2, and ``db_ready`` does not fall for
it (R15).

The limit is there to avoid a deadlock on the link. Doorbells are posted
writes, and completions may not pass posted writes. If ``db_ready`` waited for
space in a full queue, the queue would wait for a batch read, the read for a
free tag, and the tag for a completion that sits on the link behind the stalled
doorbells.

A doorbell accepted at ``db`` in cycle 0 gives its batch read on ``rd_valid``
in cycle 7 when nothing waits ahead of it. With ``tx_enable`` at 0 the request
arbiter issues no reads, so doorbells stay queued. Descriptors already in the
store can still take sequence numbers and credits, and their packet reads then
wait at the arbiter.

Batch reads and the descriptor store
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

One read fetches a whole batch of up to 256 bytes, since a descriptor is 128
bits. The descriptor store (``fakeram7_64x256``) is a circular buffer of 64
words with two descriptors each. The batch reader copies the head doorbell,
measures and plans its read in the next two cycles, and then waits until the
store has at least eight words free, the room of a full batch. It reserves the
batch's words and issues the read in parts, each with a free tag. Batch
completions arrive in 64-byte beats of four descriptors, and each beat takes
two store write cycles. They pass through a staging queue of four words (two
beats), which writes one word a cycle, so a batch does not hold up the
completion stream. The packet reader's word reads take the cycles in which the
staging queue is empty (R5). Flags per word tell the packet reader whether the
word is filled, holds one descriptor only, or was lost to a completion error,
since parts of different batches can complete out of order. ``cpl_ready``
falls only while the staging queue is full or ``tx`` cannot take a beat.

Each word also keeps a pending flag from its reservation until it is written
or marked. An error completion marks as lost only the words of its part that
are still pending. Words of the part that arrived before the error may already
have been read out and freed, and marking them again would skip a later
batch's descriptors once the store comes round to those words.

A descriptor of length 0 or over 4096 is skipped with STATUS bit 5 and takes no
sequence number. Descriptors lost to an error completion of their batch read
are skipped in the same way, with STATUS bit 0.

Reads, tags and splitting
^^^^^^^^^^^^^^^^^^^^^^^^^

A read, batch or packet, is split at each address that is a multiple of
``max_read`` (128 B to 4 KB). Since ``max_read`` is a power of two no larger
than 4 KB, no part crosses a 4 KB boundary or exceeds the read size (R16). The
batch reader and the packet reader take the size code once, when they measure
a read, and it travels with the read through the plan and the splitter. A
write of ``max_read`` therefore acts from the next read measured, and the
part count that the slot table keeps for ``tx_last`` always matches the
parts issued. Each
part takes one of 128 tags until its final completion. Free tags are
flip-flops. The tag table (``fakeregfile_128x64``, written at issue and read at
completion) records whether a part returns descriptors, with their store word,
or packet data, with the sequence number and the part's byte offset in the
packet. The request arbiter sends batch parts ahead of packet parts when both
are waiting, through an output register and one skid entry.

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

Packets take 8-bit sequence numbers in descriptor order, from 0 after a host
reset. A packet is started only with a credit from the packet buffer
(``tx_credit`` pulses, counted from 0 to 255) and with fewer than 64 packets in
flight. A slot table of 64 entries, indexed by the low six bits of the sequence
number, holds each packet's count of parts outstanding, a flag that all its
parts are issued and an error flag. A slot is free again once the packet's last
beat, or its abort beat, has been accepted on ``tx``.

Completions and aborts
^^^^^^^^^^^^^^^^^^^^^^

The completion parser has three stages that stall together: the input
register, the tag table read and the route stage. On the first beat of a
completion the tag goes from the pins straight into the tag table's read
address register, as the queue number does on the receive side. A completion
beat accepted in cycle 0 leaves on ``tx`` in cycle 4. Each packet beat leaves
with its sequence number, its byte offset in the packet and its byte count.
``tx_last`` is set on the beat that ends the last outstanding part once the
all-issued flag is set. A packet read in three parts is complete only when all
three have arrived.

A completion with an error status ends its request whatever its final bit says.
It frees its tag and sets STATUS bit 0. The packet's later beats are dropped,
and once all its parts have ended one beat with ``tx_last`` and ``tx_abort``
(``tx_bytes`` 0) closes it. The packet buffer then drops the packet and returns
its slot (R6). A completion whose tag has no read outstanding is taken and
dropped with STATUS bit 1.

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
     - 8 engines shared over 64 queues, with contexts saved in the address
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
   :widths: 28 34 22 16

   * - stream
     - cycles per 1,500-byte packet
     - payload, computed
     - measured
   * - receive, write lane
     - 24 data beats + 1 link header beat = 25
     - 12,000 / 25 x 1.0625 = 510 Gb/s
     - 510.1 Gb/s
   * - transmit, completions
     - 24 data beats + 1/4 descriptor beat = 24.25
     - 12,000 / 24.25 x 1.0625 = 525.8 Gb/s
     -
   * - transmit, with two staging stalls a batch of 16
     - (16 x 24.25 + 2) / 16 = 24.375
     - 523 Gb/s
     - 520.4 Gb/s

The measured figures are those of ``+test=workload``. The transmit figures
assume packets at 64-byte aligned addresses. Because the controller splits
completions at 64-byte boundaries and each completion starts a new beat, an
unaligned packet can take one more beat per completion. The read lane carries
three requests per packet at ``max_read`` 512 B, about 12% of its cycles. At
the slow rate the cycle counts stand and the rates halve.

To keep 504 Gb/s (63 GB/s) flowing, the reads in flight must cover the read
latency of the controller and host memory, which this block does not set. At
``max_read`` 512 B the 128 tags cover 64 KB, about 1.0 us at 63 GB/s, and the
64 packet slots cover 96 KB of 1,500-byte packets. A simulation of the
transmit unit alone, with 300 to 500 cycles of host read latency, reached 516
to 525 Gb/s with ``max_read`` of 256 B or more. Two limits of the design
remain:

* At ``max_read`` 128 B the 128 tags hold only 128 x 128 B = 16 KB in flight,
  and transmit reaches only about 314 Gb/s at that latency.
* The descriptor store delivers about 0.4 descriptors a cycle. At 0.4 x 160 B
  = 64 B a cycle that is one beat a cycle, so packets shorter than about 160
  bytes cannot reach full rate.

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
edge to the address table's address register in the middle band, in 535 ps
less the register's setup and clock-to-output.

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

Each input clock has its own side of the mux, clocked by that input. A side
drives a kit clock gate (ICG) from an enable flip-flop, and an OR joins the two
gated clocks. The two sides pass a single token between them by toggles, each
synchronized into the receiving side's clock, and a side may open its gate only
while it holds the token. A side that holds the token but is no longer selected
by ``rate_sel`` closes its gate first and passes the token one cycle later.

The ICG latch is open while its clock is low, so an enable set at a rising edge
acts from the next rising edge, and every pulse at the output is a whole high
phase of its source. Inside a run every low phase is a whole low phase too. At
a switch the old side's last pulse ends within half its period of the token
being passed, and the new side needs two synchronizer edges and an enable edge
before its first pulse. The output stays low for more than 3 T(new) - T(old) /
2, which is 1.88 ns into ``clk_g5`` and 5.2 ns into ``clk_g4``. The shortest
phase is therefore that of ``clk_g5`` itself, 470.588 ps.

The limit is 470 ps, which leaves 0.6 ps for duty-cycle distortion from the PLL
and the tree (R14). We have no fix for that and note it here. The rate-switch
run measures the logic with ideal clocks, and sign-off's pulse-width slack
covers the built tree. ``rate_sel`` is asynchronous and may change at any time,
also under full traffic.

``clk_rst_n`` reaches each side through its own synchronizer. The side drops
its clock-ok flag at once, which keeps the host domain in reset until the clock
has run again, and closes its gate 48 cycles of ``clk_g5`` or 24 cycles of
``clk_g4`` later, 45 ns on either side. That is long enough for a rate switch
in progress to finish and for the host domain to enter reset on the new clock,
and the two delays are equal so that both sides stop and restart together. The
token is cleared at the stop, which is safe only while both sides are stopped
at once, so ``clk_rst_n`` must stay low for 16 ``clk_g4`` cycles (30 ns) or
more. After release the mux starts on the clock that ``rate_sel`` selects, and
the clock-ok flag rises once that gate has run for 8 cycles (R8).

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

=======  ======================  ==========================================  ==============================
mode     ``host_clk``            other clocks                                held pins
=======  ======================  ==========================================  ==============================
fast     from ``clk_g5``         ``clk_g4`` stopped at the mux by clock      ``test_mode`` 0, ``scan_en`` 0
                                 sense
slow     from ``clk_g4``         ``clk_g5`` stopped at the mux by clock      ``test_mode`` 0, ``scan_en`` 0
                                 sense
shift    ``scan_clk``            ``clk_g5`` and ``clk_g4`` still defined,    ``test_mode`` 1, ``scan_en`` 1
                                 for the rate-mux registers alone
=======  ======================  ==========================================  ==============================

In fast and slow both input clocks are defined, and the unused one is stopped
at the mux by a clock sense rather than by case analysis on the synchronizer
outputs. Both sides of the mux therefore stay timed in both modes, and no path
is closed by one mode alone. ``test_mode`` and ``scan_en`` are held at 0 in
both by case analysis, because they are static outside scan. Every register
then takes its functional input, and every clock gate follows its own enable.

The flow repairs against one set of constraints,
``flow/constraints/pdma_flow.sdc``. It reads the fast mode with ``scan_en``
left free, so that every SI pin and every clock gate test enable stays timed
and the shift paths get hold repair along with the functional ones. Its one
addition is a setup false path from ``scan_en``. The pin changes only while
the clocks are stopped or in shift, so its setup against ``host_clk`` is a
path of no mode, and the flow does not repair it. Its hold stays timed. The
slow and shift modes are checked with their own constraints, for coverage
after placement and in full at sign-off.

Each side of the rate mux reports that its clock runs through a clock-ok flag
synchronized into ``host_clk`` (see Crossings). In fast ``host_clk`` is
generated from ``clk_g5``, so the flag of the running ``clk_g5`` side would be
timed as a path within one clock. It is launched from a register on the bare
``clk_g5`` pin, some 300 ps of tree ahead of the host registers, and it changes
only while the mux starts or stops. It is therefore bounded as a crossing like
the stopped side's flag, to one ``host_clk`` period by ``set_max_delay
-ignore_clock_latency``, with a hold false path. A hold miss would only let the
synchronizer take the flag one edge early, and the flag meets every phase
anyway in the other mode, where it is asynchronous. The slow mode treats the
``clk_g4`` side's flag the same way.

In shift the rate-mux registers keep running on ``clk_g5`` and ``clk_g4`` and
never see ``scan_clk``, so shift still defines those two clocks. They stay off
the scan chains, together with the synchronizer stages, which must feed only
their next stage. On the frozen RTL that left 128 flip-flops unscanned, and
the other 15,544 were scan flip-flops on 16 chains (see Scan chains). The
power-up fix (see Resets) adds ``host_hold`` to the unscanned ones, since the
kit has no scan flip-flop with an asynchronous set.
``scan_en`` also opens every clock gate.

Scan chains
^^^^^^^^^^^

The RTL has plain flip-flops, and synthesis ties the test enable of every clock
gate low. Right after floorplan, a script swaps each flip-flop in the database
for its scan twin of the same drive and threshold voltage (``DFFHQNx1`` becomes
``SDFHx1``), with SE on ``scan_en`` and SI on a tie net, and moves every clock
gate test enable to ``scan_en``. The synchronizer stages and the registers on
the rate clocks keep their plain flip-flops.

The chains are stitched by location after global placement. The scan
flip-flops on the host tree are cut by height into 16 bands, about 5 um high,
which the chains take in the order of their ``scan_in`` pins on the west edge.
Each chain runs east through the north half of its band and comes back west
through the south half, so it starts and ends near its pins. The register
port's flip-flops, which run on the ``cfg_clk`` tree in shift, form the tail of
the chain whose band lies nearest to them. Where a chain passes from the
``host_clk`` tree to the ``cfg_clk`` tree, a lockup latch (``DLLx1``) is placed
beside the last host flip-flop and clocked by its clock. The latch is
transparent while that clock is low, so the ``cfg_clk`` tree may clock up to
half a period late without taking the new bit. A buffer beside each chain's
last flip-flop drives its ``scan_out``, and the stitch stops with an error if a
chain would end on the first stage of a synchronizer. The chains below are
those of run ``base`` on the final RTL, whose 15,672 flip-flops leave 128 off
the chains.

=========  ==========  ============  ==============  =========================
chains     flip-flops  shift cycles  lockup latches  tail
=========  ==========  ============  ==============  =========================
0 to 7     972 each    972           none
8 to 12    971 each    971           none
13         971         971           1               56 ``cfg_clk`` flip-flops
14, 15     971 each    971           none
all 16     15,544                    1
=========  ==========  ============  ==============  =========================

The netlist has no falling-edge flip-flop. An earlier RTL had 15,431 scan
flip-flops in chains of 964 and 965 (run record "Scan chains").

The floorplan check traces every chain from ``scan_in`` through each SI and QN,
buffer and latch to ``scan_out``. The scan shift simulation
(``tests/scan_shift/``) runs a netlist in Icarus with the kit's cell models and
our SRAM models, with ``test_mode`` and ``scan_en`` at 1 and ``scan_clk`` at
10 ns. Each chain takes a 16-bit header and then its own LFSR sequence, and
every bit that leaves a chain from its shift length on is compared, inverted
once for each flip-flop because each SI is fed from the QN before it. On the
placed netlist of run ``scan`` all 16 chains passed over 1,045 cycles, and a
copy with one SI moved onto another chain's net failed on the broken chain. The
simulation passed on the netlist after the clock tree of run ``fix`` (16
chains, 1,052 cycles), and has not yet been run on a routed netlist.

Clock tree
^^^^^^^^^^

The tree starts at the mux beside the clock pins in the middle of the west
edge. The cells on both clock roots (the two rate gates, the rate mux, both
test muxes and the two forwarded-clock buffers) are swapped to SLVT right after
floorplan. Global placement leaves the gates and muxes wherever their few small
nets pull them, so before CTS they are moved into a row next to the clock pins.

From the host test mux an untapped trunk of ``BUFx16f_ASAP7_75t_SL`` buffers,
at most 85 um apart, runs to the middle of the strip, about 167.0 um on the core of
333.936 by 82.89 um. From there the fishbone splits in two at each level, east
and west three times and then north and south, which puts 16 taps
(``BUFx12f_ASAP7_75t_SL``) at the centres of regions of 41.7 by 41.4 um. Each
tap is 167.0 + 83.5 + 41.7 + 20.9 + 20.7 = 333.8 um of wire from the mux. A
buffer whose point falls on an SRAM moves to the nearest row. The trunk and
fishbone nets have double width and spacing, and clock nets that drive no
register are routed on M6 and M7. A spine tapped along its length from the
west end would clock the east end about 100 ps after the west end, over the
skew target, and would put port registers at both ends outside the sign-off
window (R10).

Every register and clock gate on ``host_clk`` moves to its nearest tap. The
free-running registers hang on the tap's net itself. Each clock gate is copied
once for every cluster of its registers in a region, at most 16 registers
within 30 um, found by halving the region's registers along the longer side,
and each copy stands among its cluster and drives it directly (``ICGx1`` to
``ICGx4``, SLVT). No gate has a tree below it, so a gate's clock pin sits at
the leaves of the tap's tree with the free-running registers, and its enable
path loses only the gate's own delay (run record "Clock gates at the leaves of
the host tree"). The registers on each rate clock move behind one buffer next
to the pins. That leaves each rate gate alone on its clock pin, and the path
into ``host_clk`` carries no extra tree. CTS then builds local trees of SLVT
buffers, only below the nets that it is given: the 16 tap nets, the two
rate-clock register nets and the ``cfg_clk`` tree. In shift the ``cfg_clk``
tree takes ``scan_clk`` from the nearest tap as a sink of that tap's tree, so
both trees share the trunk and paths between them meet hold at every corner.

After CTS the leaves are balanced. A leaf net whose earliest register arrives
more than 45 ps ahead of the latest register of the tree gets a delay buffer
at its driver, and the round is repeated on the new arrivals, four times at
most. The SRAM clock pins are kept off the clock nets during CTS, because the
tree builder would give the macros a tree of their own, clocked well ahead of
the registers. After balancing each SRAM clock pin gets its own buffer beside
the pin, fed from the ungated tree net within 40 um whose arrival plus the
buffer's delay comes nearest the mean arrival of the registers within 30 um of
the pin. The forwarded-clock buffers wait on the first trunk buffer during CTS.
They are then reconnected to the ungated tree net within 60 um that puts their
output nearest 20 ps after the mean register arrival, where the port budgets
count from. The 20 ps meet the output hold that shift sets on these ports. Last, the constraints are read again with the tree built, so that
the port delays refer to the measured mean arrival, and setup and hold are
repaired.

The budget for the tree is below.

======================  ============================================  ================
part                    cells                                         insertion budget
======================  ============================================  ================
mux and test mux        clock gates, OR, test mux, SLVT               60 ps
trunk and fishbone      SLVT buffers on M6 and M7                     130 ps
local trees             CTS buffers, SLVT                             130 ps
total                   from the clock pins                           320 ps
======================  ============================================  ================

The target is 350 ps of insertion and 80 ps of skew, measured from the clock
pins through the mux, on the same tree at both rates. Registers on port paths
must also sit within 5% of the period of the mean arrival, 47 ps at the fast
rate. The mux, the trunk, the host clock gates and every clock buffer are SLVT,
because two LVT AO22 stages take about 75 ps at SS and an LVT tree would reach
about 375 ps (R12). The measured insertion and skew at both rates are given in
the run record "host_clk tree: trunk, fishbone and local trees".

Crossings
^^^^^^^^^

=================================  ===========================  ================================================
from                               to                           scheme
=================================  ===========================  ================================================
``rate_sel``                       ``clk_g5``, ``clk_g4``       two-flop synchronizer on each side of the mux
token toggle of the ``clk_g5``     ``clk_g4``                   two-flop synchronizer, and the reverse
side
clock-ok flag of each mux side     ``host_clk``                 two-flop synchronizer
register request                   ``host_clk``                 request toggle through a synchronizer, with
(``cfg_clk``)                                                   address and data held until acknowledged
register answer (``host_clk``)     ``cfg_clk``                  acknowledge toggle through a synchronizer, with
                                                                read data held
each reset pin                     its domain                   two-flop synchronizer
``clk_rst_n``                      ``host_hold``, clock-ok      asynchronous set and clear while the pin
                                   synchronizers                is low
host reset, cfg reset              the other domain             reset bridge with two-flop synchronizers both
                                                                ways
=================================  ===========================  ================================================

Resets
^^^^^^

Each reset enters its domain through a synchronizer, and only that synchronizer
sees the raw pin. Everything else resets synchronously at one clock edge, on
assertion and on release, because ASAP7 has no scan flip-flop with an
asynchronous reset and because an asynchronous clear of a running enable would
cut a clock phase (R8). The host reset comes from ``host_rst_n`` or from the
clock-ok flags of the mux. In the host domain it first raises ``host_hold``,
which holds every ready and valid at the ports low, and ``host_rst`` follows a
cycle later and clears the datapath. On release ``host_rst`` falls first and
``host_hold`` a cycle later. No port therefore accepts a transfer while the
logic behind it is in reset. The two synchronizer stages and the hold register
give the 2 to 3 cycles from the fall of ``host_rst_n`` to the outputs' fall,
and the 3 to 4 cycles from its rise to theirs, that the interface
specification states in section Reset behaviour. In ``test_mode`` the
synchronizers are bypassed so that scan controls the resets.

Power-up needs one exception. The mux can stay stopped for all of
``clk_rst_n``, for instance when its gates power up closed or when a gate
enable powers up set with its clock stopped, and the host domain then gets no
reset until ``host_clk`` starts. Before the clock-ok flags reached it, it could
present valid requests for up to two cycles from its power-up state. While
``clk_rst_n`` is low, ``host_hold`` is therefore set and the two clock-ok
synchronizers are cleared without a clock, on kit flip-flops with an
asynchronous set and reset (DFFASRHQNx1), whatever the gate enables hold. Every
ready and valid output falls with the pin, also while ``host_clk`` runs. The
first ``host_clk`` edge after the fall finds the clock reset requested with
``host_hold`` high, and sets ``host_rst``. ``test_mode`` holds the clear off.
When the pin rises, the clock reset request is 1 and ``host_rst`` is set or
``host_clk`` has not run, so every flip-flop the clear acts on already has a D
equal to its state and its removal time cannot change the next state. These
three flip-flops are not scanned.

The ``cfg_clk`` to ``host_clk`` crossing is a toggle handshake with held data.
Each side's reset reaches the other through a reset bridge. A side that is
reset keeps its end of the handshake in reset until the other side has seen the
reset, cleared its own end and seen the reset end. Both toggles and their
synchronizers clear while either side is in reset, so the pair always starts
equal (R9).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - reset alone
     - effect inside the block
   * - ``host_rst_n``
     - The host domain clears its engines, write-back buffer, ring pointers,
       table and counter flags, tags, slots, doorbell queue, credits, counters
       and registers. ``host_clk`` keeps running, so both neighbors can reset
       with the block. The register port stays up and answers host-register
       accesses itself, a read with 0 and a write by dropping it with
       PORT_STATUS bit 0.
   * - ``cfg_rst_n``
     - The register port and both ends of the handshake reset, and the cfg
       end stays in reset until the host end is clear. An access in progress
       is lost without an acknowledge, and traffic goes on.
   * - ``clk_rst_n``
     - The host domain is held from the pin's fall without a clock and enters
       reset at the next ``host_clk`` edge, and ``host_clk`` stops once the
       stop delay has run. After release it starts on the clock that
       ``rate_sel`` selects and the host domain leaves reset a few cycles
       later. The register port answers as under ``host_rst_n`` meanwhile.

The SRAMs keep their contents through a reset, and no memory word is trusted
until it has been written since. Ring words are read only between head and
tail, and table words only for queues whose flag is set. A counter word counts
only once its valid flag is set, a tag word only while its tag is outstanding,
and a descriptor word only while its filled flag is set. The port-level outcome
of each reset, and the rule for the first cycle after one, are in the interface
specification, section Reset behaviour.

Size and outline
----------------

Flip-flops and cells
^^^^^^^^^^^^^^^^^^^^

The counts below come from the synthesized netlist of run ``base`` (8 engines).
Beside them stands the plan's register inventory, taken down from 16 engines
to 8 at 237 flip-flops an engine.

.. list-table::
   :header-rows: 1
   :widths: 18 46 18 18

   * - instance
     - units
     - flip-flops
     - inventory
   * - ``u_rx``
     - receive allocator, write builder
     - 8,000
     - 8,343
   * - ``u_tx``
     - transmit fetcher, completion parser, request arbiter
     - 6,908
     - 5,739
   * - ``u_regs``
     - host registers
     - 239
     - 325
   * - ``u_cfg_port``
     - register port
     - 122
     -
   * - ``u_doorbell``
     - doorbell decode
     - 154
     - 371
   * - ``u_clocks``
     - clock and reset
     - 116
     - 30
   * - top
     - stream hold
     - 18
     - 0
   * - all
     -
     - **15,557**
     - **14,808**

The clock unit is larger than planned because the mux's stop delays are shift
registers (48 and 24 stages). Of the 15,557 flip-flops, 15,431 became scan
flip-flops and 126 stayed off the chains. The final RTL has 15,672 flip-flops,
of which 15,544 are scanned (see Modes and Scan chains).

Synthesis gave 68,620 cells, with 301 inferred clock gates beside the two gates
of the rate mux. The scan step removes the 4 inferred gates whose enable is
constant and ties the other 297 to ``scan_en``. The placed design of the same
run has 72,671 instances, 3,004 of them tap cells. The cell count is well above
the estimate of about 50,000 instances, while the cell area (9,182 um2, below)
is within 2% of the plan's 9,017 um2, so most of the extra cells are small
ones. Clock tree, hold and repair buffers are still to come.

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

The outline is set from the synthesized area at the specification's starting
utilization of 53%. The synthesized area counts the cells with plain
flip-flops and the eight macros, because the scan flip-flops are swapped in
only after floorplan (see Scan chains). The outline was set from the RTL
of commit c5bcbc8 (``NUM_ENGINES`` = 8, synthesized with the register names
kept); the current RTL synthesizes to 14,665.1 um2, a starting utilization
of 52.98% on the same core (run ``r27``).

==============================  ==========================================  ===================
item                            arithmetic                                  value
==============================  ==========================================  ===================
cells and macros                synthesized, plain flip-flops               14,668.9 um2
cells                           14,668.9 - 5,358.2                          9,310.7 um2
core at 53%                     14,668.9 / 0.53                             27,677.2 um2
4:1 strip                       width 2 x sqrt(27,677.2), height a quarter  332.7 x 83.2 um
core on the grid                307 rows of 0.27 um, 6,184 sites of         333.936 x 82.89 um,
                                0.054 um                                    27,680.0 um2
starting utilization            14,668.9 / 27,680.0                         52.995%
die                             core and 2.16 um (8 rows) on each side      338.256 x 87.21 um,
                                                                            29,499.3 um2
==============================  ==========================================  ===================

The core keeps the 307 rows of the first derivation and takes the narrowest
width on the site grid that stays at or below 53%. The die stays within the
locked goal of 29,500 um2. Earlier RTL gave cores of 331.236 um (6,134 sites,
14,540 um2), 331.83 um (6,145 sites, 14,575.7 um2), at RTL freeze 332.154 um
(6,151 sites, 14,591.5 um2), with the power-up fix 332.316 um (6,154 sites,
14,598.3 um2, run ``close``), with the ring read fixes and name-keeping
synthesis 332.802 um (6,163 sites, 14,619.5 um2, releases 1.0 and 1.1), and
with release 1.2's first three fixes 332.964 um (6,166 sites, 14,625.6 um2,
run ``r24``).
Synthesis that keeps the names of merged and packed registers, which
sign-off's ``rtl`` check needs, would have taken the frozen RTL to
14,617.2 um2, 53.09% of the freeze core.

The scan swap makes every scanned flip-flop 0.27 um wider, five sites
(``SDFHx1`` is 1.35 um wide against 1.08 um for ``DFFHQNx1``, and the other
drives and the falling-edge twins differ by the same amount). That is 0.0729
um2 a flip-flop, or 1,133 um2 for the 15,544 scan flip-flops of the frozen
RTL, 4.1% of the core. The placed design therefore sits well above 53%. In run
``base`` on the 331.83 um core it took 58.1% of the core after detailed
placement, by the floorplan check.

The first floorplan of 312 by 78 um (24,336 um2) would start at 14,540 /
24,336 = 59.7%, and the floorplan check failed on it (run record "Trial
placement at full size").

The plan split the strip 60/40 between receive and transmit from the
inventory, with 62% of the area on the receive side. The receive side holds
3,521 um2 of the macros. The measured flip-flops (8,000 receive, 6,908
transmit) put more logic on the transmit side than planned, and the cell area
per side is still to be measured on the placed design.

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

=====  ==========  ================  ==================  ==================  =============
layer  direction   track pitch (um)  tracks in 335.6 um  pin step            pins per um
=====  ==========  ================  ==================  ==================  =============
M5     vertical    0.048             6,990               5 tracks, 0.240 um  4.17
M7     vertical    0.064             5,243               4 tracks, 0.256 um  3.91
both                                                                         8.07, or 7.3
                                                                             beside straps
=====  ==========  ================  ==================  ==================  =============

Each bus has its own zone. On the north edge the zones fill the edge in
proportion to their pins. On the south edge ``rx_`` takes the west 59.5% and
``tx_`` the east 39.5%, each under its own side of the strip, with the
forwarded clock between them. Positions are in um from the west end of the
edge. They were worked out on the earlier 335.556 um die, and the pin script
scales them to the edge, so on the final die of 336.474 um they move by at
most 0.9 um.

=====  ======================  =====  ==============  ===========  =================
edge   zone                    pins   position        pins per um  share of the slots
=====  ======================  =====  ==============  ===========  =================
north  ``wr_``                 650    0 to 139.5      4.66         64%
north  ``rd_``                 130    139.5 to 167.5  4.66         64%
north  ``host_clk_north``      1      167.6
north  ``db_``                 132    167.7 to 196.0  4.66         64%
north  ``cpl_``                650    196.0 to 335.6  4.66         64%
south  ``rx_``                 541    0 to 199.7      2.71         37%
south  ``host_clk_south``      1      199.7 to 203.0
south  ``tx_``                 544    203.0 to 335.6  4.10         56%
=====  ======================  =====  ==============  ===========  =================

The north clock leaves at the middle of its edge and the south clock at the
boundary between receive and transmit. West pins sit on M4 and M6 around the
middle of the 87.21 um edge (43.6 um). The four clocks take 3 um at the middle,
and ``rate_sel``, the resets and ``test_mode`` lie from 6 to 2 um below it.
``cfg_`` runs from 4 um above the middle to 95% of the edge, and the scan pins
from 5% of the edge to 8 um below the middle.

Floorplan
---------

The receive side takes the west 60% of the core and the transmit side the east
40%. The SRAMs stand in pairs in the middle band, each pair back to back. The
first macro of a pair keeps its pins on its west edge (R0) and the second is
mirrored (MY), so both face outward into a channel. Each side spaces its pairs
with equal channels before, between and after them, and every pair starts on a
2.16 um grid, which is a whole number of rows and of M4 tracks. The channels
hold the logic that uses the macro pins and carry the 512-bit crossings. The
rows along the north and south edges hold the port registers. The sketch is not
to scale.

::

                      receive, west 60%                              transmit, east 40%
        +--------------------------------------------------------+----------------------------+
  north | wr_ pins                          | rd_ | clock | db_  | cpl_ pins                  |
        | write lane output registers                            | completion input           |
        +----+------+------+----+------+------+----+-----+---+---+-----+-----+-------+-------+
        |    | ring | ring |    | ring | ring |    |table| C |   |     | tag | desc. |       |
  west  | ch |  0   |  1   | ch |  2   |  3   | ch |     |   |ch | ch  |table| store | ch    |
  pins  |    |      |      |    |      |      |    |     |   |   |     |     |       |       |
        +----+------+------+----+------+------+----+-----+---+---+-----+-----+-------+-------+
        | rx input, beat queue, engines                          | tx output registers        |
  south | rx_ pins                                       | clock | tx_ pins                   |
        +--------------------------------------------------------+----------------------------+
                                 C: reclaim counters, ch: channel

========================  =============================  ======================================
macros                    place, um from the west edge   pin edges face
========================  =============================  ======================================
rings 0 and 1             28.08 to 61.52                 west (ring 0) and east (ring 1)
rings 2 and 3             88.56 to 122.00                west (ring 2) and east (ring 3)
address table, reclaim    149.04 to 174.12               west (table) and east (counters)
counters
tag table, descriptor     246.24 to 287.85               west (tags), toward the completion
store                                                    input, and east (store)
========================  =============================  ======================================

The receive channels are 26.7 um wide and the transmit channels 45.4 um. The
macros are centred on the core height, so the band runs from 19.4 um (the
descriptor store) to 66.2 um, with the rings from 21.6 to 63.6 um. The engines
and the other logic are not fenced, and timing-driven global placement puts
them. The completion path crosses the strip past the tag table and reaches the
staging queue and the descriptor store without a detour. Scripts place the
macros and pins by query from these rules.

Each channel also holds the macros' input and output registers and the hold
buffers at their inputs (the fakeram inputs need about 50 ps of hold at every
corner). The 512-bit paths cross the band on M5 and M7, over the macros and
through the channels. At half the tracks of M5 and M7 (20.8 and 15.6 per um),
512 wires need 512 / (0.5 x 36.4) = 28 um of band width, against 199 um on the
receive side and 132 um on the transmit side.

Power grid
----------

=======  ============================================  ==========  ===========================
layer    use                                           direction   starting width and pitch
=======  ============================================  ==========  ===========================
M1, M2   cell rails along the rows                     horizontal  0.018 um, at each row edge
M5       straps, and over each macro straps down to    vertical    0.12 um pairs every 5.4 um,
         its M4 supply pins                                        every 2.16 um over macros
M6       straps                                        horizontal  0.288 um every 5.4 um
M7       straps, which are the block's supply pins     vertical    0.544 um pairs every 10.8 um
=======  ============================================  ==========  ===========================

The core grid stops 2 um from each macro, where the macro's own M5 straps
take over, and the rows stop there too. At the top of the descriptor store
and the bottom of the tag store the grid stops 1 um from the macro instead.
With 2 um, the nearest M6 strap there lay over the gap, so the rows beyond it
were fed over up to 4.8 um of M5 from one side, which gave the highest drop of
the block (2.92% on run ``fix``).

The chip joins the M7 straps from above. Static drop is held to 3% per rail,
21 mV at the typical 0.7 V, from the M7 pins to the cell rails and the macro
supply pins. That 3% is this block's share, and the chip's drop down to the M7
pins adds to it. Each SRAM is taken as 3 mW, 24 mW for the eight or about 34 mA
at 0.7 V, as an estimate. The logic's power comes from the workload run at
sign-off.

Verification and sign-off
-------------------------

The self-checking testbench is written from this specification and the
interface specification, against a transaction-level reference model. A
driver model in the bench polls the header that each queue's chain names next,
and in every run it fails on a header that shows before its packet's data or on
a stale header in the next buffer. The bench has twelve runs, and all of them
pass on the current RTL with the figures below.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - run
     - case
     - figure, limit and measured value
   * - ``+test=workload``
     - 1,500-byte packets over all 64 queues and transmit at once, both
       neighbors always ready, 2 KB buffers, ``max_payload`` and ``max_read``
       512 B. Its activity gives the power.
     - ``rx_gbps`` and ``tx_gbps`` at least 504, measured 510.1 and 525.0
   * - ``+test=latency``
     - one packet on an idle block, on a queue never bound, a bound queue,
       a 64-byte packet and an evicted queue
     - ``rx_latency_cycles`` at most 7, measured 5 in all four
   * - ``+test=rate_switch``
     - ``host_clk`` switched both ways five times under full traffic
     - ``host_clk_pulse_ps`` at least 470, measured 470 (at 1 ps resolution
       the bench's ``clk_g5`` is 471 ps high and 470 ps low)
   * - ``+test=reset_host``, ``reset_cfg``, ``reset_clk``
     - each reset alone in mid-traffic, then an access on each port in the
       first cycle after it ends, the shortest ``clk_rst_n`` pulse, and test
       mode. ``reset_clk`` begins with a power-up reset in which ``host_clk``
       stays stopped for all of ``clk_rst_n`` (alone as ``+test=power_cycle``,
       which the run list has no room for)
     - no transfer accepted during reset, stated outcome after it,
       ``host_clk_stop_ns`` 47.6
   * - ``+test=rx_drops``, then ``rx_burst``, then ``rx_ring_hold``
     - oversize packets, a ring that runs dry, ``rx_enable`` 0, a post to a
       full ring, bad doorbells, dropped packets at full rate. Then
       ``rx_burst``: after a host reset with 2 KB buffers, queues 5, 8 and 4
       bind one after another and queue 4 sends 12 packets of 64 bytes every
       two cycles, with one of queue 20 among them, while posts to queues 9
       and 12 are placed at 15 different offsets. Then ``rx_ring_hold``:
       one-beat packets rotating over nine queues of ring memory 3, dropped
       and then accepted, with six posts and a transmit doorbell among them
     - counters and STATUS as the interface specification states, no drop
       in the bursts (the tight case of section Allocation engines), and
       the seven doorbells taken within 64 cycles while the packets go on
       (``ring_hold_dropped_doorbell_cycles`` 17,
       ``ring_hold_received_doorbell_cycles`` 17)
   * - ``+test=rx_chain``, then ``rx_refill``, then ``rx_ring_rate``
     - 64-byte packets over 9 to 16 queues with 8 engines, back-to-back
       frees, a post and a return meeting, blocks over several passes, bursts
       on 2 KB buffers, a burst right behind two new queues' first packets.
       Then ``rx_refill``: the start of ``rx_burst`` without the burst, and
       24 packets of queue 4 once its refill has landed. Then
       ``rx_ring_rate``: eight queues, two in each ring memory, bound with
       2 KB buffers, 129 one-beat packets over them in turn with every
       buffer freed as its write ends, and 48 posts back to back at the
       doorbell port, offered 0 to 7 cycles after the packets in eight cases
     - every chain followed, no drop; starts exactly 2 cycles apart in every
       case (``ring_rate_cycles_per_packet`` 2.000, the table rate of
       section Table port use and short packets)
   * - ``+test=rx_rotate``
     - 192, 129 and 100-byte packets rotating over 64 queues, every ring run
       dry, every ring full
     - ``rx_rotate_gbps`` 408.1, 274.2 and 217.6, against the table of
       section Table port use and short packets
   * - ``+test=tx_cases``
     - 17 doorbells, a blocked read lane, completions with no read
       outstanding, splits, bad descriptors, error completions, back-to-back
       batches, 64 packets in flight
     - ``tx_max_in_flight`` 64
   * - ``+test=random``, seeds 1 and 2
     - mixed traffic with backpressure on every port, error completions and
       oversize packets, seed 2 at the slow rate
     - no mismatch with the reference model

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
four-state reset simulation (Icarus)           no control output unknown after reset,
                                               from a running and from a stopped mux
SLVT share                                     at most 28% of instances
``host_clk`` skew and insertion, both rates    at most 80 ps skew and 350 ps insertion
floorplan check                                utilization, keep-outs, pin sides, macro
                                               orientation, scan chains, layers M2 to M7
=============================================  ==========================================

``make model`` runs two Murphi models outside CI, one of the buffer ownership
protocol and one of the allocator pipeline. Their findings and the choices they
forced are written up in the document Protocol models, and the rules that the
RTL follows from them are stated above where they apply. That document also
gives each counterexample as a sequence for the bench. The block is flat and
needs no timing across a hierarchy.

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
table and ring output paths in cycles 2 and 3 and the tag lookup, the macro
setup and hold margins, and the 3 mW per SRAM in the IR budget. Sign-off times
the macros from their one view with a 10% derate. The clock tree figures in
this document are the budget, and the measured ones are in the run record
"host_clk tree: trunk, fishbone and local trees". The 60/40 split of the strip
still rests on the plan's inventory. The flip-flop and cell counts, the area
and the outline are measured on synthesized netlists, and the instance count
on the placed design of the first outline.
