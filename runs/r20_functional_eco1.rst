Functional ECO 1 on release 1.0's layout
========================================

Release 1.0 (run ``r20`` after its ECO) was signed off with a listed fault of
the ring reads: a refill read held at a busy ring memory while its queue is
evicted, bound again and popped through its ring lands in a slot that holds
no block. This record covers the failing test, the fix, the ECO on the
routed database (flow variant ``eco1`` of run ``r20``) and its sign-off.

The failing test
----------------

``+test=rx_rotate +then=rx_stale_read`` drives the case at full size at the
ports. All 16 queues of ring memory 0 get 16 blocks, buffers are 2 KB and
packets 64 bytes, and 31 rounds of queue 0 and eight other queues follow,
each packet a miss, so binding reads take memory 0 in every cycle. Queue 0's
refill is granted in host cycle 15804 and held 540 cycles while queue 0 pops
16 more times. Two of its blocks come back to the ring on the way, each
through a one-cycle pause of the packet source, since 16 slots are also the
ring's capacity. The read issues in cycle 16345 and lands as the second
read-ahead block, in a slot beyond the ring's tail. On release 1.0's RTL the
bench stops at queue 0's next packet that names it::

  BENCH FAIL: packet 2963 (queue 0, 64 bytes, buffer 8a5c300000985800) link header
  next-hop 8a5c300000987000, expected one of: 8a5c30000098a000 (test rx_stale_read,
  host cycle 16358, 15431039)

The next hop is block 2, which queue 0's fifth and sixth packets had already
used. On run ``r20``'s final netlist sign-off's gate simulation fails the same
run from all four starts and passes the other 23 items
(``signoff run signoff/pdma_eco1.toml -D run=r20 -D variant=eco --only
gatesim``)::

  FAIL  gatesim      23 of 24 items passed, 1157 s
        fail final/test=rx_rotate,then=rx_stale_read: fails from seed1, seed2, seed3, ones:
        BENCH FAIL: packet 2963 (queue 0, 64 bytes, buffer 8a5c3000009cb800) link header
        next-hop 8a5c3000009cc000, expected one of: 8a5c3000009cd000 ...

The allocator model runs at the RTL's 16 slots in 23 s
(``allocator_rtl_stale_read_16_no_cancel``): the request is held 175 cycles
while queue 2 takes 32 of 91 packets and pops 16 times.

The fix
-------

The rings cancel a held read, with no answer, in the cycle in which a pop of
its queue takes the slot it names. The popping engine's copy of the ring
head gives the popped slot. The patch (``eco/eco1/rtl.patch``) changes only
the next state of ``held_request``. With it ``rx_stale_read`` passes, the
model passes at 4 and 16 slots (35 cases in all), and a review of the change
against the specification and the interface specification found no fault
(review row R46). Each counterexample of the protocol models that the ports
can show is a bench run now too, chained after a run of ``design.json``, and
each has a fault that takes its feature out: sign-off's ``faults`` check
passed 9 of 9, the ninth taking the cancel out again.

The ECO
-------

``held_request_patch.v`` puts the new logic behind the released input logic
of ``held_request``, with one OA21 gate at its D pin, and maps to 37 RVT
cells. The first layout trial placed every cell at the mean of its pins and
read -158.3 ps of setup at sign-off: the released logic and
``request_valid`` passed two OR5 gates and an OA21 some 60 um from the
register, and two inputs of the patch were over their slew limit
(eco1_patch_18/A at 369 ps). The second trial stopped on RSZ-3006, since
its slew repair tried to buffer a register net whose other loads belong to
release 1.0. The layout ECO now

* puts the last gate at the D pin, so the released logic meets the cancel in
  one gate;
* gives each register net that the patch reads more than 20 um away a
  buffer at its driver (25 of 58), so the register's own net keeps its
  wires;
* repairs the slew of the new nets with every other cell and net
  dont_touch, with 30 ps margins, since a placement estimate reads short of
  the routed wire (4 buffers);
* routes with the project's ECO route, keeping the clock tree's wires: a
  first route that let clock nets on a routing window's edge be routed
  again left one M6 spacing marker between ``clknet_2_1__leaf_host_tap_13_clk``
  and the wide ``host_branch_eo_clk``.

