Release 1.2: three port faults and the clock report, in a new layout
====================================================================

Release 1.1 had three faults at its ports, and ``make report-clock`` passed
whatever it measured. This record covers the failing test of each fault, the
fix, and run ``r23``, a new layout of the fixed RTL that also carries
functional ECO 1's fix in its sources. Release 1.1's database was not on this
machine, so a new run was the shorter way to one layout with every change,
and it leaves no ECO on top of another.

Each test below was run on release 1.1's RTL (commit 39fa2e8, the RTL and
bench of functional ECO 1 folded into the sources) and on the fixed RTL,
with the bench that sign-off builds (Verilator) and ``+period_ns=0.941176``.

A max_payload write during a packet
-----------------------------------

The write builder registered the request size from ``max_payload`` in every
cycle. A request's header took the size of its first beat, but the end of
the request was found by comparing later beats with the size of their own
cycle. ``wr_payload_change`` (chained after ``latency``) writes CONTROL from
0x0D to 0x2D while the first 128-byte request of a 1,256-byte packet waits
for ``wr_ready``, and then, with ``wr_ready`` high, changes the size while a
512-byte and a 128-byte request are half sent. On release 1.1's RTL::

  [292181] packet 0: first beat at rx in host cycle 264, first request waiting at wr in cycle 269
  [320057] CONTROL 0000002d acknowledged in host cycle 299, wr_ready rises
  BENCH FAIL: packet 0 (queue 9, 1256 bytes, buffer 8a5c300000000000) request 0 beat 1 of 2:
  wr_eop is 0 (test wr_payload_change, host cycle 300, 321402)

The two ``wr_ready``-high cases fail alone in the same way (``request 0 beat
7 of 8: wr_eop is 0`` and ``request 0 beat 1 of 2: wr_eop is 0``). The
builder now keeps the size bits of the packet's first beat for the rest of
the packet, so a write acts from the next packet. On the fixed RTL::

  [550057] packet 2: max_payload 512 B to 128 B while its first request waits for beat 3, host cycle 543
  [780057] packet 4: max_payload 128 B to 512 B while its first request waits for beat 1, host cycle 787
  FIGURE rx_packets 6
  BENCH PASS

A max_read write while a read is planned or split
-------------------------------------------------

Both transmit readers read the live ``max_read`` code at their measure and
plan stages, and the splitter read it again for every later part. A packet
planned as two parts could leave in four, with ``tx_last`` on a part in the
middle, and a change to 4 KB could size a part across a 4 KB boundary.
``tx_read_size_change`` (chained after ``tx_cases``) changes the size while
the 2,363-byte packet at 0x124900 is planned, while a batch waits behind a
stalled read lane, and while the descriptor store is full and a packet waits
for a slot. On release 1.1's RTL::

  [463040] CONTROL written with max_read 256 B by host cycle 451
  BENCH FAIL: packet read at 0000000000125000 of 256 bytes is not the next part of packet
  seq 0 (2363 bytes at 0000000000124900) split at 4096 bytes (test tx_read_size_change,
  host cycle 460, 471952)

Run alone, the other parts fail too::

  batch read at 4000000000000480 of 192 bytes is not the next part of doorbell 1's batch
  (256 bytes at 4000000000000440) split at 128 bytes
  read at 3000006600000f80 of 536 bytes crosses a 4 KB boundary
  read at 4000000000002080 of 4096 bytes crosses a 4 KB boundary

Each reader now takes the size code when it measures a read and carries it
through the plan and the splitter (15 flip-flops). With the size unchanged
the design runs cycle for cycle as before: the output of ``tx_cases`` and
both ``random`` runs is the same byte for byte. On the fixed RTL::

  [632082] 3 reads checked against splits at 4096 or 256 bytes
  [831574] 3 reads checked against splits at 4096 or 256 bytes
  [1191036] 40 reads checked against splits at 128 or 4096 bytes
  [2244015] 178 reads checked against splits at 128 or 4096 bytes
  FIGURE tx_packets 163
  BENCH PASS

Writing CONTROL once the first part is on ``rd`` does not change that
packet's split on release 1.1, since the rest is sized in the same cycle, so
the test also writes it while the packet waits for its slot.

