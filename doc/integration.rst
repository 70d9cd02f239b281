Foamflower-PDMA integration notes
=================================

``pdma`` is a flat ASAP7 block of 337.284 by 87.21 um that sits between the
PCIe Gen5 x16 controller above its north edge and the packet buffer below its
south edge. It makes its own datapath clock from two PLL clocks and forwards
it to both neighbors, which switch rate with it. What is seen at the ports and
registers is fixed in the interface specification. A figure here that
names no run comes from run ``r20`` after its ECO, release 1.0's database,
whose netlist is that of run ``r19``. Run ``r27`` after its ECO in three
passes is the layout of release 1.2, on a core 21 sites wider than release
1.0's, which has not passed sign-off; the committed views come from it. The ECO
keeps long nets and the clock tree's wires as routed, sizes cells for setup
and slew, and repairs hold in shift through the clock gates as sign-off
times them.

Clocks
------

=====================  ============================  =============  ================================
clock                  source                        period         use
=====================  ============================  =============  ================================
``clk_g5``             port, PLL A                   941.176 ps     Gen5 rate
``clk_g4``             port, PLL B, asynchronous     1,882.352 ps   Gen4 and low-power rate
``host_clk``           inside, the rate mux          either rate    datapath
``host_clk_north``     output port                   as host_clk    PCIe controller
``host_clk_south``     output port                   as host_clk    packet buffer
``cfg_clk``            port, asynchronous            5 ns           register port
``scan_clk``           port                          10 ns          scan shift only
=====================  ============================  =============  ================================

``host_clk`` is made by a glitch-free mux next to the clock pins in the middle
of the west edge. Each rate clock has its own side with a kit clock gate, an OR
joins the two gated clocks, and a plain test mux after the OR puts
``scan_clk`` on the tree in scan. The two sides pass one token, so only one
gate is open at a time, and every phase at the mux output is a whole phase of
its source. ``rate_sel`` picks the rate (0 for ``clk_g5``) and may change at
any time. From the mux, an untapped trunk runs to the middle of the strip and
a fishbone spreads it to 16 taps, so the whole block sees one tree at both
rates. The measured tree is in the table below.

=========================================  ============  ============
``host_clk`` tree at SS, run ``r20``       fast          slow
=========================================  ============  ============
insertion from the clock pins, latest      374.0 ps      371.9 ps
skew                                       52.0 ps       53.1 ps
=========================================  ============  ============

The forwarded clocks each leave through one buffer, fed from the ungated tree
at the point whose arrival lies nearest the mean arrival at the block's
registers. The neighbors clock their registers from these ports. The port
budgets of the interface (45% of the period on the north edge and 40% on the
south edge, input and output delay outside the block) count from the mean
arrival of ``host_clk`` at our registers, and the registers on port paths sit
within 5% of the period of that mean. A neighbor therefore times its side
against the edge at the forwarded clock port, and adds the port's offset from
the mean, below, to its own tree's insertion.

======  ==================  ===============  ======  ==================  ===============  ======
corner  ``host_clk_north``  north registers  offset  ``host_clk_south``  south registers  offset
======  ==================  ===============  ======  ==================  ===============  ======
SS      373.8 ps            345.7 ps         +28.1   370.7 ps            346.5 ps         +24.2
TT      291.4 ps            272.6 ps         +18.8   288.7 ps            273.4 ps         +15.3
FF      247.7 ps            234.4 ps         +13.3   245.5 ps            235.1 ps         +10.4
======  ==================  ===============  ======  ==================  ===============  ======

The table gives the fast mode, from the clock pins, with the mean over the
registers that each edge's ports start or end on (run record "Interface timing
as closed"). In the slow mode every figure is 1.7 to 3.3 ps smaller and the
offsets are the same within 0.1 ps. The offsets are positive at every corner, because the
clock tree step puts each forwarded clock about 20 ps after the mean arrival
at SS. In shift the forwarded clock ports are outputs timed from
``scan_clk`` with a minimum output delay of 0, and the offset is their hold
margin. To keep it at FF the ECO gives both port buffers the slowest
threshold flavour, and the ECO's second route of the trunk made the taps
later, which together raised the offsets from +19.5 and +13.7 ps at SS on
run ``r16``.