After the first route sign-off read +2.9 ps of setup in the fast mode at SS,
on release 1.0's worst path (``compare_queue[4]`` to a clock gate enable on
tap 5), whose nets had kept their wires. The new wires beside them took 0.8
ps from the register's output and 2.1 ps from the path by coupling. The same
coupling raised the slew at ``place12192/A`` from 319.3 to 326.0 ps. The
repair after the route (``eco1_repair.tcl``) reads the extraction, sizes the
patch, gives cells of release 1.0 on paths below an 8 ps margin a faster
threshold flavour of the same footprint (``place9811``, BUFx10 LVT to
SLVT), gives the driver of the slow net the same (``_063434_``, INVx11),
and buffers that net (one buffer). Then the route runs again.

After the second route sign-off read +10.1 ps of setup, but shift hold at FF
fell from +3.6 to +3.3 ps (``cpl_data[224]``) on a path whose cells and
wires had not changed. Port budgets count from the register nearest the mean
clock arrival, and that register had become one that clocks 1.0 ps earlier
in shift at FF (``u_tx.u_store.stage_data[0][129]`` in place of
``u_tx.u_doorbells.entry_addr[0][35]``), so every input's hold in shift read
1.0 ps less and every output's 1.0 ps more. ``eco1_hold.tcl`` gives the
input buffers of the two inputs below 5 ps in the ECO's shift session
(``input739`` and ``input829``, BUFx2 LVT to RVT) a slower flavour.

Sign-off's routing check then found three M6 spacing markers between
``_022277_`` and the kept three-times-wide ``host_trunk_root_clk`` (review
row R38), which the ECO keeps with the rest of the clock tree's wires::

  FAIL  routing      4 of 5 items passed, 548 s
        fail rules/Metal_Spacing/M6: 3 ...: _022277_ and host_trunk_root_clk at
        121.155 44.384 um, _022277_ and host_trunk_root_clk at 121.160 44.384 um,
        _022277_ and host_trunk_root_clk at 121.816 44.224 um

The net drives ``place9811`` on the path that the setup repair mended. Two
reroutes of it were tried on the filled database. With M6 and M7 blocked for
2 um around the markers the router kept 170 violations, since the blocks
covered wires already there. With a rule of 80 nm spacing on M6 and M7
(``create_ndr``, ``assign_ndr``) the router went between 3 and 60 violations
over 15 iterations, and it was stopped for time.

The spacing stage (``eco1_spacing.tcl``, review row R47) then went in. It
reads the 131 wide segments of the trunk and fishbone nets from their wires
and marks a 24 nm band beside each, starting at the 72 nm that the spacing
table asks: the band covers the second track, 64 nm from the wide wire. On
the database after ``eco1-hold`` it found ``_022277_`` in two bands of
``host_trunk_root_clk``, and on release 1.0's database no net. A first
version obstructed only the bands that the net had reached and routed it
again with the project's ECO route (``flow/scripts/eco_route.tcl``, which
also routes again the 41 kept nets that end on a routing window's edge over
a pin): the router ended clean each time, but the net moved to the second
track of ``host_trunk_1_clk`` and ``host_trunk_centre_clk`` in the second
round and of ``host_spine_west_clk`` in the third, and the run was stopped.
The committed stage obstructs every band within 10 um of the net's pins
(135 obstructions, each band cut back where it would come nearer another
shape than the rules allow); one round routed the net clean (300, 37, 5 and
0 router violations over four iterations) and no net was left in a band.
Sign-off's routing check on the result passed. The stage ran on a copy of
the database after ``eco1-hold`` (flow variant ``eco1sp2``, 4 threads),
whose result was copied into ``eco1``; ``eco1_hold.tcl`` run again after it
(flow variant ``eco1h``) found no register below its margin and swapped
nothing, and ``make eco1`` now runs the spacing stage before the shift hold
stage.

Results
-------

