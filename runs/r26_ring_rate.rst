Release 1.2: packet starts kept for bound queues, in run r26
============================================================

Release 1.2's ring fix (run record "Release 1.2: ring memory access bounded,
in run r25") kept the next packet start out in every cycle in which an
append or a refill read waited at its ring memory. Both terms of
``start_hold`` came from registers, so the packet in stage 1 counted as a
binding read whether it missed the engines or not. A hit reads no ring
memory. It holds an append for its one cycle only, since the append's port
is settled from registers before the compare is known, and the append is
written in the next cycle anyway. Even so the next start was lost. The
specification's table of rates (section Table port use and short packets)
gives 64-byte packets on bound queues 2 cycles each, and the RTL before the
ring fix ran them so with posts and returns joining their rings.

The test
--------

``rx_ring_rate`` (chained after ``rx_chain`` and ``rx_refill``) gives queues
0, 7, 14, ..., 49, two in each ring memory, ten blocks each with 2 KB
buffers (two to a block) and ``max_payload`` 512 B, binds an engine to each
with two rounds of 64-byte packets, then sends 129 one-beat packets to the
eight queues in turn, each offered as soon as ``rx_ready`` takes the one
before, with ``wr_ready`` always high. Every buffer is freed as its write
ends, so a block comes back every second packet of a queue, and 48 posts of
new blocks to the eight queues in turn wait back to back at the doorbell
port. Packets and posts both run through the four memories with a period of
8 cycles, so the case runs once for each phase, with the posts offered 0 to
7 cycles after the packets. From the first start to the last the packets
must take exactly 2 cycles each.

With the bench that sign-off builds (Verilator, ``+period_ns=0.941176``), on
release 1.2's RTL with the ring fix (commit 89a13a1's bench with the RTL of
commit 85dcf56)::

  ring_rate (posts 0 cycles late): 129 packets started over 256 cycles, 2.000 cycles a packet, 0 starts kept out beyond 2 cycles
  ring_rate (posts 1 cycles late): 129 packets started over 290 cycles, 2.266 cycles a packet, 34 starts kept out beyond 2 cycles
  BENCH FAIL: ring_rate (posts 1 cycles late): 64-byte packets on bound queues took 2.266 cycles each, not 2 (34 starts later than 2 cycles after the one before, the first after the start in cycle 17542)

A first version of the run, chained after ``reset_clk``, ran in test mode on
``scan_clk`` (the state that ``reset_clk`` ends in) and met the 60 us
watchdog after four phases; the run now fails when it does not start at the
fast rate out of test mode.

The fix
-------

``start_hold`` now takes the binding reads themselves: the port that binding
reads in the cycle, from the compare's miss in stage 1 or the second read of
a miss the cycle before (``bind_port``). An append or a refill read that
waits for such a read keeps the next start out, as before. A wait that ends
in the next cycle anyway keeps no start out:

* an append held by a hit is written in the next cycle, since no second read
  follows a hit and no packet is in stage 1 in the cycle after one;
* a refill read does not wait for a hit at all (its port already came from
  ``bind_port``);
* a refill read held by an append is free in the next cycle unless a start
  already made misses on its memory there, which keeps starts out itself:
  the stage is empty then, and the append was written only because no miss
  held its memory, so no second read follows.

The first version of the mend (commit a029001) kept the third term, and the
run then read 2.008 cycles a packet in the phase with posts one cycle late,
one start kept out by a refill read behind an append. Commit d7867e0 takes
it out. The specification's section Blocks, rings and buffers and the
interface specification's sections Buffers and blocks and Receive packets
state which waits keep a start out.

The bounds do not change. ``make ring-wait-proof`` passes with an append
held 3 cycles at most and a refill read waiting 4 at most, each reached, and
``make doorbell-wait-proof`` with a post written within 26 cycles of its
doorbell, a return within 38 of its free, ``db_ready`` low at most 8 cycles
in a row and a transmit doorbell out within 9, each reached.

On the mended RTL every bench run passes. ``rx_ring_rate`` reads 2.000
cycles a packet in all eight phases (``ring_rate_cycles_per_packet``
2.000). A probe build with ``NUM_ENGINES`` 32 (the parameter's default
changed in a copy of the sources, not in the tree) reads the same. The
workload figures are unchanged (receive 510.1 Gb/s, transmit 525.0 Gb/s,
receive latency 5 cycles, ``rx_rotate`` 408.1, 274.2 and 217.6 Gb/s), and
``rx_ring_hold``'s dropped case now takes its seven doorbells within 17
cycles (16 before). Sign-off's ``faults`` gains ``hit_start_hold``, which
puts the register-only terms back.

Run r26
-------