Power-up with a rate gate enabled and its clock stopped
-------------------------------------------------------

``clk_rst_n`` set the host hold and cleared the clock-ok synchronizers
without a clock only while both gate enables were low. The enables have no
reset of their own and clear only on their own clock, so an enable that
powered up at 1 with its clock stopped left every ready and valid output at
its power-up value. The bench cannot reach inside the block, so
``power_up_enable_set`` (chained after ``reset_host``) reaches the same
state at the ports: it runs on ``clk_g5`` with all six handshake outputs
high, stops both rate clocks, then drops ``clk_rst_n`` and ``cfg_rst_n``;
then the same on ``clk_g4``. On release 1.1's RTL::

  [736082] host_clk stopped on clk_g5 after host cycle 731, ready/valid outputs 111111
  BENCH FAIL: ready/valid outputs 111111 0.2 ns after clk_rst_n fell with the rate clocks
  stopped, expected all low

With that check made non-fatal in a scratch copy, the outputs are still high
at the first ``host_clk`` edges after the clocks start (``host_clk_south
edge 1 of the power-up reset: rx_ready 1 tx_valid 1``), and the bench's PCIe
controller takes a write request that no packet accounts for.

No logic without a clock can tell a stopped gate from a running one, so
``clk_rst_n`` now sets the hold from the pin's fall whatever the enables
hold (review row R50). In mid-traffic the outputs therefore fall with the
pin, asynchronously to ``host_clk``, and the integration notes say so; the
stop, the restart and ``host_rst_n`` are unchanged. On the fixed RTL::

  [736082] host_clk stopped on clk_g5 after host cycle 731, ready/valid outputs 111111
  [809919] host_clk stopped again after 102 edges with clk_rst_n low
  [870814] ready outputs high in cycle 795, 65 host_clk edges after the pin's fall
  [7126214] host_clk stopped on clk_g4 after host cycle 6790, ready/valid outputs 111111
  [7202874] host_clk stopped again after 54 edges with clk_rst_n low
  [7283131] ready outputs high in cycle 6830, 41 host_clk edges after the pin's fall
  BENCH PASS

The bench's check that no output moves between ``host_clk`` edges then
failed ``reset_clk`` on seeds 3, 13, 16 and 24 of 24, where the pin fell
within 0.15 ns after a falling edge. It now lets the six ready and valid
outputs fall, and only fall, while ``clk_rst_n`` is low; every other output
is held to it as before, and seeds 1, 3, 13, 16 and 24 pass. ``make
reset-xcheck`` passes (216 checks).

Each fix has a sign-off fault that takes it out again and must fail its run:
``payload_size_live``, ``read_size_live`` and ``clear_waits_for_enables``.

The clock report
----------------

``report_clock.tcl`` printed MISS when a figure was over its target and
exited 0, and the make target passed on any line with PASS, MISS or FAIL, so
an insertion of 374.0 ps against 350 ps passed. ``make report-duty`` did the
same. Both now exit with an error when a target is missed. The clock report
writes its figures to ``report_clock.figures`` in the run's logs and judges
a file of figures given in ``CLOCK_FIGURES``. ``make report-clock-cases``
ran that judgement in CI on one file of met figures and four of missed
ones, and gave the lines below. It tested a build script, which the
requirements leave out of scope, so the target, its figure files and the
``CLOCK_FIGURES`` input were taken out again in release 1.2's final
sources, and ``make report-clock`` judges a database only::

  PASS 5 of 5 targets met
  tests/cases/report_clock_missed_figure.figures: FAIL no figure slow,skew_ps
  tests/cases/report_clock_missed_insertion.figures: MISS host_clk insertion fast 374.0 ps, target 350 ps
  tests/cases/report_clock_missed_insertion.figures: MISS host_clk insertion slow 371.9 ps, target 350 ps
  tests/cases/report_clock_missed_insertion.figures: FAIL 2 of 5 targets missed
  tests/cases/report_clock_missed_skew.figures: MISS host_clk skew slow 85.0 ps, target 80 ps
  tests/cases/report_clock_missed_skew.figures: FAIL 1 of 5 targets missed
  tests/cases/report_clock_missed_slvt.figures: MISS SLVT share 28.5 %, target 28 %
  tests/cases/report_clock_missed_slvt.figures: FAIL 1 of 5 targets missed