Release 1.0 is run ``r20`` after its ECO, release 1.1 its flow variant
``eco1`` after the spacing stage, each signed off whole (the latter with
``signoff run signoff/pdma_eco1.toml -D run=r20 -j 10 --record``, SIGNOFF
PASS with 31 checks passed). The release bars, ``signoff run
signoff/pdma_eco1.toml -D run=r20 -j 10 --release``, ended SIGNOFF PASS
with 32 checks passed, ``record`` among them with its 28 figures.

======================================  =====================  =====================
figure                                  release 1.0            release 1.1
======================================  =====================  =====================
cells added, moved, removed             n/a                    67, 0, 0
cells of release 1.0 resized            n/a                    4, threshold only
nets rerouted                           n/a                    212
setup, worst (fast, SS)                 +5.0 ps                +10.1 ps
hold, worst (shift, FF)                 +3.6 ps                +3.7 ps
slew, capacitance, fanout               passed                 passed
static IR drop on VDD                   2.60%                  2.60%
power on the workload                   77.51 mW               76.86 mW
``host_clk`` insertion, fast / slow     374.0 / 371.9 ps       374.1 / 371.9 ps
``host_clk`` skew, fast / slow          52.0 / 53.1 ps         52.0 / 53.1 ps
gate-level shortest phase, SS / FF      443.5 / 457.3 ps       443.5 / 457.3 ps
shortest phase by static timing, SS     442.07 ps (south)      442.07 ps (south)
instances after routing                 78,769                 78,836
routing                                 passed                 passed
sign-off                                SIGNOFF PASS           SIGNOFF PASS
======================================  =====================  =====================

Every check of ``signoff/pdma_eco1.toml`` passed: ``bench`` (18 of 18,
with the chained counterexamples and ``rx_stale_read``), ``gatesim`` (24 of
24), ``equiv`` against the resynthesized patched RTL, ``rtl``, ``frozen``
(ports, pins, pin order, outline, placement and clock tree of release 1.0's
final database), ``goals`` (11 of 11), ``faults`` (9 of 9), ``routing``,
``drc``, ``lvs``, ``slack``, ``electrical``, ``clocks``, ``sdc``,
``rebuilt`` (19 views of ``views/eco1``); 31 checks passed. The power
figure is lower because the workload run now chains ``cx_no_bind_reads``
after the workload, and sign-off takes the activity of the whole run. Hold
read +3.749 ps before the spacing stage and +3.730 ps after it
(``cpl_data[39]``, shift at FF), against the goal of +3.601 ps.
The project's own scripts ran on the database after the spacing stage:
scan shift passes through all 16 chains (1,052 cycles), ``make
report-clock`` gives the insertion and skew of the table, ``make
rate-switch-gate`` fails as listed (443.5 ps low at ``host_clk_south`` at
SS, 457.3 ps at ``host_clk_north`` at FF), and ``make report-duty`` reads
442.07 ps at ``host_clk_south`` at SS, as before the stage. The four-state
reset check of the patched RTL (``make eco1-reset-xcheck``) passes 216
checks; the RTL did not change with the stage, and it was not run again.

What was not run
----------------

``make eco1`` was not run in one piece from a clean checkout. The database
was built by its stages one by one at 4 threads with the committed scripts
(``make eco1-synth``, ``eco1-layout``, ``eco1-repair`` and ``eco1-hold`` on
run ``r20``, then the spacing stage on a copy, as described above).
Clean-checkout runs of ``make eco1`` were started four times and stopped:
at commit 5230d87, without the spacing stage, it reached the report after
the shift hold stage in 69 minutes at 4 threads; at 9d990be and 6e5b8e3 it
held versions of the spacing stage and of its order that were then
changed; at 4b98aaf it was stopped in its repair stage, since it would not
have ended before this record was written. ``make signoff`` of release 1.0 did run in one
piece from a clean checkout of commit 3f05eaa (run ``r22``, 3 h 46 min at
10 threads on a machine shared with other runs): SIGNOFF PASS with 29
checks, the same figures, and the same netlist and SPEF sums as run ``r20``
but another GDS sum (``f3a8e9b6...`` against ``ad0926dc...``), since the
flow writes the GDS with its dates. Release 1.1's GDS view has its dates
cleared, and two writes of it gave the same sum.
