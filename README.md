# Foamflower-PDMA

Foamflower-PDMA (`pdma`) is the host packet-DMA engine of a 400G server network
adapter. It sits between the PCIe Gen5 x16 controller on its north edge and the
packet buffer on its south edge. Receive packets from 64 queues take buffer
addresses from eight allocation engines and leave as memory writes that end with
a link header naming the queue's next buffer. Transmit doorbells start batched
descriptor reads and packet reads, whose completions go down to the packet
buffer. The block is implemented flat in ASAP7 at 1.0625 GHz (SS, 0.63 V,
100 C) with OpenROAD-flow-scripts, with eight SRAM macros.

![Routed layout of pdma, run release](doc/pictures/pdma_routed.png)

Routed layout (run `release`; `make picture RUN=release`): a 4:1 strip of
337 x 87 um routed on M2 to M7, the receive side's ring, table and counter
memories in the west, the tag memory and descriptor store in the east.

## Targets and results

Every layout figure below comes from run `release`, built at 10 threads in a
clean checkout: synthesis, floorplan and placement at commit 1b1b080, and the
clock tree, routing and GDS at commit 0028693, which adds only the scan
ordering by clock leaf after the tree (`make finish RUN=release
NUM_CORES=10`; its synthesized netlist has the same checksum as run
`final`'s, and its placement the same legalized wire length, 461,760.2 um,
and slack, +8.16 ps). Its routed database was
signed off whole with `signoff run signoff/pdma.toml -D run=release -D
variant=base -j 10 --record --out build/signoff/full` after `make views`,
which also gives `runs/signoff.csv`; the project's own scripts ran on the
same database. Between 0028693 and the commit of these figures only the ECO
scripts, the `signoff` make target, the views and documents changed. Bench
runs are those of `design.json`, and the last column names the check.

| target | limit | measured | check |
|---|---|---|---|
| receive throughput, 1,500-byte packets | at least 504 Gb/s | 510.1 Gb/s | bench `+test=workload` |
| transmit throughput, 1,500-byte packets | at least 504 Gb/s | 525.0 Gb/s | bench `+test=workload` |
| receive latency, first beat to write request | at most 7 cycles | 5 cycles | bench `+test=latency` |
| shortest `host_clk` phase over five switches each way, RTL | at least 470 ps | 470 ps | bench `+test=rate_switch` |
| shortest `host_clk` phase at the ports, SDF delays | at least 470 ps | 445.4 ps low at SS, 459.5 ps at FF: not met | `make rate-switch-gate` |
| RTL lines / branches covered | 90% / 90% | 100% / 99.83% | sign-off `coverage` |
| mutants caught, all modules / control | 85% / 70% | 96.7% (29 of 30) / 95% (19 of 20) | sign-off `mutants` |
| bench on the synthesized and routed netlists | every run passes | 24 of 24 | sign-off `gatesim` |
| no control output unknown after each reset (Icarus, four-state) | none | 216 checks passed from the starts `running` and `stopped` (RTL unchanged since) | `make reset-xcheck` |
| registers whose next state matches the RTL | every register | passed (3 of 50,256 compare points rest on 20,000 random cycles, not a proof) | sign-off `rtl` |
| placed setup slack, fast mode, SS | no worse than -47 ps | +8.2 ps | flow, detailed placement |
| starting utilization | 53% | 52.995% | flow, floorplan |
| die area | at most 29,500 um2 | 29,400.4 um2 | sign-off `goals` |
| setup slack, every mode and corner, extracted, 5% OCV | at least 0 | fast -18.9 ps at SS (38 endpoints): not met; slow and shift met | sign-off `slack` |
| hold slack, every mode and corner | at least 0 | fast and slow met at every corner; shift -106.7 ps at SS from the register port inputs: not met | sign-off `slack` |
| slew, capacitance, fanout | Liberty and SDC limits | 6 pins at FF over 320 ps by at most 1 ps (321.0 ps), none at SS: not met | sign-off `electrical` |
| `host_clk` skew, fast / slow rate | at most 80 ps | 49.7 / 50.7 ps | `make report-clock` |
| `host_clk` insertion, fast / slow rate | at most 350 ps | 357.4 / 355.3 ps: not met | `make report-clock` |
| clock pin slew, propagated tree, port registers near the mean arrival | sign-off `clocks` | passed | sign-off `clocks` |
| constraints read and no easier than the specification | sign-off `sdc` | passed | sign-off `sdc` |
| SLVT share of instances | at most 28% | 5.6% | `make report-clock` |
| utilization after routing | | 61.8% (78,621 instances) | `make report-clock` |
| hold buffers | | 6,474 (472.0 um2), from 8,915 (649.9 um2) on run `final` | routed netlist |
| global route overflow | none | 0 | flow, global route |
| detailed route violations | none | 0 (router's own check and sign-off `routing`) | flow, detailed route |
| DRC with the kit's deck | no class beyond a stock block's | passed | sign-off `drc` |
| LVS | clean | passed | sign-off `lvs` |
| static IR drop on the workload | at most 3% | 2.59% (18.1 mV) on VDD | sign-off `ir` |
| power on the workload, TT | | 77.49 mW | sign-off `power` |
| scan shift through all 16 chains | every bit | 16 chains passed, 1,052 cycles, chains ordered by clock leaf | `make scan-shift` |

## Status

pdma is not signed off. The whole sign-off of run `release` ended
SIGNOFF OPEN: 27 checks passed, with `slack` and `electrical` open under their misses in
`signoff/pending` beside the project's own (`host_clk` insertion and the
gate-level rate switch), and `frozen`, `antenna`, `levels`, `faults` and
`record` had nothing to judge.