Run r23
-------

``make signoff RUN=r23 NUM_CORES=10`` started from a clean checkout of
commit 423cd6d, which moved to commit 3061cf4 during the detailed route (the
commits between change the bench, the view rules and documents). The fixes
add 20 flip-flops, and the synthesized area rose from 14,619.5 to 14,625.6
um2.

==========================  ==============================================
stage                       result
==========================  ==============================================
detailed placement          setup -1.8 ps (ideal clocks), +8.2 ps on ``r20``
clock tree                  setup +20.6 ps, hold +9.6 ps
global route                no overflow, 778,375 um
detailed route              0 violations
ECO session                 setup -16.0 to +10.1 ps, hold -7.0 to +8.0 ps,
                            shift hold +5.9 ps; 20 drivers sized for slew
ECO route                   0 violations
==========================  ==============================================

The whole sign-off of its ECO's database (``--record``, at low priority
beside run ``r24``) failed two checks on one net::

  FAIL  electrical   10 of 19 items passed
        fail slew/fast/SS: 9 pins over; worst _116069__tap3_1/ENA 0.6331 ns (at most 0.32)
  FAIL  slack        59 of 60 items passed
        fail setup/fast/SS: -0.093938 ns (at least 0), rx_sop to _116069__tap3_1/ENA;
        8 of 33395 endpoints miss

The net is ``u_rx.start``, the enable of 15 clock gate copies across the
strip. Its slew at ``_116069__tap3_1/ENA`` is 268 ps on the routed database
with the flow's extraction and 563 ps on the ECO's. The ECO's slew sizing,
which sizes the driver of every pin over 90% of the limit, took its driver
``_079480_`` from INVx2 to INVx3. The larger cell moved, so the ECO route
laid the whole net anew, the case that review row R39 keeps long nets out
of. Commit d350c32 then made the ECO size the driver of a net whose pins
span more than 40 um only for a pin over the limit itself, on the premise
that such a net keeps its wires and its slew in the session is the one that
sign-off reads, and kept those nets and drivers out of buffering and setup
repair (run ``r24`` below shows the premise false). On run ``r23``'s
routed database that session sized 6 drivers instead of 20, left no pin over
320 ps and reached the same setup (+10.1 ps); its route was stopped, so the
change was not judged by sign-off there.

The same sign-off's ``rtl`` check, which ran 85 minutes at low priority,
reported 3 registers whose next state differs from the RTL (the ring
memory 2 enables and the descriptor store address) and 1,320 it could not
match; the check on run ``r24``'s routed database, with the same RTL,
passed in 446 s with 3 of 50,315 points resting on random cycles. We did
not trace the result on run ``r23``. That sign-off was stopped before
``gatesim``, ``faults``, ``drc`` and ``routing`` had ended, since its
simulator builds took the memory that run ``r24``'s route needed.

Run ``r23`` also broke the floorplan check that CI runs: its synthesized
area is 53.02% of the core, over the specification's 53%. Run ``r24`` has a
core three sites wider (332.964 um, 6,166 sites, 52.993%).

Run r24
-------

``make signoff RUN=r24 NUM_CORES=10`` started from a clean checkout of
commit 354d3f8 (the wider core). Its detailed route was killed for want of
memory while the trial ECO route above ran beside it, and ``make signoff``
started again from the route at commit d350c32, which adds the ECO's
long-net rule; the commits between change documents and the ECO script
only. The floorplan check passes on its placement (starting utilization
52.993%, 16 chains of 973 or 974 flip-flops).

==========================  ==============================================
stage                       result
==========================  ==============================================
detailed placement          setup +6.7 ps (ideal clocks)
clock tree                  setup +22.2 ps, hold +9.7 ps
global route                no overflow, 781,158 um
detailed route              0 violations
ECO session                 setup -13.6 to +12.2 ps, hold -7.0 to +8.0 ps,
                            shift hold +5.8 ps; 2 drivers sized for slew,
                            78 pins left over 288 ps and none over 320 ps