Our budgets take a neighbor's capture edge to be our mean arrival. A neighbor
register clocked L after the port sees its edge L plus the offset after that
mean. It gains that much for setup on our outputs, and it must cover it with
its own delay for hold, since the minimum output delay is 0 and our outputs
change no earlier than their hold slack after the mean (46.3 ps on the north
edge and 30.6 ps on the south edge at FF). For example, a controller register
clocked 100 ps after ``host_clk_north`` at FF needs 100 + 18.9 - 46.3 = 72.6 ps
of hold delay on its side. The same holds the other way for its outputs, our
inputs.

Reset order
-----------

The block has three resets, each low active and asynchronous at its pin. What
each does alone and what the ports show is in the interface specification,
section Reset behaviour. Each enters through its own synchronizer, except that
``clk_rst_n`` also acts at once on the host hold as described next.

``clk_rst_n`` is the power-up reset of the rate mux and of the host domain.
From the pin's fall, and for as long as it stays low, ``host_hold`` is set and
the two clock-ok synchronizers are cleared without a clock, whatever the gates
of the rate mux are doing. Every ready and valid output therefore falls with
the pin, also at power-up when ``host_clk`` may stay stopped for all of
``clk_rst_n``. In mid-traffic the outputs fall asynchronously to ``host_clk``,
and a transfer in the cycle of the fall may be taken by one side only. A
neighbor must not rely on a clean last transfer then, and it must reset with
the block.

==========================================================  ==================================================
step after ``clk_rst_n`` falls                              when
==========================================================  ==================================================
``host_hold`` set, clock-ok synchronizers cleared, every    at the fall, without a clock, and held while the
ready and valid output low                                  pin stays low
``host_rst`` set, datapath cleared                          first ``host_clk`` edge after the fall
each side's clock-ok flag falls                             2 to 3 cycles of its own clock
both gates close, ``host_clk`` stops                        one cycle after a stop delay of 48 ``clk_g5`` or
                                                            24 ``clk_g4`` cycles from each side's reset
                                                            synchronizer
==========================================================  ==================================================

``clk_rst_n`` must stay low for 30 ns (16 ``clk_g4`` cycles) or more, and
``test_mode`` may change only while it is low. After it rises:

==========================================================  ==================================================
step after ``clk_rst_n`` rises                              when
==========================================================  ==================================================
each side's reset synchronizer releases                     1 to 2 cycles of its own clock
gates stay closed for the stop delay                        48 ``clk_g5`` or 24 ``clk_g4`` cycles, 45 ns
the side that ``rate_sel`` selects opens its gate           next cycle of that clock (a token pass first if
                                                            it is ``clk_g4``)
its clock-ok flag rises                                     after the gate has run 8 cycles
clock-ok synchronizer on ``host_clk``                       2 ``host_clk`` cycles
``host_rst`` falls                                          next ``host_clk`` edge
``host_hold`` falls, ports accept transfers                 one ``host_clk`` cycle after ``host_rst``
==========================================================  ==================================================

``host_rst_n`` resets the host domain alone while ``host_clk`` keeps running.
Its two-flop synchronizer sets ``host_hold`` and a cycle later ``host_rst``.
On release ``host_rst`` falls first and ``host_hold`` a cycle later, which
gives the 2 to 3 cycles from the pin's fall to the outputs' fall and the 3 to 4
cycles from its rise to theirs. ``cfg_rst_n`` resets the register port alone,
and a reset bridge keeps each side's end of the handshake in reset until the
other side has seen it.

A power-up sequence that works is: hold all three resets low, start both
PLLs, set ``rate_sel``, release ``clk_rst_n`` at least 30 ns after both clocks
run, then release ``host_rst_n`` and ``cfg_rst_n``. The driver then programs
CONTROL and posts blocks. The neighbors see ready and valid low from the first
moment ``clk_rst_n`` is low.

Rate switch
-----------

The rate changes with ``rate_sel`` alone, under traffic and without software.
Both rate clocks must run from the change until ``host_clk`` runs on the new
clock, since each side of the mux needs its own clock to close its gate, pass
the token or take it. By the RTL the switch takes the steps below, at most
four cycles of each clock, or 11.3 ns in either direction.