Closed: the specification, the interface specification, the integration
notes and the review record; the Murphi models, with the allocator as built;
the whole RTL at full size, with two changes after freeze; the
self-checking testbench with 12 runs, which pass on the RTL and on the
synthesized and routed netlists; constraints for the three modes; the flow
to GDS with its own floorplan, pin, power-grid, scan swap, stitch and
ordering, clock tree, route and ECO scripts; a routed and streamed layout of
the current RTL built in a clean checkout (run `release`) with no router
violation, DRC and LVS clean, on which the whole sign-off has run in all
three modes; hold in the fast and slow modes at every corner; the `rtl`
check, with register names kept through synthesis; static IR drop; the scan
shift simulation and the four-state reset check; the hand-off views; the CI
path. The ECO's incremental route now converges (review row R29).

Open, each in `signoff/pending` with its figure and cause:

* Setup in the fast mode at SS, -18.9 ps on 38 clock gate enables of the
  allocator engines (from -26.7 ps on run `final` and -51.7 ps on run
  `fix`).
* Hold in shift, -106.7 ps at SS from the register port inputs, whose
  flip-flops take `scan_clk` from a host tap in shift while the flow repairs
  them on their own `cfg_clk` tree.
* Slew, 6 pins at FF by at most 1 ps.
* `host_clk` insertion, 357.4 ps against 350 ps after three attempts (from
  408.0 ps).
* The shortest `host_clk` phase at the ports with SDF delays, 445.4 ps
  against 470 ps, from duty-cycle distortion along the tree.

The ECO (`make eco`) was meant to close the first three. On run `final` its
route now converges (no DRT-1231, no router violation), but its repairs do not hold
at sign-off: its sessions did not bar the dont-use cells (fixed, and seen
in a rerun of its first repair step only), and a net that the ECO changes has no
parasitics in its session, so the database after it signed off at -131.2 ps
of setup, -50.2 ps of shift hold, 12 slew pins and 6 M6 spacing markers
(SIGNOFF FAIL; run record "Closure of the routed layout, class by class").
The signed-off database is therefore the routed one without the ECO, and
`make signoff` signs that off unless `SIGNOFF_VARIANT=eco`. `make signoff`
itself has not run in one piece: run `release` took its steps one by one, as
stated above.

## RTL after freeze

The RTL was frozen at commit a24900f. Two changes followed, each with a
failing test as its reason:

| commit | change | reason |
|---|---|---|
| 4704b71 | the host hold is set and the clock-ok synchronizers are cleared without a clock while the `host_clk` mux is stopped | `gatesim` from a random start, and `+test=power_cycle`, which fails on the frozen RTL |
| 2d57679 | a favoured engine takes the ring read request over a held read of another queue, and the dropped read is answered without a block | `+test=rx_burst`, which dropped a packet whose block was in its ring |

| item | value |
|---|---|
| `NUM_ENGINES` | 8 |
| synthesized cells and area (plain flip-flops, with the 8 SRAMs, names kept) | 69,174 cells, 14,619.5 um2 |
| core | 332.802 x 82.89 um, 27,586.0 um2 (307 rows, 6,163 sites) |
| die | 337.122 x 87.21 um, 29,400.4 um2 (goal at most 29,500) |
| starting utilization | 52.995% |
| scan chains | 16 of 971 or 972 flip-flops, 1 lockup latch, ordered by clock leaf after the tree |
| instances after routing (`make report-clock`, run `release`) | 78,621 |

