Foamflower-PDMA design review
=============================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets, and the fixes below are now in the specification.
R15 to R17 came from a second reading of the fixed plan, and each of their
failing cases held against it. R18 to R52 are faults and cases found later, by the
bench, the gate-level runs, the model of the allocator as built and the
sign-off of the routed layout, each with the test or run that covers it.
The cases were worked with the 16 engines of the plan. They hold in the
same way with the 8 engines now built, and the bench runs them at that
count.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 31 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A 1,500-byte packet ends with beat 23, but its header left in cycle 5
       without the length. A 2,100-byte packet in a 2 KB buffer is found too
       long only at beat 31, after most of it is in host memory.
     - high
     - ``rx`` carries the length with the first beat, and an oversize packet
       is dropped before any write. Data starts at offset 64 and the link
       header is written last.
     - ``+test=rx_drops`` (oversize packets), and the bench's header-order
       check in every run
   * - R2
     - An unbound queue's context is two words of a single-port table behind
       input and output registers. It loads in cycle 5, and ``wr_valid``
       rises in cycle 8.
     - high
     - The queue number goes from the pins into the table's address register,
       and the table output feeds the engines without a register. The first
       request leaves in cycle 5.
     - ``+test=latency`` (5 cycles, limit 7), and ``slack`` in fast at SS
       once routed
   * - R3
     - With 64-byte packets over 17 queues and 16 engines, queue 0 is evicted
       by queue 16 and arrives next. Its write-back and its reload meet on the
       table port, and a buffer is written twice.
     - high
     - A four-entry write-back buffer, searched by the engine compare, writes
       evicted contexts back in free port cycles. A context taken back leaves
       the buffer and its writes are cancelled.
     - ``+test=rx_chain`` (64-byte packets over 9 to 16 queues), and the
       allocator model in ``make model``
   * - R4
     - With 4 KB buffers every packet ends a block. A burst of 64-byte
       packets every 2 cycles finds the single read-ahead block still
       refilling and drops packets while the ring holds blocks.
     - medium
     - Buffers are 256 B to 2 KB, each engine reads two blocks ahead, and the
       ring head moves only when a block is used. Engines with a packet in
       cycle 2 or 3 refill first.
     - ``+test=rx_chain`` (bursts of 64-byte packets on 2 KB buffers)
   * - R5
     - A 16-descriptor batch is four beats and eight writes of the
       single-port descriptor store, shared with the fetcher's reads, so
       ``cpl_ready`` falls and packet completions wait.
     - medium
     - A staging queue of two beats feeds the store, the fetcher's reads take
       the free cycles, and ``cpl_ready`` falls only when the queue is full.
     - ``+test=tx_cases`` (back-to-back batches under load),
       ``+test=workload`` (520.4 Gb/s transmit)
   * - R6
     - A Completer Abort on the ninth completion of packet 103 leaves it
       without a last beat. Packets 104 to 115 wait behind it in sequence
       order, and their credits never return.
     - high
     - A beat with ``tx_last`` and ``tx_abort`` closes the packet, and the
       packet buffer drops it and returns its credit.
     - ``+test=tx_cases`` (error completions), ``+test=random`` seeds 1 and
       2
   * - R7
     - With 2 KB buffers and one posted block, packet 2 takes the block's
       second buffer, but its next-hop lies in a block not yet posted. The
       driver follows a dead header.
     - high
     - A packet is accepted only when its own buffer and the next one are
       both known.
     - ``+test=rx_drops`` (a ring that runs dry), ``+test=rx_rotate`` (every
       ring dry), and the ownership model
   * - R8
     - ``clk_rst_n`` asserted 100 ps after a ``host_clk`` edge clears an
       enable asynchronously and gives a 270 ps high phase. ``host_rst_n``
       reaching synchronous resets without a synchronizer lets ``rx_ready``
       accept a beat that is then cleared.
     - high
     - Each reset enters through a synchronizer and acts at one edge. Ready
       outputs drop a cycle before the datapath clears. ``clk_rst_n`` resets
       the host domain first and stops the mux gates 45 ns later.
     - ``+test=reset_clk``, ``+test=reset_host``, ``+test=rate_switch``,
       ``crossings`` (passed on the databases after the clock tree of runs
       ``base`` and ``fix``) and the four-state reset simulation (104 checks
       passed)
   * - R9
     - After a completed write both handshake toggles are 1. A host reset
       alone clears one of them, so the write is done again after release
       and a read in the first cycle after is answered with stale data. A cfg
       reset alone fails the same way in reverse.
     - high
     - Reset bridges pass each reset to the other side, both toggles and
       their synchronizers reset when either side does, and an access during
       a host reset completes at once with a defined value.
     - ``+test=reset_host``, ``+test=reset_cfg``, and ``crossings`` (passed
       after the clock tree of runs ``base`` and ``fix``)
   * - R10
     - A spine fed from the mux at the west edge and tapped along 300 um
       clocks the west taps about 100 ps before the east ones. That is over
       the 80 ps skew target, and port registers at the two ends fall outside
       the 47 ps window about the mean.
     - high
     - An untapped trunk to the middle of the strip, then a symmetric
       fishbone with each tap at equal wire length from the mux.
     - skew and insertion script at both rates: 60.5 ps of skew after the
       clock tree of run ``fix``. ``clocks`` on a routed run is still to be
       run
   * - R11
     - 100-byte packets rotating over 64 queues miss each time and cost four
       table port cycles each, so ``rx`` moves half a beat per cycle. The
       1,500-byte workload does not show it.
     - medium
     - The specification counts table port cycles per packet (one bound,
       four on a miss) and states that packets of three data beats (129
       bytes) and longer keep full rate while queues rotate.
     - ``+test=rx_rotate`` (408.1 Gb/s at 192 B, 274.2 at 129 B, 217.6 at
       100 B)
   * - R12
     - Two LVT AO22 stages for the muxes take about 75 ps at SS, and an LVT
       tree of this size about 300 ps, which gives about 375 ps of insertion
       against 350.
     - medium
     - SLVT for the mux, the trunk and the clock buffers, with a budget of
       60 + 130 + 130 = 320 ps.
     - skew and insertion script: 424 ps of insertion after the clock tree of
       run ``fix``, over the 350 ps target (the trunk and fishbone take 178
       to 190 ps against 130), with 7.6% SLVT instances
   * - R13
     - About 10,300 flip-flops at 0.36 um2 take 57% of the cell area that a
       300 by 75 um core at 53% leaves after the macros.
     - low
     - The outline is set at 53% from the synthesized area with plain
       flip-flops, 14,591.5 um2 on the frozen RTL (core 332.154 x 82.89 um).
     - floorplan check (utilization) in CI, at 52.998% on the final outline.
       The 312 by 78 um strip failed it at 59.5%, and later RTL failed it at
       53.09% and 53.05% on the earlier cores of 331.236 and 331.83 um.
   * - R14
     - The mux's shortest phase is half a ``clk_g5`` period, 470.6 ps, so the
       470 ps limit leaves 0.6 ps for duty-cycle distortion in the tree.
     - low
     - None. The rate-switch run measures the logic with ideal clocks, and
       sign-off's pulse-width slack covers the tree. The specification notes
       the margin.
     - ``+test=rate_switch`` (470 ps), and ``make rate-switch-gate`` with
       the SDF delays of run ``final``, which fails: the tree's cells fall
       slower than they rise, and the low phase at ``host_clk_south`` is
       445.3 ps at SS (listed in ``signoff/pending``)
   * - R15
     - With 16 transmit doorbells queued, ``db_ready`` waits for a batch read,
       the read waits for a tag, and tags come back only with completions.
       Those cannot pass the stalled posted doorbells on the link, and the
       link deadlocks.
     - high
     - At most 16 transmit doorbells are outstanding, the driver reads the
       consumed count in TX_DOORBELLS_DONE, and a 17th is dropped with STATUS
       bit 2. ``db_ready`` never waits for a read.
     - ``+test=tx_cases`` (17 doorbells, and doorbells while the read lane is
       blocked)
   * - R16
     - One read per packet crosses a 4 KB boundary or exceeds the maximum read
       request size, for example 1,500 bytes at 0x10000E00, or a 256-byte
       batch at 0xF80.
     - high
     - Each read is split at each multiple of ``max_read``, each part takes
       one tag, and ``tx_last`` is set only when all parts have arrived.
     - ``+test=tx_cases`` (reads split at ``max_read`` and at 4 KB
       boundaries)
   * - R17
     - A sequence bit per packet or per pass cannot tell a stale link header
       from a new one. With 2 KB buffers and blocks A and B, A is freed early
       and reused, and packet 4 lands where packet 0's header still reads the
       same bit.
     - high
     - The filled bit is 1 in all headers, and the driver clears it before
       it posts a block or frees a buffer.
     - ``+test=rx_chain`` (blocks over several passes), the bench's
       stale-header check in every run, and the ownership model without the
       clear
   * - R18
     - When the ``host_clk`` mux stays stopped for all of ``clk_rst_n``, the
       host domain leaves power-up without a reset. For up to two cycles after
       ``host_clk`` first starts it can present valid requests at its ports,
       before the clock-ok flags reset it.
     - high
     - While ``clk_rst_n`` is low and outside test mode, the host hold is set
       asynchronously and the clock-ok synchronizers are cleared, whatever
       the gate enables hold, so the host domain is held until its own reset
       has run.
     - ``+test=power_cycle``, the four-state reset check from the start
       ``stopped``, and ``gatesim`` from its random starts
   * - R19
     - In ``+test=rx_burst`` a ring read granted to queue 8 just ahead of a
       burst of queue 4 waits three cycles for its ring memory, queue 4's
       refill is granted only after it, and queue 4's fourth packet is
       dropped although its ring holds the block.
     - high
     - An engine whose queue has a packet in cycle 2 or 3 takes the ring read
       request over a held read of another queue. The held read issues if
       its memory is free in that cycle, and otherwise is answered without a
       block so that its engine asks again.
     - ``+test=rx_burst`` and ``+test=rx_refill``, and the allocator model
       as built (``allocator_rtl_burst_drop``, with the takeover switched
       off as ``allocator_rtl_burst_drop_no_takeover``)
   * - R20
     - A ring read that waits at a busy memory while its queue is evicted,
       bound again and popped through a whole tag period lands a slot that no
       longer holds a block (model case ``allocator_rtl_stale_read``, with
       ring slots counted modulo 4).
     - medium
     - Release 1.0 kept it as a listed miss. Release 1.1 fixes it by a
       functional ECO (R46): a held read is cancelled when a pop of its
       queue takes its slot.
     - ``+test=rx_rotate +then=rx_stale_read``, which fails on release
       1.0's RTL and netlist, and ``make model``
       (``allocator_rtl_stale_read``, ``allocator_rtl_stale_read_16``)
   * - R21
     - An allocator clock gate's clock pin hangs on the tap tree above the
       registers it gates, while its enable comes from a register behind
       another gate and its tree. On run ``fix`` the enable lost 138 ps of
       the cycle, and every setup miss after routing ended on a gate enable.
     - high
     - Every gate is copied per cluster of at most 16 registers within 30 um
       and drives them directly, so every register is one gate below the tap
       tree (run record "Clock gates at the leaves of the host tree").
     - ``slack`` (setup, fast at SS) on run ``final``: -26.7 ps from
       -51.7 ps, still on gate enables, now from the address table's read
       data (listed in ``signoff/pending``)
   * - R22
     - In shift the ``cfg_clk`` registers run from the ``cfg_clk`` tree and
       the rest from the ``host_clk`` tree. A delay chain sized at SS
       balanced them and missed hold by 53.9 ps at FF.
     - high
     - The scan clock of the ``cfg_clk`` test mux is taken from the nearest
       host tap, so in shift both trees share the trunk and fishbone, and the
       chain is gone.
     - ``slack`` in shift at SS, TT and FF on run ``final``: no path
       between the trees misses
   * - R23
     - The host reset input ``host_rst_n`` missed hold by 63.7 ps in shift,
       since the flow's constraints left it untimed for hold and the repair
       never saw it.
     - medium
     - The flow's constraints time ``host_rst_n`` hold as shift does, with
       its minimum input delay at the mean register arrival.
     - ``slack`` in shift on run ``final``: ``host_rst_n`` is met. The
       register port inputs now miss by up to 106.5 ps at SS (listed), which
       ``flow/scripts/eco_shift.tcl`` repairs in the ECO
   * - R24
     - Port input buffers were placed up to 142.6 um from their pins and
       drove the long wire, which gave the worst slews (426.7 ps against
       320 ps at SS).
     - medium
     - After global placement each input buffer moves to its pin, and
       repair aims 15% inside the slew and capacitance limits.
     - ``electrical`` on run ``final``: 1 pin at 327 ps, from 16 (listed)
   * - R25
     - Synthesis merged and packed 722 registers under other registers'
       names, so sign-off's ``rtl`` check could not pair them, and keeping
       the names took the frozen outline over 53%.
     - medium
     - Synthesis keeps the names, and the outline is derived again from the
       synthesized area of the RTL with both fixes (specification, Area and
       outline), 6,163 sites, 52.995%, die 29,400.4 um2.
     - ``rtl`` on run ``final`` (passes), the floorplan check in CI
   * - R26
     - The ECO's incremental route stopped on DRT-1231 at an unchanged
       flip-flop's scan enable pin, so the ECO routed afresh and moved the
       repaired paths again.
     - medium
     - New and resized cells keep a free site on each side, the ECO unroutes
       only the nets it touched, and on DRT-1231 it also unroutes the
       blocked cell's nets and routes again.
     - ``make eco`` on run ``final``: the route stopped again on
       DRT-1231, at a flip-flop with no edited cell near it, and the loop
       failed to read the pin's name (fixed at commit d553be6); the cause
       is R29
   * - R27
     - The 96 ps of the rate mux and gates at the root, and a trunk and
       fishbone of about 185 ps, put ``host_clk`` insertion at 408 ps against
       350 ps.
     - medium
     - Clock gates at the leaves took out the gated subtrees and most
       balancing buffers, and the ECO sizes the root and trunk cells where a
       larger one lowers the latest arrival.
     - ``make report-clock`` on run ``final``: 360.6 ps, from 408.0 ps
       (listed)
   * - R28
     - The top row above the descriptor store was fed over 4.8 um of M5 from
       one side, under the clock buffers of tap 9, which gave a static drop
       of 2.92% against 3%.
     - medium
     - The macro halo of the power grid is 1 um at the top of the descriptor
       store and the bottom of the tag store, so the nearest M6 strap joins
       the core straps there (specification, Power grid).
     - ``ir`` on run ``final``: 2.51%, peak now above ring memory 2
   * - R29
     - In its incremental mode the detailed router builds a kept net's pins
       from the wire ends inside each routing window and keeps only the
       access points in that window. A kept wire that ends on a window's
       edge over a pin whose access points lie in the next window stops the
       route (DRT-1231), whatever the edits were.
     - high
     - The ECO also reroutes every kept net with a wire point on the edge
       of a window of the router's first three iterations inside one of its
       pins (156 nets on run ``final``), and cells that only change
       threshold flavour keep their wires (run record "Closure of the
       routed layout, class by class").
     - ``make eco-route`` on run ``final``: no DRT-1231, 2,585 violations
       after the first iteration and none after the sixth
   * - R30
     - The ECO sessions did not bar the project's dont-use cells, so
       ``repair_design`` buffered a clock gate enable net with an
       ``HB1xp67`` hold buffer (268 ps of slew), and sign-off of the ECO's
       database read -131.2 ps of setup.
     - high
     - ``eco.tcl`` and ``eco_shift.tcl`` call ``set_dont_use`` with the
       flow's list, as every flow stage does.
     - the ECO session on run ``final`` up to ``repair_design``: 16
       buffers of allowed cells, setup -19.2 ps there; the whole ECO was
       not run again
   * - R31
     - A net that the ECO changes loses its extracted parasitics and has
       no wire in the session (EST-0027), so the session reads slack that
       the routed database does not have (+9.8 ps against -131.2 ps), and
       its shift session reported 16 hold misses where sign-off finds 33
       to 48.
     - high
     - Open. Placement estimates under the extraction stop
       ``repair_design`` (EST-0104).
     - whole sign-off of run ``final`` after its ECO (listed)
   * - R32
     - The scan chains were stitched by location before the clock tree, so
       most scan inputs were fed from another clock leaf, and 3,765 of the
       tree step's 8,674 hold buffers stood before a scan input.
     - medium
     - After the tree the chains are ordered by clock leaf within each run
       of one tree and edge (``flow/scripts/scan_reorder.tcl``).
     - run ``reorder`` at the tree step: 6,376 hold buffers; run
       ``release`` through routing

   * - R33
     - In shift the register port took ``scan_clk`` through the ``cfg_clk``
       test mux from a leaf of the nearest tap and then the whole
       ``cfg_clk`` tree, about 160 ps after the host registers, so its
       inputs and the crossings into it from the host tree missed hold
       (-106.7 ps at SS on run ``release``). The flow, which times the fast
       mode, never saw those paths.
     - high
     - After the tree the mux's scan input moves to the host tree net whose
       arrival brings the register port nearest the mean host arrival, and
       the flow's constraints hold the register port inputs as shift times
       them (run record "Register port scan clock, setup margin and a
       sizing ECO").
     - run ``r16``: the register port takes ``scan_clk`` 9 ps after the
       mean host arrival; shift hold met at SS and TT, -0.4 ps at FF (R37)
   * - R34
     - Detailed routing and extraction took 39 ps on run ``release`` from
       the clock gate enable paths that global routing had left at its 20 ps
       margin.
     - medium
     - The setup repairs from the tree on aim 40 ps beyond the limit, and
       hold repair runs on its own with 20 ps, since a 40 ps guard left a
       scan input's hold short.
     - run ``r16``: +40.3 ps at global route, -25.0 ps after routing and
       extraction, met at sign-off after the ECO's sizing (listed as a
       weakness: the loss grew to 65 ps)
   * - R35
     - The ECO's sessions crashed in the global router's callback on the
       first master swap of ``repair_timing`` (signal 11 in
       ``grt::GlobalRouter::addDirtyNet``) unless a buffer had been inserted
       before.
     - high
     - The ECO sets up the global router on the routed database before its
       repairs.
     - ``make eco`` on a copy of run ``release`` (run ``ecotest``) and on
       run ``r16``: no crash
   * - R36
     - Cells that the ECO resizes move, and the nets that it routes again
       can come out longer or on lower layers than the extracted wires that
       its sizing was judged with: on run ``ecotest`` a clock gate enable
       net went from 48.7 ps of wire and 180 ps of slew to 84.6 ps and
       268 ps, and the path from +35.5 ps in the session to -24.2 ps at
       sign-off.
     - high
     - Open. A second ECO pass repairs what the first pass's route took
       (``make eco ECO_FROM=eco ECO_VARIANT=eco2``); on run ``ecotest`` it
       read the -24.2 ps that sign-off read and sized it to +10.2 ps, and
       was stopped before its route. ``make signoff`` runs one pass.
     - run ``ecotest`` (listed); on run ``r16`` setup held after the ECO
   * - R37
     - Sign-off finds shift hold at FF 0.4 ps short where the ECO's shift
       session reads +3.2 ps (run ``r16``), and the session never sees the
       -0.2 ps of output hold at ``host_clk_south``. Sign-off reads the
       kit's clock gate views without the ``when`` condition on the enabled
       gate's falling clock arc, and the ECO read them with it, so with
       ``scan_en`` at 1 the two timed the shift tree behind every clock gate
       differently. Both ends of the failing paths sit behind clock gates.
       (The extraction, suspected first, is not the cause: sign-off reads
       one extraction at every corner.)
     - medium
     - The ECO's sessions read the copies of the views that the analyses
       read. A forwarded clock port short of shift hold gets the next
       slower threshold flavour of its output buffer, in place.
     - run ``r17``: the shift session read -1.5 ps at its input and +3.1 ps
       after its repairs; sign-off shift hold +1.4 ps at FF
   * - R38
     - The ECO's incremental detailed route left 6 M6 spacing markers
       between a net it routed again and the 3x-wide trunk wire that it
       kept, and reported none itself (run ``r16``; 21 on run ``ecotest``, 6
       on run ``final``). The router does not see a kept wire of a net with
       a non-default rule at its drawn width: its check of that database
       found the markers only once the wires were read back from sign-off's
       DEF.
     - high
     - The ECO routes every net with a non-default rule again (11 trunk and
       fishbone nets). The trunk rule's spacing on M6 and M7 is what the
       spacing table asks beside its width, 72 nm.
     - run ``r17``: sign-off ``routing`` passed. The rerouted trunk jogs to
       M5 in places and ``host_clk`` insertion rose from 364.9 to 373.6 ps
   * - R39
     - ``make signoff`` in one piece (run ``r18``) ended with setup
       -52.2 ps and 19 slew pins over 320 ps, where the ECO session had read
       +12.1 ps. All of them lie on one 22-sink enable net of the receive
       allocator, which the ECO route had taken up again only because a
       wire end sat on a routing window's edge over a pin (R29). The
       incremental route laid it 46% longer and joined the sinks beside the
       driver through the far ones (7.1 kOhm from 0.9 kOhm). A second ECO
       pass did the same to another enable net.
     - high
     - A kept net whose pins span more than 40 um keeps its wires at a
       window edge. The DRT-1231 retry still covers such a pin.
     - run ``r19``: 124 nets routed again at window edges, no DRT-1231,
       setup +5.0 ps and slew passed at sign-off, SIGNOFF PASS; run ``r20``
       (``make signoff`` in one piece): the same netlist, SIGNOFF PASS
   * - R40
     - With SDF delays of the routed database, the forwarded clocks' low
       phase is 443.5 ps at SS and 457.3 ps at FF (runs ``r19`` and
       ``r20``), since nearly every cell from ``clk_g5`` to the ports falls
       more slowly than it rises: 7.3 ps in the rate gate, OR and test mux
       and 16 ps along the trunk, fishbone and local tree at SS.
     - medium
     - Three arrangements of an inverted trunk, whose buffers then take the
       difference back (run record "Duty-cycle distortion of the forwarded
       clocks, and an inverted trunk"). The best, root and tap inverters
       (run ``r21``), came to 466.7 ps at SS and 464.1 ps at FF, but put
       9 ps on the insertion and failed sign-off, so the flow keeps the
       upright trunk. The distortion scales unlike at SS and FF, so no set
       of inverting stages meets 470 ps at both. A listed miss.
     - ``make rate-switch-gate`` and ``make report-duty`` on runs ``r20``
       and ``r21``; row ``rate_switch_gate`` of ``signoff/pending``
   * - R41
     - A path through the select synchronizers, the rate gates or the mux
       that closes in one mode only would break the block at the other rate.
     - high
     - None needed: each of the 207 setup and 222 hold pairs has the same
       state in the fast and slow modes at SS, TT and FF, and every timed
       pair is met.
     - ``make analyses`` (``runs/timing_rate_mux.rst``), run ``r19``, whose
       netlist run ``r20`` repeats
   * - R42
     - Port slack against the 45%, 40% and 2.5 ns budgets could hide behind
       the block-wide worst slack, and the forwarded clocks could leave far
       from the mean register arrival that the budgets count from.
     - medium
     - None needed: every port group meets its budget in every mode at every
       corner. The forwarded clocks leave up to 34.4 ps after the mean at SS
       (a known weakness in the README).
     - ``make analyses`` (``runs/timing_interface.rst``), run ``r19``
   * - R43
     - The north edge must take about 1,500 pins.
     - medium
     - 1,563 pins on M5 and M7 over 337.1 um, 57% of the slots at the
       specification's step and 89% at the pin placer's.
     - ``make analyses`` (``runs/pins_by_edge.rst``), run ``r19``
   * - R44
     - A timing model written with several corners loaded takes the slow
       corner's clock-to-output into the fast model, which hides hold misses
       at the parent; a driving cell in the constraints adds its delay to
       every arc.
     - high
     - Each Liberty model is written in a session of its own mode and
       corner, from the mode's constraints without driving cells, loads and
       port delays, and read back against the block's own port timing.
     - ``make views`` (``tests/views/check_model.tcl``, 6 models) and
       sign-off ``rebuilt`` (13 views) on run ``r20``
   * - R45
     - Release 1.0 needs the release bars of sign-off on the database that
       ``make signoff`` builds from a clean checkout.
     - high
     - ``signoff run signoff/pdma.toml --release`` on run ``r20``.
     - SIGNOFF PASS, 30 passed (run ``r20``, ``--release``)
   * - R46
     - The fix of R20 (the stale ring read), read by a reviewer who had no
       part in it against the specification and the interface specification.
       Cases worked cycle by cycle: the read issuing in the cycle of the
       cancelling pop, a takeover in the same cycle as a cancel, the queue
       bound to another engine between grant and pop, an issued read still in
       flight when its slot is popped, binding reads, a ring that wraps, and
       an engine left waiting for a cancelled answer.
     - high
     - None of the cases breaks the fix: an issued read lands two cycles
       later, behind the window, the cancel matches on queue and slot rather
       than engine, and an engine pops a slot only with its block in hand, so
       no pending flag waits for a cancelled read. Drops and acceptances were
       the same cycle for cycle with and without the fix in a scratch harness
       of ``pdma_rx``. The specification's allocator section now states the
       cancel, and the patch comment counts 15 pops, not 16.
     - ``+test=rx_rotate +then=rx_stale_read`` and sign-off ``faults``
       (``eco1_no_cancel``) on the patched copy, ``make model``
   * - R47
     - Release 1.1's first whole sign-off found three M6 spacing markers,
       64 nm between ``_022277_``, which the functional ECO routed again, and
       the kept 96 nm wire of ``host_trunk_root_clk``, where the spacing
       table asks 72 nm: the case of R38. The ECO keeps the clock tree's
       wires, so R38's remedy, routing every net with a rule again, is not
       open to it. Two reroutes of the net (M6 and M7 blocked for 2 um
       around the markers; an 80 nm spacing rule on the net) did not
       converge.
     - high
     - The ECO's spacing stage (``eco/eco1/eco1_spacing.tcl``) reads the
       wide segments from the wires and marks a 24 nm band beside each, at
       the table's spacing; a signal net with a shape in a band is routed
       again by the project's ECO route with every band near its pins
       obstructed, cut back where an obstruction would come too near
       another shape, and the bands are read again. Obstructing only the
       bands the net had reached sent it to the next wide wire in each of
       three rounds.
     - sign-off ``routing`` on the ECO's database after the stage (run
       ``r20``, flow variant ``eco1``): no marker; the stage finds no net on
       release 1.0's database
   * - R48
     - A ``max_payload`` write while a packet is being written: the request
       size register followed the setting every cycle, so a 128-byte
       request whose header had left ran on to eight beats after a change
       to 512 B, and a 512-byte one ended at beat 2 after a change to 128 B.
     - high
     - The write builder keeps the size of the packet's first beat for the
       rest of the packet.
     - ``+test=latency +then=cx_block_bypass +then2=wr_payload_change`` and
       sign-off ``faults`` (``payload_size_live``)
   * - R49
     - A ``max_read`` write while a read is measured, planned or split: each
       stage read the live size, so a packet planned as two parts left in
       four, ``tx_last`` came with the 59-byte part 315 bytes into a
       2,363-byte packet, and later parts ran past a packet's end or across
       a 4 KB boundary. A batch plan could wrap the same way.
     - high
     - Both readers take the size code when they measure a read and carry
       it through the plan and the splitter.
     - ``+test=tx_cases +then=cx_no_spacing +then2=tx_read_size_change``
       and sign-off ``faults`` (``read_size_live``)
   * - R50
     - Power-up with the rate clocks stopped and a gate enable flip-flop
       powered up at 1: the clear of R18 waited for both enables to be low,
       so the ready and valid outputs kept their power-up values through
       ``clk_rst_n`` and for two ``host_clk`` edges after the clocks started.
       An enable has no reset of its own and clears only on its own clock,
       and nothing without a clock can tell a stopped gate from a running
       one.
     - high
     - ``clk_rst_n`` sets the host hold and clears the clock-ok
       synchronizers from the pin's fall whatever the enables hold. Under
       ``clk_rst_n`` in mid-traffic the outputs therefore fall
       asynchronously to ``host_clk``, and the integration notes tell
       neighbors not to rely on the last transfer and to reset with the
       block. The stop, the restart and ``host_rst_n`` are unchanged.
     - ``+test=reset_host +then=cx_no_spacing_unchecked
       +then2=power_up_enable_set`` (a rate clock stopped
       with its gate enabled, then the pin), sign-off ``faults``
       (``clear_waits_for_enables``), ``make reset-xcheck``
   * - R51
     - ``make report-clock`` printed MISS for an insertion of 374 ps against
       350 ps and passed, so ``make signoff`` could not fail on a missed
       clock target; ``make report-duty`` did the same for a short phase.
     - medium
     - Both scripts exit with an error when a target they judge is missed.
       The clock report writes its figures to a file.
     - ``make report-clock`` on runs ``r23`` and ``r24``, which fails on
       the missed insertion
   * - R52
     - Binding reads go first at a ring memory, and one-beat packets that
       miss on one memory take it in every cycle. The append stage then
       waited for as long as they came, with every post and return behind
       it, and ``db_ready`` stayed low as long, holding transmit doorbells
       (2,994 cycles in a run of 3,000 with eight engines). The engines'
       refill read could wait the same way.
     - high
     - An append held by binding, and a refill read that waits for binding
       or an append, keep the next packet start out, so an append is held 3
       cycles at most and a refill read waits 4 at most. The specification
       derives the resulting bounds, and the interface specification states
       them.
     - ``+test=rx_drops +then=rx_burst +then2=rx_ring_hold``, sign-off
       ``faults`` (``no_start_hold``), ``make ring-wait-proof``
   * - R53
     - The start hold of R52 came from registers alone, so a packet of a
       bound queue, a hit that reads no ring memory, counted as a binding
       read. An append that such a packet held for one cycle, and would have
       written in the next anyway, took a packet start away, and so did a
       refill read held for one cycle behind an append: 64-byte packets
       on eight bound queues with posts and returns joining their rings ran
       at 2.266 cycles a packet, against the specification's table rate of 2.
     - medium
     - Only a wait for a binding read keeps the next start out. A hit holds
       an append for its one cycle, and an append holds a refill read for
       its one cycle, and neither keeps a start out. The wait bounds are
       unchanged.
     - ``+test=rx_chain +then=rx_refill +then2=rx_ring_rate``, sign-off ``faults``
       (``hit_start_hold``), ``make ring-wait-proof``,
       ``make doorbell-wait-proof``

All twelve bench runs pass on the RTL with the eight changes after freeze, and
the whole sign-off has run on the databases of runs ``final``, ``release``,
``r16``, ``r17``, ``r18``, ``r19`` and ``r20`` after their ECOs. Runs ``r23``
to ``r27`` of release 1.2 did not pass it; run ``r27``'s failed only on
four of the ``faults`` check's faults (run records "Release 1.2: three
port faults and the clock report, in a new layout" and "Release 1.2: the whole sign-off of run r27").
