Trial placement at full size
============================

The first placement (run ``trial_measured``, 16 engines, the receive unit as
first written) missed the 941 ps period by 414 ps, with 996 ns of total
negative slack. The worst path ran from the reclaim unit's return queue into
the engines' block registers::

    Startpoint: u_rx.u_reclaim.waiting[1]$_SDFF_PP0_
    Endpoint: u_rx.u_alloc.g_engine[12].u_engine.first_block[35]$_DFFE_PP_
    wns max -413.86

Before the next run, the receive unit's deepest paths were shortened (its
ring appends, read-ahead shifts and engines' view of an append now take effect
one cycle later), the engine count went down to 8 (see the engine-count
record), and ``ADDER_MAP_FILE`` was left empty, because the stock map turns
every adder into a ripple of half and full adder cells. The next placement (run ``trial_spread``) met the period with 22.9
ps to spare. Its worst endpoints were the transmit slot table's parts counters::

    u_tx.u_slots.parts_left[40][2]$_DFFE_PP_/D   887.74  864.86   22.88 (MET)

Run ``base`` repeated it with the final transmit and receive RTL and the scan
flip-flops swapped in before placement. It is 28.3 ps short, inside the 47 ps
(5% of the period) allowed at this stage, with 0.29 ns of total negative slack
over nine engine pointer bits and one credit counter bit::

    u_rx.u_alloc.g_engine[2].u_engine.pointer_address[34]$_DFFE_PP_/D   882.81  911.12  -28.31
    u_tx.u_packets.credits[6]$_SDFF_PP0_/D                               887.83  906.81  -18.98

=================  ==============  ==============  ========
run                WNS (ps)        TNS (ns)        engines
=================  ==============  ==============  ========
trial_measured     -413.9          -996.2          16
trial_spread       +22.9           0               8
base               -28.3           -0.29           8
=================  ==============  ==============  ========

Not checked at this stage: the clock tree, hold after the tree, routing and
the slow and shift modes' slack (their constraints were checked for
completeness only). The floorplan check failed on ``base`` because the 312 x
78 um strip starts at 59.5% utilization once the scan flip-flops are in (59.7% in a
later run with the final transmit RTL), above the specification's 53%.
