Release 1.2: ring memory access bounded, in run r25
===================================================

At a ring memory, binding reads went first, then appends, then the engines'
refill read, and nothing ever gave the append stage a turn. Binding reads
memory q mod 4 in the cycle after each packet start of queue q, and in the
next cycle too when the queue misses the engines and its ring holds two blocks
or more. One-beat packets that miss on one memory thus took it in every
cycle, and the append stage waited for as long as they came, with every post
and return behind it. The doorbell unit's one output register and skid
register serve posts, frees and transmit doorbells alike, so ``db_ready``
stayed low as long and transmit doorbells waited too.

The test
--------

``rx_ring_hold`` (chained after ``rx_drops`` and ``rx_burst``) posts two
blocks to each of the nine queues 3, 7, ..., 35 of ring memory 3, then sends
one-beat packets to them in turn, each offered as soon as ``rx_ready`` takes
the one before. At host cycle 200 of the packets it offers six posts, two
each to queues 3, 7 and 11, and a transmit doorbell of one descriptor, back to
back. It runs twice, with ``rx_enable`` 0 and 2 KB buffers (every packet
dropped, every ring keeps two blocks) and with ``rx_enable`` 1, 256 B buffers
and eight blocks in each ring. The seven doorbells must be taken within 64
cycles while packets still come, and the driver's check that ``db_ready`` is
never low 16 cycles in a row stands throughout. With the bench that sign-off
builds (Verilator, ``+period_ns=0.941176``), on release 1.2's RTL before the
mend (commit 749977a)::

  error: db_ready has been low for 16 cycles outside a reset
  BENCH FAIL: db_ready has been low for 16 cycles outside a reset (test rx_ring_hold, host cycle 13021, 12290922)

and with the mend::

  ring_hold (dropped): 7 doorbells taken within 16 cycles, db_ready low up to 3 cycles in a row, 1394 packets still to come
  ring_hold (received): 7 doorbells taken within 17 cycles, db_ready low up to 4 cycles in a row, 503 packets still to come
  BENCH PASS

The fix
-------

An append that binding holds, and a refill read that waits for binding or
for an append on its memory, raise ``start_hold``, and the receive input then
keeps the next packet start out (``rx_ready`` low for a cycle where the next
beat may start a packet). A start two cycles back and a start in the
append's first cycle in the stage can still read the memory, in three cycles
at most, and no later start comes in time. The specification's section
Blocks, rings and buffers derives the bounds, and the interface
specification states them: an append is held 3 cycles at most, a refill read
waits 4 at most, a post is written within 26 cycles of its doorbell and a
return within 38 of its free.

``make ring-wait-proof`` proves the two port bounds by k-induction on the
rings and the receive input, with the allocator's stage 1 stood in for and
the ring memories' data left free. Both tasks pass in about 4 s with yices,
and each bound is reached (the append's 3 cycles at step 8, the read's 4 at
step 7); a bound one lower fails. On the RTL before the mend the read's bound
fails at step 6 and the append's at step 9. Sign-off's ``faults`` gains
``no_start_hold``, which takes the term out of ``rx_ready`` again.

What else changed
-----------------

``rx_stale_read`` built its stale read from a refill that waited more than
500 cycles while queue 0 popped its ring through, and it checked that starts
stayed two cycles apart, bar two pauses, so that the read had no free cycle.
With the fix the read keeps a start out and issues within 4 cycles. The run
failed its own check on the fixed RTL::

  BENCH FAIL: bench error: packet 2691 of rx_stale_read started 4 cycles after the one before

Its check now takes a start four cycles after the one before as a start
kept out, and fails when there is none. The stale read itself is no longer
reached: a refill read waits 4 cycles, and its tag could match again only 15
pops later. The cancel of a held read stays in the RTL. The fault that takes
it out (``cx_no_cancel``) was run on the fixed RTL with the new check: the
run passed every model check and failed only the old start check, so the
fault no longer fails a run and is out of sign-off's faults.

The workload figures did not move: receive 510.1 Gb/s, transmit 525.0 Gb/s
and receive latency 5 cycles, from the bench on the fixed RTL.

Run r25
-------