=========================================================  ==============================
step                                                       time
=========================================================  ==============================
``rate_sel`` through the old side's synchronizer           1 to 2 cycles of the old clock
old side's enable falls, its last pulse is on that edge    1 cycle of the old clock
old side passes the token                                  1 cycle of the old clock
token through the new side's synchronizer                  1 to 2 cycles of the new clock
new side's enable rises                                    1 cycle of the new clock
first pulse of the new clock at ``host_clk``               1 cycle of the new clock
=========================================================  ==============================

``host_clk`` stays low for more than 1.88 ns when it switches to ``clk_g5``
and more than 5.2 ns when it switches to ``clk_g4``, and no phase is shorter
than half a ``clk_g5`` period (470.6 ps). The rate-switch bench run switches
both ways five times under full traffic, and its shortest phase is 470 ps with
no packet lost, repeated or reordered. The neighbors see the same phases on
the forwarded clocks and must accept them. No register or state is lost, and
the register port on ``cfg_clk`` is not affected.

Timing through the rate mux
---------------------------

The synchronizers, stop delays and gate enables of the two sides run on
``clk_g5`` and ``clk_g4`` in both modes, since the unused clock is stopped at
its OR input by a clock sense rather than by case analysis. Each of their paths
is therefore timed the same way in fast and in slow.

The run record "Rate mux paths in the fast and slow modes" lists every timing
check on a cell of the clock unit, and every endpoint that a register of the two
rate sides reaches, paired with each startpoint in its fan-in: 207 pairs timed
for setup and 222 for hold, at SS, TT and FF in both modes. Every pair has the
same state in fast as in slow, and every timed pair is met. The only untimed
checks are 30 hold checks, untimed in both modes, where a crossing or an asynchronous
input has a hold false path. So no path through the select synchronizers, the
rate gates or the ``host_clk`` mux closes in one mode only.

Interface timing
----------------

The port budgets are input and output delays outside the block, counted from
the mean arrival of ``host_clk`` at the registers, with minimum delays of 0.
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs drive 4 fF.

=====  ===============================  ===============================  =============
edge   ports                            budget, fast / slow              clock
=====  ===============================  ===============================  =============
north  ``wr_ rd_ cpl_ db_``             45%: 425 ps / 847.1 ps           ``host_clk``
south  ``rx_ tx_``                      40%: 376.5 ps / 753 ps           ``host_clk``
west   ``cfg_``                         2.5 ns                           ``cfg_clk``
west   ``scan_``                        30%: 282.4 ps / 564.8 ps         ``host_clk``
=====  ===============================  ===============================  =============

In shift every port has 30% of the ``scan_clk`` period. ``rate_sel`` and the
resets are asynchronous, each bounded to one period of the fastest clock it
meets, with no hold check. The worst slack at the ports as closed is below, in
ps, for the fast mode and the worst of the three corners (run record
"Interface timing as closed", which has every mode and corner).

=====  ===============================  ===========  ==========  ============  ===========
edge   ports                            input setup  input hold  output setup  output hold
=====  ===============================  ===========  ==========  ============  ===========
north  ``wr_ rd_ cpl_ db_``             43.3 (SS)    11.1 (FF)   98.5 (SS)     46.3 (FF)
south  ``rx_ tx_``                      38.3 (SS)    5.9 (FF)    128.2 (SS)    30.6 (FF)
west   ``cfg_``                         2,142.3      30.3        2,336.2       41.7
west   ``scan_``                        405.0        11.7        445.7         45.0
=====  ===============================  ===========  ==========  ============  ===========

Every port path meets its budget in every mode and at every corner. The
thinnest is shift hold at FF from ``rx_data[10]``, +1.4 ps.

Register port
-------------

The register map, the access rules and the CONTROL and STATUS fields are in
the interface specification, section Registers. The port is a
request/acknowledge pair on ``cfg_clk`` with a 2.5 ns budget either side. An
access to a host register crosses to ``host_clk`` and back and takes about ten
``cfg_clk`` cycles. One access is in flight at a time.

Scan
----

