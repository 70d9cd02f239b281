Engine count from the first synthesis
=====================================

The first full synthesis (run ``trial``, 16 allocation engines) gave 86,736
cells and 17,818 sequential cells, with 16,652 um2 of cell and macro area.
That is well above the plan's estimate of 50,000 instances and 10,300
flip-flops. The larger count comes mostly from the 512-bit pipeline stages,
skid entries and queues that the datapath needs at one beat per cycle, not from
the engines alone.

From yosys, each engine is about 1,440 generic cells and 239 flip-flops, and
the receive unit alone measured:

=======  =============  ==========
engines  generic cells  flip-flops
=======  =============  ==========
8        34,962         8,009
16       51,581         10,029
32       84,633         14,261
=======  =============  ==========

The specification allows 8 to 32 engines and asks for the count nearest 50,000
final instances. Every count in that range lands above 50,000, so we set
``NUM_ENGINES`` to 8. The next synthesis (run ``lead8``) gave 63,617 cells,
14,092 flip-flops and 300 clock gates, with 13,833 um2 of cell and macro area.

With eight engines, a workload that rotates over more than eight queues evicts
a context on most packets. The rotating-queue runs of the testbench measure
that case (+test=rx_rotate prints 408 Gb/s for 192-byte packets over 64
queues), and the write-back buffer keeps the chain correct (+test=rx_chain).
