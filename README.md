# Foamflower-PDMA

Foamflower-PDMA (`pdma`) is the host packet-DMA engine of a 400G server network
adapter. It sits between the PCIe Gen5 x16 controller on its north edge and the
packet buffer on its south edge. Receive packets from 64 queues take buffer
addresses from eight allocation engines and leave as memory writes that end with
a link header naming the queue's next buffer. Transmit doorbells start batched
descriptor reads and packet reads, whose completions go down to the packet
buffer. The block is implemented flat in ASAP7 at 1.0625 GHz (SS, 0.63 V,
100 C) with OpenROAD-flow-scripts, with eight SRAM macros.

![Routed layout of pdma, run r27](doc/pictures/pdma_routed.png)

Routed layout of run `r27` after its ECO in three passes (`make picture
RUN=r27 VARIANT=eco3`), release 1.2's layout:
a 4:1 strip of 338 x 87 um routed on M2 to M7, the receive side's ring, table and counter memories in the west, the tag memory and descriptor
store in the east.

## Targets and results

The release 1.2 column comes from run `r27`: `make finish`, `make eco`,
`make eco2` and `make eco3` with `RUN=r27 NUM_CORES=12` from a clean
checkout of commit 6f9ac34, whose RTL, flow and constraints are those of
this commit, then the views, the project's own scripts and the sign-off from
commit 197a79b: `--record` with the checks that give figures, then the whole
run `signoff run signoff/pdma.toml -D run=r27 -D variant=eco3 -j 12
--release`, which ended SIGNOFF FAIL on `faults` alone (run record
"Release 1.2: the whole sign-off of run r27").
Run `r27` repeats run `r26`'s layout bit for bit (the same netlist, GDS and
SPEF sums). The release 1.1 column is functional ECO 1 on release 1.0's
layout (run `r20`, flow variant `eco1`, at commit 54c8390). The last column
names the check.