Scan shifts 16 chains with ``test_mode`` and ``scan_en`` at 1 and
``scan_clk`` at 100 MHz. ``test_mode`` puts ``scan_clk`` on the host tree,
after the rate mux, and on the ``cfg_clk`` tree, and it bypasses the reset
synchronizers so that the reset pins act directly. ``scan_en`` selects every
scan input and opens every clock gate. The 128 flip-flops of the
synchronizers and of the rate mux, which run on ``clk_g5`` and ``clk_g4``, are
not scanned. Those two clocks need not run for the shift.

The chains below are those of runs ``release``, ``r16``, ``r17``, ``r18`` and
``r19`` (the same netlist and placement, so the same stitch); after the tree the order within
each chain follows the clock leaves, with the same lengths, latch, first and
last flip-flops. Each scan input is fed from the QN of the flip-flop before
it, so a bit leaves a chain inverted once for every flip-flop: true from
chains 0 to 13, inverted from chains 14 and 15.

=========  ==========  ============  ==============  ====================================
chains     flip-flops  shift cycles  lockup latches  note
=========  ==========  ============  ==============  ====================================
0 to 13    972 each    972           none
14         971         971           1               the one tree change, between the
                                                     register port's 56 ``cfg_clk``
                                                     flip-flops and the host tree
15         971         971           none
all 16     15,550                    1
=========  ==========  ============  ==============  ====================================

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and every
``scan_out`` is driven by a buffer beside the chain's last flip-flop. The scan
ports have 30% of the ``scan_clk`` period as input and output delay in shift.
The scan shift simulation of the routed netlists of runs ``final``,
``release``, ``r16``, ``r17``, ``r18`` and ``r19`` passed on all 16 chains
over 1,052 cycles. Shift setup and hold are met at every corner (hold
+3.6 ps at FF on run ``r19``). Capture (``test_mode`` 1, ``scan_en`` 0) is not a mode of the
constraints, so its timing has not been analysed.

Pins
----

The controller's ports are on the north edge, the packet buffer's on the
south edge, and the clocks, resets, register port and scan ports on the west
edge. The east edge has no pins. North and south pins alternate between M5
and M7, west pins between M4 and M6. The figures below are those of the run
record "Pins by edge" on the database of run ``r20`` after its ECO.

=====  =====  ====================  ==============================================================
edge   pins   layers                zones, west to east (north, south) or south to north (west)
=====  =====  ====================  ==============================================================
north  1,563  859 on M5, 704 on M7  ``wr_`` 650, ``rd_`` 130, ``host_clk_north``, ``db_`` 132,
                                    ``cpl_`` 650
south  1,086  567 on M5, 519 on M7  ``rx_`` 541, ``host_clk_south``, ``tx_`` 544
west   115    96 on M4, 19 on M6    ``scan_`` 33, resets, ``rate_sel`` and ``test_mode``, four
                                    clocks, ``cfg_`` 73
=====  =====  ====================  ==============================================================

Pins on one layer are at least 0.384 um apart (8 tracks of M5, 6 of M7). The
north edge carries 4.64 pins per um. At the specification's pin step (one M5
track in five and one M7 track in four) it has 2,721 slots, of which the pins
take 57%. At the step that the pin placer used it has 1,755, and the pins take
89%, so the edge has room for about 190 more pins at the present spacing.
Within a zone the placer puts each pin next to its logic, so bus bits are not
in index order, and the neighbors take the order from the final DEF. ``host_clk_north`` leaves at 168.4 um, the middle of the north edge,
and ``host_clk_south`` at 203.9 um, between the receive and transmit zones.

.. figure:: pictures/pdma_north_pins.png

   The north edge 5 um either side of ``host_clk_north`` (run ``r20``):
   ``rd_`` pins, mostly outputs, to the west and ``db_`` inputs to the east,
   in turn on M5 and M7, above the port registers.

Power
-----

Sign-off's power check runs the bench's sustained workload on the final
netlist at TT with extracted parasitics. On the database of run ``r19``
after its ECO the block takes 77.51 mW, of which the eight SRAMs take
50.70 mW (65.4%). Each
SRAM's figure is the power of its Liberty view on the workload plus the 3 mW
per SRAM that the specification sets as an estimate, since the kit's SRAM
views are typical-only. The table is from the run record "Power on the workload
by SRAM".

