Register port scan clock, setup margin and a sizing ECO
=======================================================

Run ``release`` signed off with three classes open: setup in the fast mode
at SS (-18.9 ps, 38 clock gate enables), hold in shift (-106.7 ps at SS,
44 to 60 endpoints at each corner) and slew at FF (6 pins, 321.0 ps). This
record gives the cause of each, read from that run's sign-off reports, the
fixes, the ECO's trial on run ``release``'s routed database, and run ``r16``,
which took them through the flow and sign-off.

Hold in shift
-------------

Every failing endpoint at SS, TT and FF was a register port flip-flop: from
``cfg_rst_n`` into the first stage of the register port's reset
synchronizer and four other flip-flops (-106.7 ps at SS), from
``cfg_wdata``, ``cfg_addr``, ``cfg_req`` and ``cfg_write`` into the held
request (-51.2 ps), and from host flip-flops into the register port (the
acknowledge data into ``cfg_rdata``, -19.2 ps at FF, and two reset bridge
flags into their synchronizers, -37.0 ps at FF).

In shift ``scan_clk`` reaches the register port through the ``cfg_clk``
test mux, whose scan input the pre-tree script had hung on the nearest tap,
so the tree builder made it a sink of that tap's local tree. In the worst
path the mux input took ``scan_clk`` at 311.5 ps (a leaf of ``host_tap_1``),
and the mux, the ``cfg_clk`` tree and its clock gate brought it to the
flip-flops at 450.5 ps, against 291.1 ps at the reference register that the
shift constraints count every input from. The register port ran about
160 ps behind the host registers in shift, and neither the inputs nor the
crossings from the host tree into it had that much data delay. The flow
never saw these paths: it times the fast mode, where the same flip-flops run
on ``cfg_clk`` from its own pin and both kinds of path are crossings or
asynchronous inputs without a hold check.

Fixes:

* After the tree (``flow/scripts/cts_post.tcl``) the mux's scan input moves
  to the ungated host tree net, driven within 60 um of the mux, whose
  arrival plus the ``cfg_clk`` tree below the mux input comes nearest the
  mean host register arrival. On run ``release``'s placement it moved from
  ``clknet_leaf_12_host_tap_1_clk`` to ``host_tap_1_clk`` (243.5 ps at SS in
  the flow's fast-mode view), and the ``cfg_clk`` tree below the mux input
  takes 96.0 ps, so the register port takes ``scan_clk`` at about 339.5 ps
  against the mean of 330.4 ps: 9 ps behind instead of 160.
* The flow's constraints (``flow/constraints/pdma_flow.sdc``) give the
  register port inputs, once the tree is built, a second minimum input
  delay against ``cfg_clk`` that reproduces their shift hold: the host and
  ``cfg_clk`` reference arrivals, less the late-derated difference between
  ``scan_clk`` at the mux's scan input and ``cfg_clk`` at its functional
  input. On run ``release``'s tree database this check read -53.2 ps at
  ``held_wdata[4]`` where shift sign-off of the routed database read
  -51.2 ps. With the scan input moved, the extra delay is -9.9 ps.
* The fast mode's hold false path from ``cfg_rst_n`` is left out of the
  flow's constraints, as the one from ``host_rst_n`` already was, so that the
  flow repairs the hold that shift times. Sign-off's fast and slow modes are
  unchanged.

Setup in the fast mode at SS
----------------------------

The worst path (-18.9 ps) ran from ``u_rx.u_alloc.compare_queue[1]``
through the compare logic and four levels of fan-out buffering, the last a
``BUFx2`` driving 11 loads (109.6 ps), into an ``OR3x4`` whose 42.6 fF net
reaches the enable of a clock gate copy at another tap with 58.9 ps of wire
and 202 ps of slew, which costs 63.3 ps of setup time at the gate. The
launching flip-flop sits behind a gate copy and takes its clock at
366.9 ps, the gate copy that the path enables takes its own from a leaf at
291.4 ps: 75.5 ps of skew against the path, of which the common path gives
29.0 ps back. That is the one clock gate delay between a gate's clock pin
and its registers, since the copies at the leaves (run record "Clock gates
at the leaves") took the gated subtrees out of the enable paths; the rest
is the long enable nets to the copies. At
global routing the flow's repair had brought this path to +20.0 ps, its
margin then; after detailed routing and extraction it read -18.9 ps. The
loss, 39 ps, is the difference between the global route's estimate and the
extracted wires on these long nets.

Fixes:

* The setup repairs after the tree and after global routing aim 40 ps
  beyond the limit (``cts_post.tcl`` and ``pre_global_route.tcl``);
  synthesis to placement keep 20 ps, so run ``r16``'s placement is run
  ``release``'s.
* Hold repair runs on its own with the 20 ps setup margin. It adds no delay
  that leaves a path less setup slack than its margin, and in a trial on run
  ``release``'s placement a single repair with 40 ps left a scan input
  (``u_regs.counter[4][0]`` SI) at -28.8 ps through more than 4,000
  iterations.
* The ECO repairs what routing still takes, by sizing (below).

Slew at FF
----------

All six pins are loads of ``net11501``, which a ``BUFx10`` drives to 81
loads; at FF sign-off's extraction put its far end at 321.0 ps, and at SS
below the limit. The flow's repair ran on global route estimates with a 15%
margin.

The ECO
-------

On run ``final`` the ECO buffered and cloned on nets that then had no
parasitics in its session (EST-0027), read +9.8 ps of setup and signed off
at -131.2 ps. A cell that only changes size or threshold flavour keeps its
nets' pins, and so the extracted parasitics that its timing is read with.
``flow/scripts/eco.tcl`` now repairs:

* slew by sizing: the driver of every pin over 90% of the 320 ps limit at
  either corner moves one size up its family and flavour, a round at a time,
  for at most four rounds; ``repair_design`` with no margin buffers only
  what that leaves over the limit;
* setup by sizing and threshold flavour alone (``repair_timing -setup``
  with buffering, cloning, pin swaps and buffer removal skipped), to 10 ps;
* hold, which adds buffers whose new nets read less delay in the session
  than they have, and so errs towards more delay.

The resizer's master swaps call back into the global router, whose nets an
ECO session has not loaded: on run ``release``'s routed database the first
swap of ``repair_timing`` crashed (signal 11 in
``grt::GlobalRouter::addDirtyNet``) unless a buffer had been inserted
before. The session now runs ``global_route`` on the routed database first
(7 s; the wires stay as routed).

Trial on run ``release``
------------------------

``make eco RUN=ecotest NUM_CORES=4`` on a copy of run ``release``'s routed
database and extraction, with the ECO scripts above and the flow
constraints with the register port's shift hold:

==========================  ===========  =========  ===========
step (session figures)      setup (ps)   hold (ps)  cells
==========================  ===========  =========  ===========
input                       -18.9        -86.7
slew sizing                 -18.9        -86.7      13 upsized,
                                                    0 pins over
                                                    320 ps
setup by sizing             +10.6        -86.7
hold                        +10.6        +8.0       159 to place
shift hold session          n/a          -42.3 to   18 to place
                                         +3.1
==========================  ===========  =========  ===========

The route touched 480 nets (134 of them kept nets ending on a routing
window's edge over a pin, the DRT-1231 precaution of run record "Closure of
the routed layout, class by class") and ended with no router violation after
the sixth iteration. ``signoff run signoff/pdma.toml -D run=ecotest -D
variant=eco --only slack,electrical,routing`` on the result:

* electrical: every slew at or under 320 ps at every corner (the FF pins of
  run ``release`` fixed by sizing);
* setup in the fast mode at SS: -24.2 ps at 4 endpoints, on the enables of
  the gate copies ``_116150__tap5_*``, from -4.2 ps on run ``release``. The
  session had read +35.5 ps there. Its enable net was routed again: its
  wire went from 48.7 ps and 180 ps of slew to 84.6 ps and 268 ps (review
  row R36);
* hold in shift: -7.8, -12.1 and -19.2 ps at SS, TT and FF from the
  acknowledge data into ``cfg_rdata``, crossings into the register port,
  which on run ``release``'s tree still took ``scan_clk`` 160 ps late;
* routing: 21 M6 and M7 spacing markers between nets that the ECO routed
  again and the 3x-wide trunk and fishbone wires that it kept (review row
  R38).

A second pass of the ECO on that result (``make eco RUN=ecotest
ECO_FROM=eco ECO_VARIANT=eco2``) read -24.2 ps at its input, as sign-off
did, and repaired it to +10.2 ps by sizing; it was stopped during its route
to free the cores for run ``r16``.

Run r16
-------

A clean checkout of commit a7ddce1 built with ``make signoff RUN=r16
NUM_CORES=10``, in one piece. Its checkout was moved to commit c1178e1
before the tree step, to commit b341b12 before the ECO and to commits
3e95520 and c971a1f before sign-off; the commits between change only the
tree, global route and ECO scripts, the ``eco`` make target and
``signoff/pending``. Synthesis to placement gave run ``release``'s netlist
(same checksum), legalized wire length (461,760.2 um) and placed slack
(+8.16 ps).

============================  ==============  =============  ======================================
step                          setup (ps)      hold (ps)      other
============================  ==============  =============  ======================================
tree, after repair            +25.0           +8.8           6,394 hold buffers; register port
                                                             takes scan_clk at 339.5 ps against
                                                             the mean 330.4 ps; register port
                                                             inputs held 9.9 ps earlier
global route, after repair    +40.3           +10.0          0 overflow, 754,295 um, 91 more hold
                                                             buffers
detailed route                                               61 min at 10 threads, 0 violations,
                                                             615,596 um
ECO session, input            -25.0           -0.1           the flow's extraction
ECO session, after repairs    +11.5           +8.1           12 drivers upsized for slew, 57 cells
                                                             placed
ECO shift session             n/a             -4.8 to +3.2   8 cells placed
ECO route                                                    280 nets touched (141 at window
                                                             edges), 0 violations after the sixth
                                                             iteration
============================  ==============  =============  ======================================

Routing and extraction took 65 ps from the worst setup path between global
routing (+40.3 ps) and the ECO's input (-25.0 ps), more than the 39 ps of
run ``release``: the larger margin moved the loss, it did not remove it.
The ECO's sizing repaired it.

Whole sign-off of the ECO's database (``signoff run signoff/pdma.toml -D
run=r16 -D variant=eco -j 10 --record``, about 70 minutes): SIGNOFF FAIL, 27
checks passed.

=========================  =====================================================
check                      result
=========================  =====================================================
slack                      open: setup met everywhere (worst +9.3 ps, fast at
                           SS, from -18.9 ps on run ``release``); hold met in
                           fast and slow (worst +6.8 ps, fast at FF); shift
                           hold +8.4 ps at SS, +3.0 ps at TT, -0.4 ps at FF
                           (``cfg_wdata[2]`` into ``held_wdata[2]``) and
                           -0.2 ps of output hold at ``host_clk_south``, from
                           -106.7, -84.9 and -76.0 ps on run ``release``
electrical                 passed at every corner (6 pins over at FF on run
                           ``release``)
routing                    failed: 6 M6 spacing markers between ``_031047_``,
                           which the ECO routed again, and the 3x-wide M6 wire
                           of ``host_trunk_root_clk``, which it kept; the
                           router had reported none (review row R38)
ir, power                  2.59% (18.1 mV) on VDD; 77.49 mW on the workload
mutants                    28 of 30, 19 of 20 in control
drc, lvs, rtl, gatesim     passed
=========================  =====================================================

A routing check alone (``--only routing``) on the same database had found
the markers while the views were built; the row for them went into
``signoff/pending`` at commit c971a1f, after the whole sign-off had read that
file, so the run ends FAIL rather than OPEN.

The project's own scripts on the same database: ``host_clk`` insertion
364.9 ps at the fast rate and 362.8 ps at the slow rate, skew 55.0 and
56.0 ps, SLVT share 5.8%, utilization 61.7% of 78,655 instances (``make
report-clock``); scan shift passed on all 16 chains over 1,052 cycles
(``make scan-shift``); the rate switch at gate level fails as before, with
the shortest low phase 444.9 ps at ``host_clk_south`` at SS and 458.6 ps at
``host_clk_north`` at FF, and 467.5 ps already at the rate mux output at SS
(``make rate-switch-gate``). The final netlist has 6,541 hold buffers
(476.8 um2; 6,474 on run ``release``). Insertion rose by 7.5 ps against run
``release``; its cause was not traced.

A single-corner shift session was tried on the ECO's result (a second pass,
``ECO_VARIANT=eco2``, with ``eco_shift.tcl`` run once for each corner and
``CORNERS`` set to that corner; the change was not kept): at FF
alone it read +3.3 ps at its worst endpoint, on the first pass's database
with the second pass's four cell changes, where sign-off of the first
pass's database found -0.4 ps, so the difference is not the two corners that the
shift session loads. Suspected, not traced: the flow extracts one set of
parasitics and the ECO reads it at both corners, where sign-off extracts each
corner, FF with minimum RC.
That pass was stopped before its route.