Run ``r26`` is ``make signoff RUN=r26 NUM_CORES=12`` from a clean checkout
of commit d7867e0, through the ECO's three passes (flow 1 h 14 min, ECO 1 h
11 min). Its views were written by the same command. The whole sign-off and
the project's scripts then ran from a checkout of commit da0cf31, whose
flow, RTL and constraints are those of d7867e0 and whose bench, documents,
views and pending rows are newer: the command's own sign-off had started at
commit 89a13a1 with the pending rows of run ``r25`` and was stopped after its
``slack`` check failed only on the stale shift hold row.

Synthesis gave 69,657 cells and 14,665.1 um2, a starting utilization of
52.98% on the 333.936 um core; the floorplan check on the placement passed.
Placement slack in the fast mode was +9.0 ps, global routing had no
overflow, and detailed routing ended with no violation. The three ECO passes,
both keeping the clock tree's wires:

==============================  ============  ===========  ===============
pass                            input setup   input hold   session result
==============================  ============  ===========  ===============
1, routed base                  -19.9 ps      -6.7 ps      +11.2 / +8.1 ps
spacing stage, first pass       ``net9970`` and ``_032671_`` routed again
2, first pass's route           +3.4 ps       +8.1 ps      +10.7 / +8.1 ps
spacing stage, second pass      no net beside a kept wide wire
3, threshold flavour            +10.7 ps      +8.1 ps      no cell changed
==============================  ============  ===========  ===============

The shift session of both passes read 5.6 ps of hold at ``host_clk_south``,
its port buffer already at the slowest flavour (1.4 ps in run ``r25``'s
second pass, whose first pass had laid the trunk anew).

The whole sign-off of variant ``eco3`` (``signoff run signoff/pdma.toml -D
run=r26 -D variant=eco3 -j 12 --record``) passed 28 checks: slack (setup +10.7 ps in the fast mode at SS, hold
+8.1 ps in the fast and slow modes at FF and +5.4 ps in shift at FF, at the
output ``host_clk_south``), electrical, routing, DRC, LVS, IR drop (0.69%,
4.8 mV worst on VDD), power, equivalence with the synthesized netlist, bench
18 of 18, gatesim 24 of 24, coverage, mutants (all modules 29 caught, 1
survived, 1 equivalent, 1 set aside; control 19 caught, 1 survived, 1
equivalent), clocks, crossings and the constraints checks. Two failed.
``faults`` has no verdict: the check built the clean bench and the benches
of all thirteen faults side by side at ``-j 12``, with nothing else on the
machine, and each build it timed ran past the command's limit::

  error run: make had not finished after 60 minutes (patience = 3 triples every time-out)

A standalone build of the same bench had taken about 40 minutes with three
side by side.

``rtl`` failed in the whole run::

  fail registers: 1327 of 16002 registers' next states differ from the RTL: u_rx.u_rings.g_ring[2].u_ring.ce, u_rx.u_rings.g_ring[2].u_ring.we, u_tx.u_store.ram_addr, ...
  fail macros: 231 of 828 macro inputs differ from the RTL

Its points file gives 3 registers that differ, 1,324 unmatched, 2 undecided
and 38 registers of the final netlist without a partner. The same check on
the same database and sources, run alone (``signoff run signoff/pdma.toml -D
run=r26 -D variant=eco3 -j 2 --only rtl``), passed 7 of 7 items, with 3 of
50,315 compare points left to random cycles; so did the routed database
(variant ``base``) and the first pass's (variant ``eco``). ``equiv`` passed 6
of 6 in the whole run. The command thus gave two verdicts on the same
inputs, and the row in ``signoff/pending`` is a ``tool:`` row. The whole run
was still in its ``faults`` check when this record was written, so
``runs/signoff.csv`` holds no figures of it.

The project's scripts on the same database:

=====================================  ==========================================
script                                 result
=====================================  ==========================================
``make report-clock``                  insertion 367.5 / 364.1 ps (fast / slow),
                                       skew 57.1 / 57.1 ps, SLVT 6.4%; the same
                                       insertion on the routed base and after
                                       the first pass
``make rate-switch-gate``              shortest phase 445.6 ps low at SS
                                       (``host_clk_north``), 459.0 ps at FF
``make report-duty``                   444.21 ps at SS, 456.78 ps at FF
``make scan-shift``                    16 chains passed, 1,054 cycles
``make reset-xcheck``                  216 checks passed (the RTL of this run)
=====================================  ==========================================

Against run ``r24``, whose figures the listed misses may not exceed,
insertion is 10.6 ps lower at the fast rate (378.1 ps) and 11.3 ps lower at
the slow rate (375.4 ps), and the shortest phase at SS with SDF delays is
1.3 ps longer (444.3 ps). Run ``r25``'s first ECO pass had laid the trunk
and fishbone anew (400.4 ps); with the wires kept the ECO leaves the tree's
insertion as routed. ``make report-clock``, ``make rate-switch-gate``,
``make report-duty`` and ``make scan-shift`` ran from a checkout of commit
89a13a1, whose flow scripts are those of d7867e0.