==============================  ============================  ==========  ========
SRAM                            use                           power (mW)  share
==============================  ============================  ==========  ========
``fakeram_256x64``, four        block rings                   5.98 each   7.7% each
``fakeram7_128x64``             address table                 5.98        7.7%
``fakeram7_256x32``             reclaim counters              5.98        7.7%
``fakeregfile_128x64``          read tags, two ports          8.83        11.4%
``fakeram7_64x256``             descriptor store              5.98        7.7%
all eight                                                     50.70       65.4%
standard cells                  clock network 11.59 mW,       26.81       34.6%
                                flip-flops 10.35 mW, logic
                                4.88 mW
all                                                           77.51       100%
==============================  ============================  ==========  ========

The SRAM views give the same power whatever the traffic, because they charge
every clock edge. The static IR drop at this power is 2.60% (18.2 mV) on VDD,
within the specification's 3% for this block. That limit is the block's share,
and the drop of the chip's grid down to the M7 pins adds to it.

Hand-off views
--------------

``make views RUN=r27 VARIANT=eco3`` builds the views of the final database into
``build/views``, and ``make views-update`` copies those that are committed
into ``views/``: the abstract, the pin order, the constraints of each mode,
a pair of timing models for each mode and corner, and the sums of the
netlist, GDS and SPEF. The models and the GDS are described below. Their
figures were first taken on release 1.0's database (run ``r20`` after its
ECO) and agreed within 0.1 ps on release 1.1's. The committed views come
from run ``r27``, release 1.2's layout; in its fast
models the earliest clock-to-output lies up to 275.4 ps before the latest
at SS and 193.3 ps at FF, and the late rise at ``host_clk_north`` comes
346.2 ps after ``clk_g5`` at SS and 231.5 ps at FF.

Timing models
~~~~~~~~~~~~~

Each mode and corner has a pair of Liberty models,
``lib/pdma_<mode>_<corner>_late.lib`` and ``lib/pdma_<mode>_<corner>_early.lib``
(libraries ``pdma_fast_SS_late``, ``pdma_fast_SS_early`` and so on). The late
model is the one that ``write_timing_model`` writes, with the forwarded clock
arcs added. The early
model has the same pins, arcs and checks, but each clock-to-output table comes
from the shortest path to the output instead of the longest, and each
forwarded clock table from the earliest arrival. A parent reads the late model
for its late (setup) analysis and the early model for its early (hold)
analysis. In OpenSTA this is done as follows (or with ``-liberty_max`` and
``-liberty_min`` of ``define_scene``).

.. code-block:: tcl

   read_liberty -max views/lib/pdma_fast_SS_late.lib
   read_liberty -min views/lib/pdma_fast_SS_early.lib

A single model would give the latest clock-to-output to both analyses.
The table gives, for each model pair, how much earlier the earliest
clock-to-output of an output can be than its latest, which is how optimistic a
parent's hold check against such a model would be (run ``r20``). The setup and hold arcs
of the inputs are the same in both models, the worst requirement over the
block's paths, so a parent's checks at our inputs are as before. Neither model
includes the block's OCV derates, which the parent applies.

======  ============================  ============================
corner  fast, earliest before latest  slow, earliest before latest
======  ============================  ============================
SS      264.3 ps                      265.2 ps
TT      200.9 ps                      201.5 ps
FF      165.6 ps                      166.1 ps
======  ============================  ============================

Forwarded clocks
~~~~~~~~~~~~~~~~

In every model ``host_clk_north`` and ``host_clk_south`` have a positive-unate
combinational arc from the rate clock of the mode (``clk_g5`` in the fast
models, ``clk_g4`` in the slow ones). Its tables are the block's own clock
arrival at the port and slew there, against the total load on the port, from
the model pin's capacitance alone up to 92.16 fF. A parent that propagates its
clocks therefore sees the rate clock at the neighbors' registers with our
insertion and its own delay added, early from the early model and late from
the late one. A parent can instead name the forwarded clocks as generated
clocks on the instance's pins, whose source latency then runs through the arc.