The outline is the narrowest 307-row core on the site grid at which the
synthesized area stays within the specification's 53% (specification, Area
and outline).

## Known weaknesses

* The allocator model as built finds one fault that stays open: a ring read
  held at a busy memory while its queue is evicted, bound again and popped
  through a whole tag period lands a slot that no longer holds a block
  (`allocator_rtl_stale_read`, review row R20). The model counts slots modulo
  4, and in the RTL a tag aliases only after 15 pops, which needs a long run
  of binding reads on one memory. No bench test reaches it.
* The bench does not replay each Murphi counterexample sequence on its own.
  `+test=rx_burst` reproduces the burst drop that the model also found.
* Transmit reaches the goal only with a maximum read size of 256 B or more,
  since 128 tags of 128 B keep too little in flight.
* The move to eight engines, the ring layout and the two RTL changes after
  freeze have had no second design review.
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
* The ECO's repairs do not hold at sign-off. A net that the ECO changes has
  no parasitics in its session (EST-0027), so on run `final` the session
  read +9.8 ps of setup where sign-off of its routed database read
  -131.2 ps, and the shift session missed the register port's hold misses
  that sign-off finds (review rows R30 and R31). Its route converges: the
  DRT-1231 stop came from kept wires ending on a routing window's edge over
  a pin (R29).
* The ECO's clock path sizing (`ECO_CLOCK_SIZING=1`) tried every rate gate,
  mux and trunk, fishbone and tap cell at larger sizes and kept none on run
  `final`.

## Hand-off views

`make views RUN=release VARIANT=base` writes the block's views into
`build/views`, and `make views-update` copies those that are committed into
`views/`: the LEF abstract, the pin order, the constraints of each mode, and
a Liberty timing model of the fast and slow modes at SS, TT and FF, each
written in a session of its own corner and read back against the block by
`tests/views/check_model.tcl`. The netlist, GDS and SPEF are too large to
commit, and `views/checksums.txt` gives their SHA-256. Sign-off's `rebuilt`
check compares the committed views with those it finds built. The models
carry only the latest clock-to-output of each output, so a parent's hold
check against them is optimistic by up to 233 ps at SS (run `release`), and they carry no
OCV. The forwarded clocks carry no arcs. The constraints source the sign-off
command's own `sdc.tcl`, which a parent needs too. Integration is described
in the integration notes (doc/integration.rst).

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog 13, ImageMagick for `make picture` and,
for `make model`, the Debian package `rumur`. Only SIGNOFF PASS counts as
signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks, the four-state reset check, then the flow through global placement with its checks, the early sign-off of every mode and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages into `build/flow/$(RUN)` (default `base`), at `NUM_CORES` threads (default 8) |
| `make eco`, `make eco-route` | the ECO on the routed database of `RUN`, into flow variant `eco`: repairs in the flow's constraints, hold in shift, one incremental route of both, final report and GDS; `eco-route` starts again from the route |
| `make signoff` | the flow from a clean checkout to GDS, the views, the whole sign-off of the routed database (with `SIGNOFF_VARIANT=eco`, of the ECO's database after the ECO), and the project's own scripts: four-state reset, scan shift, `host_clk` insertion and skew at both rates, SLVT share and utilization, the rate switch at gate level and the analyses. It fails if any of them fails. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make report-place`, `make report-clock` | placed slack; the clock report of the final database (`VARIANT=eco` for the ECO's) |
| `make scan-shift`, `make reset-xcheck` | the scan shift simulation of the final netlist (`VARIANT=eco` for the ECO's); the four-state reset check |
| `make rate-switch-gate` | the rate switch of the routed clock cone with SDF delays at SS and FF, in Icarus |
| `make analyses` | rate mux paths in both modes, port slack by edge, pins by edge and power by SRAM, into tables under `runs/` (`POWER_SIGNOFF` names the sign-off folder whose power it reads) |
| `make views`, `make views-update` | the hand-off views into `build/views`, and the committed ones from there into `views/` |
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
| `views/` | the hand-off views of the final database |
| `doc/` | specification, interface specification, integration notes, review record, protocol models |
| `runs/` | the table of runs, a record of each run that decided something, the analysis tables and the sign-off figures (`runs/signoff.csv`) |
