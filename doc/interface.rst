Foamflower-PDMA interface
=========================

This document gives everything that can be seen at the ports and the registers of
``pdma``. The testbench is written from it. Widths are in bits, byte 0 of a data
bus is bits 7:0, and every multi-byte field is little-endian. All stream and
doorbell ports belong to ``host_clk`` and are sampled at its rising edge.

Ports
-----

Clocks, resets and test (west edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==================  =====  =====  ===============================================
port                dir    width  meaning
==================  =====  =====  ===============================================
``clk_g5``          in     1      Gen5 rate clock, 1.0625 GHz (PLL A)
``clk_g4``          in     1      Gen4 and low-power rate clock, 531.25 MHz (PLL B)
``cfg_clk``         in     1      register port clock, 200 MHz
``scan_clk``        in     1      scan shift clock, 100 MHz
``rate_sel``        in     1      0 selects ``clk_g5``, 1 selects ``clk_g4``;
                                  asynchronous
``clk_rst_n``       in     1      power-on reset of the clock mux, low active
``host_rst_n``      in     1      reset of the ``host_clk`` domain, low active
``cfg_rst_n``       in     1      reset of the register port, low active
``test_mode``       in     1      1 puts ``scan_clk`` on both trees and bypasses
                                  the reset synchronizers
``scan_en``         in     1      1 shifts the scan chains
``scan_in``         in     16     scan chain inputs
``scan_out``        out    16     scan chain outputs
``host_clk_north``  out    1      forwarded ``host_clk`` for the PCIe controller
``host_clk_south``  out    1      forwarded ``host_clk`` for the packet buffer
==================  =====  =====  ===============================================

The clock that ``rate_sel`` does not select may stop, except during a switch
and from the fall of ``clk_rst_n`` until ``host_clk`` runs again.

Receive packets from the packet buffer (south edge, ``rx_``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==============  =====  =====  ======================================================
port            dir    width  meaning
==============  =====  =====  ======================================================
``rx_valid``    in     1      beat valid
``rx_ready``    out    1      beat accepted when both are high
``rx_data``     in     512    packet bytes, byte 0 of the packet in byte 0 of the
                              first beat
``rx_sop``      in     1      first beat of a packet
``rx_eop``      in     1      last beat of a packet
``rx_empty``    in     6      unused bytes at the top of the last beat (0 to 63)
``rx_queue``    in     6      receive queue, valid with ``rx_sop``
``rx_length``   in     13     packet length in bytes, valid with ``rx_sop``
==============  =====  =====  ======================================================

The packet buffer always gives a length that agrees with the beats and
``rx_empty``. A packet is ``ceil(length / 64)`` beats, and one beat for
length 0.

Write requests to the PCIe controller (north edge, ``wr_``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==============  =====  =====  ======================================================
port            dir    width  meaning
==============  =====  =====  ======================================================
``wr_valid``    out    1      beat valid
``wr_ready``    in     1      beat accepted when both are high
``wr_data``     out    512    payload, first payload byte in byte 0 of the first beat
``wr_header``   out    128    request header, valid with ``wr_sop``
``wr_sop``      out    1      first beat of a request
``wr_eop``      out    1      last beat of a request
``wr_empty``    out    6      unused bytes at the top of the last beat
==============  =====  =====  ======================================================

Read requests to the PCIe controller (north edge, ``rd_``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==============  =====  =====  ======================================================
port            dir    width  meaning
==============  =====  =====  ======================================================
``rd_valid``    out    1      request valid
``rd_ready``    in     1      request accepted when both are high
``rd_header``   out    128    request header
==============  =====  =====  ======================================================

Request headers on ``wr_header`` and ``rd_header``:

========  ===========================================================
bits      field
========  ===========================================================
63:0      host byte address
76:64     byte count, 1 to 4096
83:77     tag (``rd_header`` only, 0 on ``wr_header``)
127:84    zero
========  ===========================================================

Completions from the PCIe controller (north edge, ``cpl_``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==============  =====  =====  ======================================================
port            dir    width  meaning
==============  =====  =====  ======================================================
``cpl_valid``   in     1      beat valid
``cpl_ready``   out    1      beat accepted when both are high
``cpl_data``    in     512    completion payload, packed from byte 0 of the first beat
``cpl_header``  in     128    completion header, valid with ``cpl_sop``
``cpl_sop``     in     1      first beat of a completion
``cpl_eop``     in     1      last beat of a completion
``cpl_empty``   in     6      unused bytes at the top of the last beat
==============  =====  =====  ======================================================

========  ===========================================================
bits      field
========  ===========================================================
6:0       tag of the read request
7         final: this completion ends the request
10:8      status, 0 for success; any other value is an error
27:16     byte offset of the first payload byte within the request
127:28    ignored
========  ===========================================================

A read may be answered by several completions. Those of one request arrive in
address order, and completions of different requests may interleave at
completion boundaries. A completion with an error status carries one beat whose
payload is ignored, and it ends the request. Completions of a descriptor read
start at multiples of 64 bytes within the request, because batch addresses are
64-byte aligned and the controller splits at 64-byte address boundaries.

Doorbells from the PCIe controller (north edge, ``db_``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==============  =====  =====  ======================================================
port            dir    width  meaning
==============  =====  =====  ======================================================
``db_valid``    in     1      doorbell valid
``db_ready``    out    1      doorbell accepted when both are high
``db_addr``     in     2      doorbell kind: 0 block post, 1 buffer free,
                              2 transmit, 3 reserved
``db_data``     in     128    doorbell contents
==============  =====  =====  ======================================================

=========  ===================  =======================================================
kind       bits of ``db_data``  field
=========  ===================  =======================================================
post       63:12                4 KB block address (bits 11:0 are ignored)
post       69:64                queue
post       75:72                block number, 0 to 15
free       63:12                block address of the freed buffers (bits 11:0 ignored)
free       69:64                queue
free       75:72                block number
free       84:80                number of buffers freed, 1 to 16
transmit   63:6                 descriptor batch address, 64-byte aligned
transmit   68:64                number of descriptors, 1 to 16
=========  ===================  =======================================================

Doorbells are posted writes, so ``db_ready`` never waits for a read completion.
It is low only during a host reset and while a post or a free waits for the ring
or counter memory, at most 8 cycles in a row (section Buffers and blocks). A
transmit doorbell leaves for the transmit unit at most 9 cycles after it is
accepted, whatever receive traffic runs.

Transmit data to the packet buffer (south edge, ``tx_``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==============  =====  =====  ======================================================
port            dir    width  meaning
==============  =====  =====  ======================================================
``tx_valid``    out    1      beat valid
``tx_ready``    in     1      beat accepted when both are high
``tx_data``     out    512    packet bytes, starting at byte 0
``tx_seq``      out    8      packet sequence number
``tx_offset``   out    12     byte offset of byte 0 of this beat within the packet
``tx_bytes``    out    7      valid bytes in this beat, 1 to 64 (0 on an abort beat)
``tx_last``     out    1      the packet is complete with this beat
``tx_abort``    out    1      with ``tx_last``: drop the packet
``tx_credit``   in     1      one-cycle pulse returning one packet slot. High
                              in consecutive cycles, it returns one slot for each.
==============  =====  =====  ======================================================

Clock forwarding
^^^^^^^^^^^^^^^^

Both neighbors are clocked by the forwarded clocks and switch rate with them.
Data ports are timed against the mean arrival of ``host_clk`` at the registers.

Register port (west edge, ``cfg_``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

===============  =====  =====  ======================================================
port             dir    width  meaning
===============  =====  =====  ======================================================
``cfg_req``      in     1      one-cycle pulse that starts an access
``cfg_write``    in     1      1 for a write, valid with ``cfg_req``
``cfg_addr``     in     6      register index, valid with ``cfg_req``
``cfg_wdata``    in     32     write data, valid with ``cfg_req``
``cfg_ack``      out    1      one-cycle pulse that ends the access
``cfg_rdata``    out    32     read data, valid with ``cfg_ack`` (zero for a write)
===============  =====  =====  ======================================================

The requester starts one access at a time and waits for ``cfg_ack`` before the
next ``cfg_req``. A ``cfg_req`` while an access is in progress is ignored and
gets no acknowledge. A ``cfg_req`` in the cycle of ``cfg_ack`` starts the next
access. An access to a host-side register normally takes about ten ``cfg_clk``
cycles, since it crosses to ``host_clk`` and back.

Stream rules
------------

Every stream uses valid/ready. An output holds its valid and its payload until
it is accepted, and the block never makes its valid depend on the neighbor's
ready in the same cycle. Inputs may be withdrawn only after acceptance. All
outputs leave from registers, and every input goes into a register after a few
gates, so both neighbors see a full cycle less the budget. The block accepts no
transfer and presents no valid while its ``host_clk`` logic is in reset.

Registers
---------

Registers are 32 bits. Indexes that are not listed read zero, and writes to them
are ignored. "host" registers live in the ``host_clk`` domain and reset with
``host_rst_n``. The one "cfg" register lives in the register port and resets
with ``cfg_rst_n``.

=====  ==================  ======  ======  ==============================================
index  name                domain  access  contents
=====  ==================  ======  ======  ==============================================
0      CONTROL             host    RW      see below, resets to 0
1      STATUS              host    RW1C    sticky error bits, see below
2      PORT_STATUS         cfg     mixed   bit 0 write dropped in host reset (RW1C),
                                           bit 1 host side in reset (RO)
3      RX_PACKETS          host    RO      packets accepted and written
4      RX_DROPS_LENGTH     host    RO      packets dropped for their length
5      RX_DROPS_BUFFER     host    RO      packets dropped for want of a buffer,
                                           or while receive is disabled
6      TX_DOORBELLS_DONE   host    RO      transmit doorbells consumed
7      TX_PACKETS          host    RO      packets completed without error,
                                           counted when the last beat is queued
                                           for ``tx``, at most two packets before
                                           ``tx`` accepts them
8      TX_ABORTS           host    RO      packets ended with an abort, counted
                                           as TX_PACKETS
9      TX_CREDITS          host    RO      packet slots held (0 to 255)
10     ID                  host    RO      bits 7:0 number of allocation engines,
                                           bits 15:8 version (1)
=====  ==================  ======  ======  ==============================================

Counters are 32 bits and wrap. CONTROL fields:

=====  ==================  ================================================================
bits   field               values
=====  ==================  ================================================================
0      rx_enable           1 accepts receive packets; 0 drops them
1      tx_enable           1 lets the fetcher issue reads; 0 holds doorbells queued,
                           and reads already queued for ``rd``, at most two, still
                           leave
3:2    buffer_size         receive buffer size: 0 256 B, 1 512 B, 2 1 KB, 3 2 KB
5:4    max_payload         write request size: 0 128 B, 1 256 B, 2 or 3 512 B
8:6    max_read            read request size: 0 128 B, 1 256 B, 2 512 B, 3 1 KB,
                           4 2 KB, 5 to 7 4 KB
=====  ==================  ================================================================

``buffer_size`` may change only while ``rx_enable`` is 0 and no queue holds
blocks. STATUS bits, each set by the event and cleared by writing 1:

===  ==================================================================
bit  event
===  ==================================================================
0    a completion with an error status for a read outstanding
1    a completion whose tag has no read outstanding (it is dropped)
2    a transmit doorbell dropped because 16 were outstanding
3    a block post dropped because the ring already held 16 blocks
4    a doorbell of kind 3, a free of 0 buffers, or a transmit doorbell
     of 0 or more than 16 descriptors (each is dropped)
5    a descriptor of length 0 or over 4096 (it is skipped and uses no
     sequence number)
===  ==================================================================

Receive operation
-----------------

Buffers and blocks
^^^^^^^^^^^^^^^^^^

The driver gives each of the 64 queues 4 KB blocks by post doorbells. A block
is split into buffers of ``buffer_size`` (2 to 16 buffers). Each queue has a
ring of 16 block slots, and the driver numbers its blocks 0 to 15 for their
whole life, so at most 16 blocks of a queue are ever posted and not returned.
A post to a ring that already holds 16 blocks is dropped (STATUS bit 3).

The buffers of a queue are used in ring order, and those of a block in address
order. Every accepted packet needs two known buffers, its own and the next one,
since the next buffer's address goes into its link header. Once a block's last
buffer is the next one, the block after it in the ring must already be posted
for the packet after that to be accepted. A post counts for every packet whose
first beat is accepted 26 or more cycles after the post doorbell, or 13 or more
cycles after it plus the held cycles before the block joins its ring. A packet
that arrives sooner may or may not see the new block. Posts and returns join the
rings one at a time, and a cycle is held when packets use the ring memory that
the post or return next in line needs. The ring of queue q lies in memory q mod
4, which every packet of queue q, dropped or not, uses in the cycle after its
first beat is accepted, and in the cycle after that too when the queue holds no
engine and its ring holds two blocks or more. A post or return held by a packet
whose queue holds no engine keeps the next packet start out, and one held by a
packet whose queue holds an engine is written in the next cycle, so each is held
3 cycles at most, and packets on queues that hold engines keep their rate.

Receive packets
^^^^^^^^^^^^^^^

A packet is dropped, and nothing of it is written, when

* its length is 0 or over ``buffer_size - 64`` (RX_DROPS_LENGTH), or
* ``rx_enable`` is 0, or its queue cannot supply both its own buffer and the
  next one (RX_DROPS_BUFFER).

A packet that meets both conditions counts under RX_DROPS_LENGTH only. A
dropped packet's beats are still accepted at full rate. ``rx_ready`` never
falls because one queue lacks buffers, only while the write lane or the
allocator's table port is busy, and between packets for a cycle after each
cycle in which a post, a return or an engine's ring read waits for a packet of
a queue that holds no engine on its ring memory (section Buffers and blocks).

An accepted packet of length L to buffer B with next buffer N becomes these write
requests, in this order:

1. data: payload bytes ``[k*P, min((k+1)*P, L))`` at address ``B + 64 + k*P``,
   for k = 0, 1, ..., where P is ``max_payload`` as it stands when the
   packet's first data request leaves, so a later write of ``max_payload``
   acts from the next packet;
2. link header: 16 bytes at address ``B``.

======  ==============================================================
bytes   link header field
======  ==============================================================
7:0     N, the next buffer's address
9:8     packet length L
10      queue
11      bit 0 is 1 in every header; bits 7:1 are 0
15:12   zero
======  ==============================================================

Because posted writes stay in order, the header is seen only after the data.
The driver clears byte 11 of every buffer before it posts the block or frees
the buffer, and treats a buffer whose byte 11 bit 0 is 1 as filled. A stale
header from an earlier pass of the block is thus never taken for a new one,
whatever the buffer and block counts.

The next packet accepted on the queue always goes to N. The write requests of
packets leave in the order of the packets' first beats at ``rx``.

Freeing and returning blocks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A free doorbell adds its count to the block's counter. When the counter
reaches the number of buffers in a block, it is cleared, and the block is put
back at the tail of its queue's ring with its address and number, ready for
another pass. Frees of one block may come back to back, in any order of its
buffers. The driver frees only buffers that it has received, so a block comes
back only after the queue has moved past its last buffer. A returned block is
usable for packets whose first beat is accepted 38 or more cycles after the
free doorbell that completed it, or 19 or more cycles after it plus the held
cycles (section Buffers and blocks) before it joins the ring. A block posted up
to 14 cycles after that free can join the ring ahead of the returned block, and
a block returned for a free up to 4 cycles after a post can join ahead of the
posted one. Both windows grow by the held cycles before the block that is
passed joins, at most 13 cycles for a passed post and 19 for a passed return.

Meeting requests
^^^^^^^^^^^^^^^^

=========================================================  ======================================
case                                                       outcome
=========================================================  ======================================
a post and a block return to one ring in one cycle         both blocks join the ring; their order
                                                           in the ring is free
two frees of one block back to back                        both counts are added, and the block
                                                           returns once, when the sum is full
a free of a block while the queue still allocates from it  the count is added; the block returns
                                                           only when full, after the queue has
                                                           left it
a queue evicted from its engine and bound again            the next packet goes to the buffer
                                                           named in the last header, as if never
                                                           evicted
a packet on a queue whose ring is empty                    dropped (RX_DROPS_BUFFER) unless both
                                                           buffers are known
=========================================================  ======================================

Latency and rate
^^^^^^^^^^^^^^^^

With an idle write lane and no other packet ahead, ``wr_valid`` with the first
data request rises at most 7 cycles after the packet's first beat is accepted,
whether or not its queue holds an allocation engine. A packet of n data beats
takes n + 1 write-lane cycles. Each packet on a queue that holds no engine uses
four cycles of the allocator's table port, so packets of three data beats or
more (129 bytes and up) keep ``rx`` at full rate while queues rotate.

Transmit operation
------------------

Doorbells and descriptors
^^^^^^^^^^^^^^^^^^^^^^^^^

A transmit doorbell names a batch of 1 to 16 descriptors of 16 bytes each,
which the fetcher reads from host memory. The doorbell queue holds 16
doorbells. A doorbell is consumed, and TX_DOORBELLS_DONE counts up, when the
last part of its batch read is queued for ``rd``, which can be before ``rd``
accepts it. The driver keeps at most 16 doorbells posted and not consumed. One
more is dropped at once with STATUS bit 2, so ``db_ready`` never waits for a
read.

======  ================================================================
bits    descriptor field
======  ================================================================
63:0    packet address
76:64   packet length, 1 to 4096
127:77  ignored
======  ================================================================

Reads
^^^^^

Every read, of a batch or of a packet, is split at each address that is a
multiple of ``max_read``, so no request crosses a 4 KB boundary or exceeds the
read size. A read is split at the ``max_read`` in force when its descriptor or
batch is taken up, which can be well before its first part is issued, so a
write of ``max_read`` acts from the next read. Each part takes one of 128 tags until its final completion. Packets
take sequence numbers in descriptor order, and a packet is started only with a
packet slot (a credit from ``tx_credit``) and with fewer than 64 packets in
flight. Batch reads go ahead of packet reads on the read lane when both are
waiting.

Transmit beats
^^^^^^^^^^^^^^

Each completion beat of a packet read becomes one ``tx`` beat, with the packet's
sequence number, its byte offset within the packet and its byte count. Beats of
different packets interleave, and the beats of one completion leave in order.
Sequence numbers start at 0 after a host reset. A packet slot is free again
once the packet's last beat (or abort beat) has been accepted on ``tx``. ``tx_last`` is set on the beat that completes the
last part of the packet. When any part of a packet ends with an error, the
packet's later beats are discarded, and once all its parts have ended one beat
with ``tx_last`` and ``tx_abort`` (``tx_bytes`` 0) closes it. The packet buffer
then drops it and returns its slot. A completion error also sets STATUS bit 0.

An error completion ends its request whatever its final bit says. When a
descriptor read ends with an error, the descriptors it would have returned are
skipped, with STATUS bit 0 and no sequence number used. ``tx_offset`` of an
abort beat carries no meaning. A completion whose tag has no read outstanding
is accepted and dropped, with STATUS bit 1. A tag is outstanding from when
``rd`` accepts its read until its final completion. ``cpl_ready`` falls only
while the descriptor staging buffer is full or ``tx`` is not ready.

Reset behaviour
---------------

======================  =============================================================
reset                   effect
======================  =============================================================
``host_rst_n``          every ready and valid output falls in the first cycle of the
                        reset, and all ``host_clk`` state (registers, queues, rings,
                        counters, tags, credits) clears a cycle later. Packets and
                        reads in progress are lost, and ``host_clk`` keeps running,
                        so the neighbors reset with the block. Register accesses
                        during the reset are acknowledged two ``cfg_clk`` cycles
                        after the request. A read of a host register returns 0,
                        and a write to one (index 0, 1 or 3 to 10) is dropped
                        with PORT_STATUS bit 0. The driver must keep
                        ``tx_enable`` at 0 until every read issued before the
                        reset has completed or passed the PCIe completion timeout.
``cfg_rst_n``           only the register port resets. An access in progress gets no
                        acknowledge. A write already passed to ``host_clk`` may
                        still take effect. Traffic is not affected.
``clk_rst_n``           every ready and valid output falls with the pin, without a
                        clock and asynchronously to ``host_clk``, and the
                        ``host_clk`` domain enters reset at the next ``host_clk``
                        edge. ``host_clk`` then stops after a full phase. After
                        release it restarts on the clock that ``rate_sel``
                        selects, and the host domain leaves reset a few cycles
                        later. The same holds when ``host_clk`` stays stopped for
                        all of ``clk_rst_n``, as it may at power-up.
======================  =============================================================

``host_rst_n`` and ``cfg_rst_n`` are synchronized into their domains and act at
a clock edge. Ready and valid outputs fall two to three cycles after
``host_rst_n`` falls, and rise again three to four cycles after it rises. Under
``clk_rst_n`` they fall with the pin, ``host_clk`` stops 47.5 to 51.8 ns after
the fall (at any time up to 51.8 ns after it when ``rate_sel`` changes while the
pin is low), and the ready outputs rise 59.3 to 79.1 ns after the pin rises.
``clk_rst_n`` must stay low for at least 30 ns while ``clk_g5`` and ``clk_g4``
run. ``host_rst_n`` and ``cfg_rst_n`` must stay low for at least three cycles
of their clock.

The first cycle after a reset ends behaves as any other: a beat offered then
is accepted, and a register access started then completes normally. The
register port takes a ``cfg_req`` from the fourth ``cfg_clk`` edge after
``cfg_rst_n`` rises. After a host reset the driver must program CONTROL and
post blocks again.

Rate switch
-----------

``rate_sel`` may change at any time, also under full traffic. ``host_clk``
stops on the old clock after a full phase and starts on the new one, so no high
or low phase is shorter than half a ``clk_g5`` period (470.6 ps). This bound
holds from the first stop of ``host_clk`` under ``clk_rst_n`` after power-up,
which clears the gate enables and the token from their power-up state. No state
is lost, and no packet is lost, repeated or reordered.