| target | limit | release 1.2 (run `r27`) | release 1.1 (run `r20`, `eco1`) | check |
|---|---|---|---|---|
| receive throughput, 1,500-byte packets | at least 504 Gb/s | 510.1 Gb/s | 510.1 Gb/s | bench `+test=workload` |
| transmit throughput, 1,500-byte packets | at least 504 Gb/s | 525.0 Gb/s | 525.0 Gb/s | bench `+test=workload` |
| receive latency, first beat to write request | at most 7 cycles | 5 cycles | 5 cycles | bench `+test=latency` |
| shortest `host_clk` phase over five switches each way, RTL | at least 470 ps | 470 ps | 470 ps | bench `+test=rate_switch` |
| shortest `host_clk` phase at the ports, SDF delays | at least 470 ps | 445.6 ps low at SS, 459.0 ps at FF; 444.2 and 456.8 ps by static timing: not met | 443.5 ps low at SS, 457.3 ps at FF: not met | `make rate-switch-gate`, `make report-duty` |
| RTL lines / branches covered | 90% / 90% | passed (sign-off `coverage`, 5 of 5 items) | 100% / 99.83% | sign-off `coverage` |
| mutants caught, all modules / control | 85% / 70% | passed (sign-off `mutants`): all modules 29 caught, 1 survived, 1 equivalent, 1 set aside; control 19 caught, 1 survived, 1 equivalent | 96.7% (29 of 30) / 95% (19 of 20) | sign-off `mutants` |
| bench on the synthesized and routed netlists | every run passes | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| no control output unknown after each reset (Icarus, four-state) | none | 216 checks passed | 216 checks passed | `make reset-xcheck` |
| registers whose next state matches the RTL | every register | passed in the whole run (7 of 7; 3 of 50,315 compare points rest on 20,000 random cycles) | passed | sign-off `rtl` |
| placed setup slack, fast mode, SS | no worse than -47 ps | +9.0 ps | +8.2 ps (release 1.0's placement) | flow, detailed placement |
| starting utilization | 53% | 52.98% (floorplan check passed) | 52.995% | flow, floorplan check |
| die area | at most 29,500 um2 | 29,499.3 um2 | 29,400.4 um2 | sign-off `goals` |
| setup slack, every mode and corner, extracted, 5% OCV | at least 0 | +10.7 ps (fast at SS) | +10.1 ps (fast at SS) | sign-off `slack` |
| hold slack, every mode and corner | at least 0 | +5.4 ps (output `host_clk_south`, shift at FF); +8.1 ps in the fast and slow modes | +3.7 ps (shift at FF) | sign-off `slack` |
| slew, capacitance, fanout | Liberty and SDC limits | passed at every corner | passed at every corner | sign-off `electrical` |
| `host_clk` skew, fast / slow rate | at most 80 ps | 57.1 / 57.1 ps | 52.0 / 53.1 ps | `make report-clock` |
| `host_clk` insertion, fast / slow rate | at most 350 ps | 367.5 / 364.1 ps: not met (the same routed, before the ECO) | 374.1 / 371.9 ps: not met | `make report-clock` |
| clock pin slew, propagated tree, port registers near the mean arrival | sign-off `clocks` | passed | passed | sign-off `clocks` |
| constraints read and no easier than the specification | sign-off `sdc` | passed | passed | sign-off `sdc` |
| SLVT share of instances | at most 28% | 6.4% | 5.8% | `make report-clock` |
| global route overflow | none | 0 | 0 (ECO route) | flow, global route |
| detailed route violations | none | 0 from the router in the flow and the ECO passes; sign-off `routing` passed | 0 from the router; sign-off `routing` passed | flow, ECO, sign-off `routing` |
| DRC with the kit's deck | no class beyond a stock block's | passed | passed | sign-off `drc` |
| LVS | clean | passed | passed | sign-off `lvs` |
| static IR drop on the workload | at most 3% | passed (sign-off `ir`): 0.69% (4.8 mV) worst on VDD | 2.60% (18.2 mV) on VDD | sign-off `ir` |
| power on the workload, TT | | passed (sign-off `power`) | 76.86 mW | sign-off `power` |
| scan shift through all 16 chains | every bit | 16 chains passed, 1,054 cycles | 16 chains passed, 1,052 cycles | `make scan-shift` |
| 64-byte packets on bound queues, posts and returns joining their rings | 2 cycles a packet (specification, table of rates) | 2.000 in all eight phases (2.266 on the RTL before the mend) | not run | bench `rx_ring_rate` |
| wait of a ring access / post to its write / `db_ready` low in a row | 3 or 4 / 26 / 8 cycles (interface specification) | proven | no bound | `make ring-wait-proof`, `make doorbell-wait-proof` |

## Status

**Release 1.2 is not signed off.** Release 1.1, at commit 54c8390, is the
last signed-off release. Release 1.2's layout, run `r27` after the ECO in
three passes with the clock tree's wires kept (variant `eco3`), ran the
whole sign-off with the release bars, `signoff run signoff/pdma.toml -D
run=r27 -D variant=eco3 -j 12 --release`, after a run with `--record` had
written its figures to `runs/signoff.csv`. It ended **SIGNOFF FAIL**: 30
checks passed, `rtl` (7 of 7) and `record` (31 of 31) among them, three were
not applicable, and `faults` failed 4 of its 13 faults. The patches of
`cx_no_spacing` and `cx_no_spacing_unchecked` no longer applied to the RTL,
since the ring wait mend changed the line they edit; they are rebased now,
and on a patched copy `signoff run --only bench` failed each one's named
run and ten others. `cx_burst_drop_no_takeover`
and `cx_no_queue_tags` failed no bench run: the sequence of the second needs a
refill read that waits many cycles at its ring memory, which the ring wait
mend bounds to 4, and the first is exact to the cycle, which the mend's
start hold moved; no sequence that reaches those features under the
mended RTL has been written. All four stand in
`signoff/pending`. Its
sources carry five fixes of release 1.1's faults, each with a test that
fails before it and a sign-off fault that takes it out again: the three
port faults, the ring memory access that binding reads could hold without
bound, and the packet start that a one-cycle ring wait took away
(`rx_ring_rate`: 2.000 cycles a packet, 2.266 on the RTL before the mend).
Of the
listed misses, `host_clk` insertion is 367.5 / 364.1 ps and the shortest
phase at the ports with SDF delays 445.6 ps at SS, as on run `r26`, whose
layout run `r27` repeats. Scan shift (16 chains, 1,054 cycles) passes on
it.

**Release 1.1**, functional ECO 1 on release 1.0's layout, is the last
signed-off release, at commit 54c8390. Its database (flow variant `eco1` of run `r20`,
after the ECO's spacing stage) passed `signoff run signoff/pdma_eco1.toml
-D run=r20 -j 10 --release` (**SIGNOFF PASS**, 32 checks passed). It has the
three port faults that release 1.2 fixes (review rows R48 to R50).

**Release 1.0** is commit 9ddad31. Its database is that of run
`r20`, which `make signoff RUN=r20 NUM_CORES=10` built in one piece from a
clean checkout of commit 68c96f7 in 2 h 21 min here, and which passed the
release bars (`--release`, **SIGNOFF PASS**, 30 checks passed). Run `r22`,
`make signoff` in one piece from a clean checkout of commit 3f05eaa, built
it again with the same netlist and SPEF sums and ended SIGNOFF PASS.

Closed: the specification, the interface specification, the integration
notes and the review record; the Murphi models, with the allocator as built;
the whole RTL at full size, with eight changes after freeze; the
self-checking testbench with 12 runs, which pass on the RTL; constraints
for the three modes; the flow to GDS with its own floorplan, pin,
power-grid, scan swap, stitch and ordering, clock tree, route and ECO
scripts; the scan shift simulation and the four-state reset check; the CI
path; releases 1.0 and 1.1 under sign-off's release bars. For release 1.2:
the three port faults of release 1.1, the unbounded ring wait and the
packet start that a one-cycle ring wait took away fixed in the sources,
each with a test that fails on the RTL before its fix and
passes now and a sign-off fault that takes the fix out again, and the ring
and doorbell wait bounds proven by k-induction; `make report-clock` and
`make report-duty` failing on a missed target; the documents' figures and
rules that the interface review found false or missing; the ECO's spacing
stage; the views rules of release 1.1 for the current release; release
1.2's layout (run `r27`), which passes every check of the whole sign-off
but `faults`.

Open:

* Release 1.2's sign-off: bench sequences that catch
  `cx_burst_drop_no_takeover` and `cx_no_queue_tags` on the mended RTL (or
  an argument that those features no longer act at the ports, as for
  `cx_no_cancel`), then a whole run with the release bars, which also judges
  the two rebased patches.
* `host_clk` insertion, 367.5 / 364.1 ps on run `r27` against 350 ps (374.0
  ps on run `r20`) after three attempts.
* The shortest `host_clk` phase at the ports with SDF delays, 445.6 ps at
  SS and 459.0 ps at FF on run `r27` against 470 ps, from duty-cycle
  distortion along the tree. A trunk that carries the clock inverted
  reached 464.1 ps on run `r21` and failed sign-off.
* The analysis tables under `runs/` are those of run `r20`, release 1.0's
  layout, which the integration notes quote. `make analyses` ran on run
  `r27` (power 77.11 mW, SRAMs 50.71 mW; pins north 1,563, south 1,086, west
  115), but its tables are not committed until the notes' figures are
  taken from them.

## Release 1.2

Release 1.2 is a new layout, run `r27` (variant `eco3`), whose sources
carry five fixes of faults of release 1.1 and functional ECO 1's fix of the
stale ring read (run records "Release 1.2: three port faults and the clock
report, in a new layout", "Release 1.2: ring memory access bounded, in run
r25", "Release 1.2: packet starts kept for bound queues, in run r26" and
"Release 1.2: the whole sign-off of run r27"). What changed from release
1.1:

* a `max_payload` write during a packet acts from the next packet, so every
  write request's beats agree with its byte count (review row R48,
  `wr_payload_change`);
* a `max_read` write acts from the next read measured, so the parts of a
  read tile it and `tx_last` comes on its last part (R49,
  `tx_read_size_change`);
* `clk_rst_n` holds the ready and valid outputs from the pin's fall, also at
  power-up with a rate gate enable set and its clock stopped; in
  mid-traffic they now fall with the pin, asynchronously to `host_clk`
  (R50, `power_up_enable_set`);
* a post, a return or a refill read that waits for a binding read of its
  ring memory keeps the next packet start out, so under any traffic a post is written within 26
  cycles of its doorbell, a return within 38 of its free, and `db_ready` is
  low at most 8 cycles in a row (R52, `rx_ring_hold`, `make
  ring-wait-proof`, `make doorbell-wait-proof`);
* `make report-clock` and `make report-duty` fail when a target is missed
  (R51);
* only a wait for a binding read keeps a packet start out: a hit holds an
  append, and an append a refill read, for one cycle without keeping a
  start out, so 64-byte packets on bound queues keep the table's 2 cycles
  while posts and returns join their rings (R53, `rx_ring_rate`);
* the core is 21 sites wider (333.936 um), since the fixes took the
  synthesized area over 53% of the old core;
* both ECO passes keep the clock tree's wires and end with a spacing stage
  that routes again the nets laid too near a kept wide clock wire;
* the views hold an early and a late timing model per mode and corner, as
  release 1.1's did.
* sign-off gives each tool three times the command's default time limit
  (`patience = 3`), since its `faults` check builds the clean bench and
  thirteen fault benches side by side.

The specification, interface specification and integration notes also
state the transmit latencies that the design has (7 cycles from a doorbell
to its batch read, 4 from a completion beat to `tx`), the bounds of the post
and return windows and of `db_ready`, and the port rules that were missing.

## Release 1.0

Release 1.0 of `pdma` is commit 9ddad31. Its
database is run `r20`, built by `make signoff RUN=r20 NUM_CORES=10` from a
clean checkout of commit 68c96f7, whose flow files are those of this
commit but for the report `make report-duty`. `signoff run
signoff/pdma.toml -D run=r20 -D variant=eco --release` on it ended SIGNOFF
PASS (30 checks passed). What it holds:

* the RTL frozen at commit a24900f with the two changes after freeze listed
  below, the self-checking bench, the Murphi models and the constraints of
  the `fast`, `slow` and `shift` modes;
* the flow to GDS with the ECO, at 10 threads, and the hand-off views in
  `views/` (LEF abstract, pin order, constraints, six Liberty models), with
  the SHA-256 of the netlist, GDS and SPEF, which `make views RUN=r20
  VARIANT=eco` rebuilds;
* two of the specification's targets missed and listed, each after three
  attempts: `host_clk` insertion (374.0 ps against 350) and the shortest
  `host_clk` phase at the ports at gate level (443.5 ps against 470).

## Release 1.1

Release 1.1 is release 1.0's layout with the stale ring read fixed as a
functional ECO (`eco/eco1`, run record "Functional ECO 1 on release 1.0's
layout"). Its last commit is 54c8390. Release 1.2's sources carry the same
fix, so the ECO's patches, scripts and make targets (`eco/eco1`,
`flow/eco1.mk`, `flow/views_eco1.mk`, `signoff/pdma_eco1.toml`) stay in the
tree outside the build and CI, and run at commit 54c8390. The rings now cancel a held read, with no answer, in the cycle in
which a pop of its queue takes the slot it names. The frozen RTL, bench and
flow scripts are release 1.0's, so `make signoff` still rebuilds release
1.0 (run `r22` did, at commit 3f05eaa, with the same netlist as run `r20`
and SIGNOFF PASS), and the fix is a patch that `make eco1-src` applies to a
copy. Its database (flow variant `eco1` of run `r20`) passed `signoff run
signoff/pdma_eco1.toml -D run=r20 --release` (SIGNOFF PASS, 32 checks).
What it holds:

* the patched RTL and bench, whose twelve runs now chain the test of the
  fault (`+test=rx_rotate +then=rx_stale_read`) and eight runs of the
  protocol models' counterexamples, each with a fault in
  `signoff/pdma_eco1_counterexamples.toml` that takes its feature out;
* the allocator model with the same fix, passing at 4 and 16 ring slots
  (`make model`, 35 cases);
* the layout ECO on run `r20`'s database (`make eco1`): 37 cells of new
  logic for `held_request`, 25 buffers where it reads register nets far
  away and 5 for slew, placed in free sites with no placed cell moved, two
  incremental routes that keep the clock tree's wires, one cell of the patch
  sized, and four cells of release 1.0 given another threshold flavour of
  the same footprint (a buffer on release 1.0's worst setup path and the
  driver of a net over its slew limit, both slowed by the coupling of the
  new wires, and two input buffers against shift hold);
* the ECO's spacing stage, which found `_022277_` on the second track beside
  the kept three-times-wide trunk wire and routed it again with the bands
  beside the wide wires near its pins obstructed;
* `signoff/pdma_eco1.toml`, which includes the locked
  `signoff/pdma_eco1.limits.toml` (release 1.0's limits), with its
  `[frozen]` table (ports, pins, pin order, outline, placement and clock tree
  of release 1.0's final database) and goals (cells added, moved and
  removed, nets rerouted, setup and hold no worse than release 1.0's);
* the views of release 1.1 in `views/eco1/` at commit 54c8390, with an
  early and a late timing model per mode and corner, arcs for the forwarded
  clocks, and a GDS whose dates are cleared so that its SHA-256 repeats on a
  rebuild.

## RTL after freeze

The RTL was frozen at commit a24900f. Eight changes followed, each with a
failing test as its reason:

| commit | change | reason |
|---|---|---|
| 4704b71 | the host hold is set and the clock-ok synchronizers are cleared without a clock while the `host_clk` mux is stopped | `gatesim` from a random start, and `+test=power_cycle`, which fails on the frozen RTL |
| 2d57679 | a favoured engine takes the ring read request over a held read of another queue, and the dropped read is answered without a block | `+test=rx_burst`, which dropped a packet whose block was in its ring |
| 39fa2e8 | the rings cancel a held read in the cycle in which a pop of its queue takes the slot it names (functional ECO 1's fix, in the sources) | `+test=rx_rotate +then=rx_stale_read` |
| 05bc171 | `clk_rst_n` sets the host hold and clears the clock-ok synchronizers from the pin's fall, whatever the rate gate enables hold | `power_up_enable_set`, which fails on release 1.1's RTL |
| 05f4a1a | the write builder keeps a packet's request size from its first beat | `wr_payload_change`, which fails on release 1.1's RTL |
| 81c2e72 | the transmit readers take the read size once, when they measure a read, and carry it through plan and splitter | `tx_read_size_change`, which fails on release 1.1's RTL |
| 193ad68 | an append or a refill read that waits for a ring memory keeps the next packet start out | `rx_ring_hold`, which fails on the RTL before it |
| a029001, d7867e0 | only a wait for a binding read keeps a start out; a hit, which reads nothing, holds an append one cycle, and an append holds a refill read one cycle, and neither keeps a start out | `rx_ring_rate`, which fails on the RTL before it |

| item | value |
|---|---|
| `NUM_ENGINES` | 8 |
| synthesized cells and area (plain flip-flops, with the 8 SRAMs, names kept) | 69,657 cells, 14,665.1 um2 (run `r27`) |
| core | 333.936 x 82.89 um, 27,680.0 um2 (307 rows, 6,184 sites) |
| die | 338.256 x 87.21 um, 29,499.3 um2 (goal at most 29,500) |
| starting utilization | 53% | 52.98% (floorplan check passed) | 52.995% | flow, floorplan check |
| scan chains | 16 of 973 or 974 flip-flops, 1 lockup latch, ordered by clock leaf after the tree |

The outline is the narrowest 307-row core on the site grid at which the
synthesized area stays within the specification's 53% (specification, Area
and outline).

## Known weaknesses

* Under `clk_rst_n` in mid-traffic the ready and valid outputs fall with the
  pin, asynchronously to `host_clk`, since no logic without a clock can tell
  a stopped rate gate from a running one at power-up (review row R50). A
  transfer in the cycle of the fall may be taken by one side only, and the
  host domain's registers can see the hold change at any time in that
  cycle; `host_rst` clears them at the next edges. We did not check whether
  an SRAM write in that cycle can be disturbed. The integration notes tell a
  neighbor to reset with the block. The bench's check that no output moves
  between `host_clk` edges lets the six ready and valid outputs fall while
  `clk_rst_n` is low.
* `power_up_enable_set` reaches the power-up state of a gate enable at 1
  with its clock stopped through the ports, by stopping a running rate
  clock, since the bench cannot set a flip-flop inside the block; a random
  power-up state is reached only by sign-off's `gatesim` starts.
* The bench's reference model settles a post 16 cycles and a return 32 cycles
  after its doorbell, inside the interface specification's bounds of 26 and
  38 cycles, and fails a run in which `db_ready` is low 16 cycles in a row.
  No bench run reaches a longer wait, so the model is tighter than the
  specification there.
* The rings still cancel a held refill read when a pop takes its slot, but a
  refill read now waits 4 cycles at most, far fewer than the 15 pops after
  which its tag could match again. `rx_stale_read` no longer reaches the
  stale read, and the fault that takes the cancel out (`cx_no_cancel`) fails
  no run, so it is out of sign-off's faults. The Murphi allocator model has
  no start hold and still needs the cancel.
* `make ring-wait-proof` and `make doorbell-wait-proof` prove the wait
  bounds on the receive units around the ring memories, with the
  allocator's stage 1 stood in for, engine reads and pops left free and the
  memories' data left free. They do not cover the block's top level.
* `rx_ring_rate` checks the table's rate for 64-byte packets on bound
  queues with posts and returns joining their rings at eight engines, in
  the eight phases of posts against packets. With 32 engines it ran only in
  a probe build outside the bench's run list (2.000 cycles a packet in every
  phase, run record "Release 1.2: packet starts kept for bound queues, in
  run r26"), and no proof covers the rate.
* `max_payload` acts from the next packet and `max_read` from the next read
  measured. The reference model treats a CONTROL write while receive
  packets are pending as a fault and splits a read at the size of its first
  part, so `wr_payload_change` and `tx_read_size_change` check the split
  with their own code and the random runs never change a size in traffic.
* Release 1.1 and the functional ECO's scripts run only at commit 54c8390;
  `make eco1` never ran there in one piece from a clean checkout.
* The bench replays eight of the Murphi counterexamples, those whose
  sequence the ports can show; the others are driver rules, bounds of the
  model, or need packet starts one cycle apart, which the RTL never accepts
  (run record "Functional ECO 1 on release 1.0's layout"). Two of the eight
  faults are caught by the run that the counterexample is chained after,
  before the counterexample part runs, and `rx_stale_read` and the burst
  case are exact to the cycle, so a later change of pipeline timing can make
  them pass without the fault. Since the ring wait mend the burst case
  (`cx_burst_drop_no_takeover`) and the queue tag case (`cx_no_queue_tags`)
  pass with their faults in (run record "Release 1.2: the whole sign-off of
  run r27").
* Transmit reaches the goal only with a maximum read size of 256 B or more,
  since 128 tags of 128 B keep too little in flight.
* The move to eight engines, the ring layout and the RTL changes after
  freeze have had no second design review by a reviewer who had no part in
  them; review rows R48 to R51 record the faults of release 1.1 and their
  fixes.
* Three mutants survive within the bars: the reclaim counter memory's enable
  stuck at 1, the clear of the register port's acknowledge synchronizer stuck
  inactive and a one-cycle wait in the transmit packet reader's check stage.
  None of them changes a behaviour that the specification or the interface
  specification states. The first adds only idle reads, the second matters
  only for a metastable first stage, and the third moved transmit rates from
  64-byte to 1,500-byte packets by no more than the spread that the read
  latency gives (run record "Engine branches and surviving mutants"). No test
  kills them. Sign-off sets the first aside when its analysis of idle RAM
  reads finishes in time, so the count is 28 or 29 of 30 from run to run.
* One branch arm of the allocation engine, an engine asking for its first
  window slot outside the cycle after a pop, is never reached by the bench.
  It needs a dropped ring read whose engine pops before the empty answer
  comes back, and we found neither an input sequence that gives one nor a
  proof that none exists. The same arm in the cycle after a pop cannot be
  reached and is excluded from coverage with that argument.
* The scan chains are ordered by clock leaf after the tree, which took the
  tree step's hold buffers from 8,674 to 6,376 on the same placement, but
  the scan wire grew from 24.6 to 41.3 mm between cell centres (run record
  "Scan chains ordered by clock leaf"). 1,250 scan inputs still stand behind
  a hold buffer, most between two clock gate copies on one tap net, which
  the ordering counts as different leaves.
* The trunk and fishbone are three times the minimum width on M6 and M7, not
  double as the specification asks, because the kit's deck forbids a width
  that is an even multiple of the minimum there (M6.W.3, M7.W.3).
* Sign-off's DRC draws 62 of the die's 306 windows in a run, so a rule broken
  only in the others can pass unseen.
* No metal fill is drawn: the platform gives no fill configuration for ASAP7.
* The ECO judges its sizing with the routed parasitics, but a cell that
  changes footprint moves, and the nets that it routes again can come out
  longer or on lower layers: on a trial on run `release`'s database an
  enable net went from 48.7 to 84.6 ps of wire, and a path read +35.5 ps in
  the session and -24.2 ps at sign-off (review row R36). On runs `r16`,
  `r17` and `r19` setup held. A second pass (`make eco ECO_FROM=eco
  ECO_VARIANT=eco2`) on run `r18` repaired -52.2 ps in its session and
  read -28.7 ps at sign-off, since its route laid another enable net anew
  on M2 and M3, so `make signoff` runs one pass.
* Each ECO pass also routes again the kept nets whose wire ends on a routing
  window's edge over a pin (124 on run `r19`), to avoid DRT-1231 (review
  row R29), and these are timed with their old wires too. Nets whose pins
  span more than 40 um are left out of that rule and keep their wires
  (review row R39). No pin of them lost its access points on run `r19`,
  but the retry that would then route them again is the same incremental
  route that lengthened one on run `r18`.
* Both ECO passes keep the clock tree's wires, and the spacing stage routes
  again the signal nets that their routes lay nearer a kept wide wire than
  the spacing table allows, since the router does not hold new wires to
  that spacing (review row R38). On runs `r26` and `r27` the first pass's stage found
  two such nets on M6 (`net9970` beside `host_trunk_1_clk`, `_032671_`
  beside `host_trunk_root_clk` and `host_trunk_centre_clk`) and routed them
  again; the second pass's found none. The stage assumes wires on tracks and
  obstructs bands only within 10 um of the rerouted nets' pins.
* Shift hold at the forwarded clock outputs rests on their port buffers'
  threshold flavour alone: on run `r27` both are at the slowest flavour
  already, and the ECO's shift session reads 5.6 ps at `host_clk_south`
  against its margin of 8 ps (run `r25` failed there by 0.7 ps at sign-off,
  with 1.4 ps in its second pass's session). A layout whose tree reaches
  the ports earlier has no repair left in the ECO.
* The ECO gives the forwarded clock buffers the slowest threshold flavour to
  meet their shift hold at FF, so in the fast mode the forwarded clocks leave
  up to 34.4 ps after the mean register arrival at SS (19.5 ps on run `r16`).
* The routing margin of the flow's setup repairs does not bound the loss:
  with 40 ps after global routing, routing and extraction took 65 ps from
  the worst path on run `r16` (39 ps on run `release` with 20 ps).
* In a whole sign-off the command's `rtl` check runs beside the others and
  took 72 minutes in run `r27`'s, against 5 minutes alone. Runs `r23` and
  `r26` failed it in whole runs with the default time limits, each with the
  ring memory 2 enables and the descriptor store address differing and
  about 1,320 registers unmatched, and passed it alone. A time limit cutting
  the register matching short is the likely cause, not shown, since those
  runs' logs are gone; with `patience = 3` it passed in run `r27`'s whole
  run.
* The `faults` check builds eleven benches side by side at `-j 12`; in run
  `r27` they took 67 minutes each and up to 47.9 GB of the machine's 48 GB,
  and the run needed a swap file (4 GB of it used). With less memory or
  more jobs the builds can pass even the tripled limit or be stopped by the
  kernel.
* The ECO's clock path sizing (`ECO_CLOCK_SIZING=1`) tried every rate gate,
  mux and trunk, fishbone and tap cell at larger sizes and kept none on run
  `final`.

## Hand-off views

`make views RUN=r27 VARIANT=eco3` writes the block's views into
`build/views`, and `make views-update` copies those that are committed into
`views/`: the LEF abstract, the pin order, the constraints of each mode, and
for the fast and slow modes at SS, TT and FF a late and an early Liberty
timing model, each pair written in a session of its own corner. The late
model carries the latest clock-to-output of each output, the early one the
earliest, for a parent's hold analysis, and both carry arcs for the
forwarded clocks with the tree's insertion. Each pair is read back against
the block by `tests/views/check_model.tcl` and timed in a small parent by
`tests/views/check_parent.tcl`. The netlist, GDS and SPEF are too large to
commit, and `views/checksums.txt` gives their SHA-256; the GDS view has the
flow's dates cleared, so its sum repeats on a rebuild of the same layout.
Sign-off's `rebuilt` check compares the committed views with those it finds
built. The committed views are those of run `r27`, release 1.2's layout, which has not passed sign-off;
release 1.1's are in `views/eco1/` at commit 54c8390. The models carry no OCV. The constraints source the sign-off
command's own `sdc.tcl`, which a parent needs too. Integration is described
in the integration notes (doc/integration.rst).

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog 13, SymbiYosys with yices for `make
ring-wait-proof`, ImageMagick for `make picture` and,
for `make model`, the Debian package `rumur`. Only SIGNOFF PASS counts as
signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks, the four-state reset check, the two wait proofs, then the flow through global placement with its checks, the early sign-off of every mode and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages into `build/flow/$(RUN)` (default `base`), at `NUM_CORES` threads (default 8) |
| `make eco`, `make eco-route` | the ECO on the routed database of `RUN`, into flow variant `eco`: slew and setup by sizing and hold in the flow's constraints, hold in shift, one incremental route of both, final report and GDS; `eco-route` starts again from the route. `ECO_FROM` and `ECO_VARIANT` name the variant it starts from and the one it writes, for a second pass |
| `make eco2`, `make eco3` | the second ECO pass on the first pass's routed result (variant `eco2`, clock tree wires kept), which, as the first pass does, ends with the spacing stage (`make eco-spacing`: nets laid too near a kept wide clock wire are routed again), and a threshold-flavour pass on its routed result that routes nothing (variant `eco3`); `make signoff` runs all three and signs off `eco3` |
| `make signoff` | the flow from a clean checkout to GDS, the ECO, the views, the whole sign-off of the ECO's database (of the routed one with `SIGNOFF_VARIANT=base`), which renews `runs/signoff.csv`, and the project's own scripts: four-state reset, scan shift, `host_clk` insertion and skew at both rates, SLVT share and utilization, the rate switch at gate level, the duty-cycle report and the analyses. It fails if any of them fails |
| `make report-place`, `make report-clock` | placed slack; the clock report of the final database (`VARIANT=eco3` for the ECO's), which fails when a target is missed |
| `make scan-shift`, `make reset-xcheck` | the scan shift simulation of the final netlist (`VARIANT=eco` for the ECO's); the four-state reset check |
| `make ring-wait-proof`, `make doorbell-wait-proof` | k-induction proofs (sby, yices): an append waits at most 3 cycles and a refill read at most 4 at a ring memory; a post is written within 26 cycles of its doorbell, a return within 38 of its free, `db_ready` is low at most 8 cycles in a row and a transmit doorbell leaves within 9; each bound shown reached |
| `make rate-switch-gate` | the rate switch of the routed clock cone with SDF delays at SS and FF, in Icarus |
| `make report-duty` | the forwarded clocks' duty-cycle distortion by static timing, stage by stage from `clk_g5` to each port, at SS, TT and FF, of the final database or of `CLOCK_ODB`, which fails when a phase is under the limit |
| `make analyses` | rate mux paths in both modes, port slack by edge, pins by edge and power by SRAM, into tables under `runs/` (`POWER_SIGNOFF` names the sign-off folder whose power it reads) |
| `make views`, `make views-update` | the hand-off views into `build/views`, each timing model pair read back and timed in a parent, and the committed ones from there into `views/` |
| `make model` | the Murphi models, outside CI |
| `make picture` | the layout pictures of the placed and the final database |

`build/` is kept out of the repository.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, and the SRAM wrappers |
| `models/` | simulation models of the SRAM macros |
| `tb/`, `model/` | the testbench, the reference model and the Murphi models |
| `tests/` | the four-state reset check, the scan shift simulation, the gate-level rate switch and the timing model check |
| `flow/` | constraints by mode, flow settings, Tcl hooks and the make fragments of the rate switch, analyses and views |
| `signoff/` | sign-off configuration, the locked limits and the open items (`signoff/pending`) |
| `views/` | the hand-off views of the current release |
| `eco/eco1/` | functional ECO 1 of release 1.1, which runs at commit 54c8390: the patches of the RTL and bench, the netlist patch and the layout ECO's scripts |
| `doc/` | specification, interface specification, integration notes, review record, protocol models |
| `runs/` | the table of runs, a record of each run that decided something, the analysis tables and the sign-off figures (`runs/signoff.csv`) |