ECO route                   0 violations, 502 nets touched
==========================  ==============================================

The whole sign-off of its ECO's database (``--record``) failed::

  FAIL  electrical   10 of 19 items passed
        fail slew/fast/SS: 14 pins over; worst _073385_/A1 0.3782 ns (at most 0.32)
  FAIL  slack        55 of 60 items passed
        fail setup/fast/SS: -0.066817 ns (at least 0), u_rx.u_alloc.u_table.u_macro/rd_out[56]
        to u_rx.u_alloc.g_engine[3].u_engine.pointer_address[42]$_DFFE_PP_/D; 15 of 33387 endpoints miss
        fail hold/fast/FF: -0.009798 ns (at least 0), u_rx.u_rings.append_block[28]$_DFF_P_/QN
        to u_rx.u_rings.g_ring[3].u_ring.u_macro/wd_in[32]; 65 of 33354 endpoints miss
        fail output_hold/shift/FF: -0.000692 ns (at least 0), scan_clk to host_clk_south

Lock, design, rebuilt, placement, size, structure, grid, crossings, LVS,
equiv, parasitics, corners and coverage passed; the other checks had not
ended when this record was written. ``rtl`` passed on the routed database
before the ECO (446 s, 3 of 50,315 points on random cycles).

The slew pins are on net9697, a 21-pin net whose cells the ECO had not
touched but for one sink's threshold flavour: its ECO route laid it anew,
from 30.3 to 40.4 fF, so the ECO session had read it with the old wires.
The premise of the long-net rule does not hold, and commit 286d1d8 takes it
out (commit 05ac49a's message said so, but that commit did not carry the
change). The project's own scripts on the ECO's database gave:
The project's own scripts on the ECO's database gave:

==================================  ==========================================
script                              result
==================================  ==========================================
``make report-clock``               skew 74.9 / 74.9 ps, insertion 383.3 /
                                    380.7 ps (MISS, exit status 2), SLVT 6.3%
``make scan-shift``                 16 chains passed, 1,054 cycles
``make report-duty``                shortest phase 442.88 ps at SS, 454.43 ps
                                    at FF (MISS, exit status 2)
``make rate-switch-gate``           444.3 ps low at SS, 457.0 ps at FF (fails)
==================================  ==========================================

The rest of that sign-off and its analyses were not run; the database was
taken through the ECO again, below.

The ECO of run r24 in three passes
----------------------------------

Run ``r24``'s routed database (variant ``base``) went through the ECO again
at 10 threads, with sign-off's ``parasitics``, ``electrical`` and ``slack``
checks (``signoff run --only``) on each result. Every figure below is
sign-off's unless it is marked as the session's.

=================================  ===========================================
ECO (commit)                       result
=================================  ===========================================
ECO of runs r19 to r22 (286d1d8)   setup -65.3 ps into ``_116129__tap6_0/ENA``
                                   (19 endpoints), hold -5.9 ps at FF (27
                                   endpoints), 16 slew pins up to 361.6 ps
long-net drivers SL first, hold    the session stopped at the buffer limit
margin 16 ps (c9a4184)             (RSZ-0060): 6,344 hold endpoints under 16 ps
pass 1, hold margin 8 ps           setup -4.1 ps (3 endpoints), hold -1.1 ps
(bf46081, variant ``eco``)         at FF (1 endpoint, ring memory 3 write
                                   data), 14 slew pins up to 405.5 ps, all on
                                   net12331
pass 2 (``make eco2``, variant     slew passed, hold +2.6 ps, setup -10.6 ps
``eco2``)                          into ``_116128__tap6_0/ENA`` (3 endpoints)
pass 3 (``make eco3``, variant     see the sign-off below
``eco3``, 3f44ff4)
=================================  ===========================================

What each pass read and changed:

* The ECO of commit 286d1d8 sized the driver of every pin over 90% of the
  slew limit. It took ``_113234_``, the enable of 12 clock gate copies,
  from OR3x2 to OR3x4; the larger cell has another footprint, so the ECO
  route laid the whole net anew (43.0 to 49.9 fF) and its gates read
  361.6 ps and -65.3 ps of setup: run ``r23``'s case again. Nets that the
  ECO had not touched were laid anew too: net9697 (30.3 to 40.2 fF) and
  net10042, each with a sink whose threshold flavour changed, and the
  trunk and fishbone nets, which every ECO route lays anew. The hold miss
  is an east-to-west scan path (``u_rx.u_builder.wr_data[153]`` to
  ``[259]/SI``) that the session read at +8 ps.
* Pass 1 (commit c9a4184, with the hold margin of 8 ps again in bf46081):
  a long net's driver takes the SL flavour of its size for slew before any
  size change, and changes size only for a pin over the limit itself (15
  drivers made SL, none upsized); the route gives flavour-changed cells
  their routed masters back while it routes. Session: setup -13.6 to +11.7
  ps, hold -7.0 to +8.0 ps, shift hold +2.2 to +5.8 ps, 60 and 96 hold
  buffers, 504 nets touched. Its route still laid nets anew: net12331,
  whose only change was a sink's flavour, grew from 23.2 to 32.7 fF and its
  19 sinks read up to 405.5 ps, so the route also lays anew nets beside the
  ones it routes; and setup repair took ``_113234_`` to OR3x4 again.
* Pass 2 runs the same ECO on pass 1's routed result and its extraction,
  which is the one sign-off reads: the session read -4.1 ps and -1.1 ps, as
  sign-off did. It keeps the clock tree's wires (``ECO_KEEP_CLOCK_WIRES``,
  as functional ECO 1 did) and takes long nets' drivers that setup repair
  resizes back to their size (none was). Session: setup +11.3 ps, hold
  +8.0 ps (113 and 102 hold buffers), 3 drivers upsized for slew over the
  limit, 495 nets touched and 137 wires removed, no trunk net routed again.
  Its route left -10.6 ps on three enables of clock gates.
* Pass 3 (``flow/scripts/eco_flavour.tcl``) routes nothing: on pass 2's
  routed result and its extraction, the data cells of each setup path under
  3 ps take the SL flavour, swapped in the database, and the extraction is
  read again after each round. A first version used the resizer's
  ``replace_cell``, which drops a changed cell's parasitics, and read up to
  -1.2 ns on wire load models. Session: 10 cells made SL in one round,
  setup -10.6 to +14.4 ps, hold unchanged.

The whole sign-off of pass 3's database (``signoff run signoff/pdma.toml -D
run=r24 -D variant=eco3 -j 10 --record``, the steps of ``make signoff`` after
the ECO, run by hand on the database above) ended::

  FAIL  routing      4 of 5 items passed
        fail rules/Metal_Spacing/M6: 2 in .../routing/violations.txt:
        host_trunk_1_clk and net12331 at 130.880 43.456 um,
        host_trunk_centre_clk and net10114 at 122.076 44.192 um
  SIGNOFF FAIL pdma (not signed off): 29 passed; failed: routing

Every other check passed: slack (setup +14.4 ps fast at SS, hold +2.6 ps),
electrical, lvs, equiv, rtl, drc, ir, power (76.76 mW), gatesim (24 of 24),
bench (18 of 18), coverage, mutants, faults (12 of 12), clocks, sdc and the
rest; ``runs/signoff.csv`` holds its figures. The two markers are M6
spacing between a kept trunk wire (three times the minimum width) and a
net that pass 2 routed beside it: run ``r16``'s case, which the ECO route
avoids by routing the trunk again and which ``ECO_KEEP_CLOCK_WIRES`` brings
back, as functional ECO 1's route did before its spacing stage. Release 1.2 is therefore not signed
off. Not tried: routing those two nets again away from the trunk (the
spacing stage of functional ECO 1), or keeping pass 2's new wires off M6
and M7.

The project's own scripts on pass 3's database: ``make reset-xcheck`` and
``make scan-shift`` passed; ``make report-clock``: skew 65.8 / 65.8 ps,
SLVT 6.4%, insertion 378.1 / 375.4 ps (MISS, exit status 2); ``make
report-duty``: shortest phase 443.91 ps at SS, 455.64 ps at FF (MISS).
``make rate-switch-gate`` and ``make analyses`` on it had not ended when
this record was written.