Run ``r25`` is the flow of commit 10c805b (the fixed RTL and the ECO's
spacing stage) at 10 threads in a clean checkout, ``make finish``, ``make
eco`` and ``make eco2``, then ``make eco2-spacing`` and ``make eco3`` at
commit 2035b1f, whose only flow change lets the spacing stage end when it
finds no net. Synthesis gave 69,692 cells and 14,668.9 um2, 43 um2 more than
release 1.2's RTL before the fix: ABC restructured the logic around the
receive input far beyond the few gates of the fix. On release 1.2's outline
that is a starting utilization of 53.15%, and the floorplan check, which the
flow of ``make signoff`` does not run, fails::

  FAIL starting utilization 53.1% over 53%

Placement slack in the fast mode was +4.9 ps, global routing had no
overflow, and detailed routing ended with no violation. The three ECO passes:

==============================  ============  ===========  ===============
pass                            input setup   input hold   session result
==============================  ============  ===========  ===============
1, routed base                  -15.8 ps      -3.2 ps      +10.9 / +8.0 ps
2, first pass's route           -13.0 ps      -2.9 ps      +11.0 / +8.0 ps
spacing stage                   no net beside a kept wide wire
3, threshold flavour            -25.7 ps      +8.1 ps      +9.8 ps, 82 cells SL
==============================  ============  ===========  ===============

The whole sign-off of variant ``eco3`` (``signoff run signoff/pdma.toml -D
run=r25 -D variant=eco3 -j 12 --record``) passed 28 checks: routing with no
marker, setup +9.8 ps (fast at SS), hold +8.1 ps in the fast and slow modes,
slew, LVS, DRC, IR drop, equivalence, ``rtl``, bench 18 of 18, gatesim 24 of
24, coverage and mutants. ``slack`` failed on one endpoint::

  fail output_hold/shift/FF: -0.000719 ns (at least 0), scan_clk to host_clk_south; 1 of 1273 endpoints miss

The ECO's shift session had read +1.6 ps there after its route. ``faults``
failed without a verdict. Its bench builds ran ten at a time beside the ECO
trial and the own scripts, and each one stopped at the command's limit::

  make had not finished after 60 minutes (patience = 3 ...)

The run was stopped before the last two faults were built, so it wrote no
figures and ``runs/signoff.csv`` still holds run ``r24``'s. On run ``r24``
the same check passed in 103 minutes with nothing else running.

``host_clk`` insertion grew with the ECO. ``make report-clock`` read:

=====================  ==========  ==========  ========
variant                fast (ps)   slow (ps)   skew (ps)
=====================  ==========  ==========  ========
base, routed           369.4       367.2       57.4
eco, first pass        400.2       398.1       74.6
eco3                   400.4       398.2       74.7
ecok, first pass with  370.3       368.2       58.9
the wires kept
=====================  ==========  ==========  ========

The first pass routes every net with a non-default rule again, and its
route put the trunk and fishbone back with jogs, 31 ps later than the flow's
tree. With the spacing stage in place, the reason for routing them again
(the router does not hold new wires to a kept wide wire's spacing, review row
R38) is handled after the route, so both passes now keep the clock tree's
wires (commit c5bcbc8). ``ecok`` is that first pass on run ``r25``'s routed
database, run as a trial.

The forwarded clocks' shortest phase also moved a little:
``make report-duty`` read 440.87 ps at SS and 452.23 ps at FF
(``host_clk_north``), against 443.91 and 455.64 ps on run ``r24``, and
``make rate-switch-gate`` 442.4 ps low at SS and 455.0 ps at FF. ``make
scan-shift`` passed on all 16 chains in 1,054 cycles, ``make reset-xcheck``
passed 216 checks, and the SLVT share is 6.3%.

Since the floorplan check fails on this outline, the core is now 18 sites
wider (333.936 um, 52.995%, die 29,499.3 um2, commit c5bcbc8). No routed
run has that outline yet.

The same first pass, run again as variant ``eco`` of a copy of run ``r25``
(``r25k``) to go on to the second and third passes, was stopped by the
kernel for memory during its route while the sign-off ran beside it.