.. code-block:: tcl

   create_generated_clock -name host_clk_north -source [get_ports clk_g5] \
     -master_clock clk_g5 -divide_by 1 [get_pins u_pdma/host_clk_north]
   set_propagated_clock [get_clocks host_clk_north]

The arcs carry the insertion below, in ps, for the fast mode with no load on
the ports beyond the model's pins (run ``r20``). The rise is the port's rising edge after
the rising edge at ``clk_g5`` and the fall likewise.

======  ==================  ===========  ==========  ===========  ==========
corner  port                rise, early  rise, late  fall, early  fall, late
======  ==================  ===========  ==========  ===========  ==========
SS      ``host_clk_north``  340.6        357.7       363.4        384.6
SS      ``host_clk_south``  337.5        354.6       361.3        382.3
TT      ``host_clk_north``  269.6        282.3       284.6        301.2
TT      ``host_clk_south``  266.9        279.7       281.0        297.5
FF      ``host_clk_north``  231.6        242.1       242.6        256.5
FF      ``host_clk_south``  229.4        239.8       238.7        252.6
======  ==================  ===========  ==========  ===========  ==========

The figures are taken without sign-off's derates, as the models are, and the
late rise is 16, 9 and 6 ps below the figures of the table in section Clocks
at SS, TT and FF. In the slow mode, from ``clk_g4``, every figure is 0.5 to
2.8 ps smaller. The fall arrives about 27 ps later than the rise at SS, which
shortens the low phase at the ports to about 444 ps, as given under Open items.

Checks
~~~~~~

``tests/views/check_model.tcl``, given both models of a pair, holds every
setup and hold requirement, every latest and earliest clock-to-output and the
forwarded clock insertion to the block's own figures within 0.5 ps. All six
pairs pass with differences of at most 0.009 ps (run ``r20``). A single
late model read for both analyses fails the same check, with 1,271 earliest
figures up to 258.7 ps late and no insertion at the forwarded clock ports. ``tests/views/check_parent.tcl`` times a parent
(``tests/cases/views_parent.v``) with two packet buffer registers on
``host_clk_south``, one capturing ``tx_valid`` and one launching ``rx_valid``.
For every pair, the registers are clocked by the rate clock through the arc,
the hold check at the parent takes the earliest clock-to-output and the late
insertion, the setup check the latest and the early insertion, the hold
requirement of ``rx_valid`` is the block's, and a generated clock on the pin
gives the same latency.

GDS
~~~

The flow writes its creation and modification dates into the BGNLIB record
and every BGNSTR record of the GDS, so the sum of its GDS changes with every
build. The GDS view (``build/views/pdma.gds``) is the flow's GDS with these
dates set to zero, as KLayout writes them when told to leave out timestamps.
Every other byte is the flow's. ``tests/views/check_gds.py`` compares the two
streams record by record, reads both in KLayout as the same layout, and
writes a second copy with the same SHA-256. ``views/checksums.txt`` gives the
sum of this GDS, which a rebuild of the views from the same layout repeats.
A second merge of the GDS from the final DEF of run ``r20`` had another sum
than the flow's GDS, and the same sum once its dates were cleared.

Open items
----------

Sign-off of run ``r20`` after its ECO passed every check, and so did the
release bars (``--release``, 30 checks passed). Two of the
specification's targets are still missed, each measured by the project's
scripts on that database.

=====================================  ===============================  ==============================================
item                                   figure                           cause and state
=====================================  ===============================  ==============================================
``host_clk`` insertion                 374.0 ps fast, 371.9 ps slow     against 350 ps. The trunk and fishbone take
                                                                        about 180 ps of a 130 ps budget, 5 to 10 ps
                                                                        more than after a full route, since the ECO
                                                                        routes the trunk again with jogs to M5.
shortest ``host_clk`` phase at the     443.5 ps low at SS               against 470 ps. The tree's cells fall slower
ports, gate level                                                       than they rise. A trunk carrying the clock
                                                                        inverted came to 464.1 ps (run ``r21``) but
                                                                        failed sign-off; three attempts missed.
=====================================  ===============================  ==============================================
