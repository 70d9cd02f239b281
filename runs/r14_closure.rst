Closure of the routed layout, class by class
============================================

Run ``fix`` (frozen RTL) and its ECO left setup, hold, shift, slew, the
``rtl`` check, ``host_clk`` insertion and a thin IR margin open. Run ``final``
takes every fix below through routing in one run, on the RTL with the
power-up and ring read fixes: synthesis and floorplan at commit b9d716b with
the power grid of a7e2da7, then ``make finish`` at 10 threads from an empty
build folder (2 hours 23 minutes), the ECO, and the whole sign-off of the
routed database (``build/signoff/full``). Run ``release`` repeats run
``final`` in a clean checkout with the scan chains ordered by clock leaf
after the tree (see Hold buffers), and its routed database is the one signed
off last. Run ``close`` had taken the same
flow on the RTL before the ring read fix up to its second detailed route
iteration when its machine was shut down, and its figures below are those
of its clock tree and global route.

==================================  =====================  =====================  =====================
item                                ``fix`` after its ECO  ``final`` before ECO   ``release``
==================================  =====================  =====================  =====================
setup, fast at SS                   -51.7 ps, 38           -26.7 ps, 30           -18.9 ps, 38
                                    endpoints              endpoints              endpoints
hold at FF                          -2.3 ps, 1 endpoint    -3.0 ps, 4 endpoints   met
hold in shift, worst corner         -63.7 ps (SS)          -106.5 ps (SS)         -106.7 ps (SS)
slew over 320 ps                    16 pins at SS          1 pin at SS (327 ps)   6 pins at FF
                                    (426.7 ps)                                    (321.0 ps)
``rtl``: registers that differ      722 of 16,138          none, check passes     none, check passes
``host_clk`` insertion, fast at SS  408.0 ps               360.6 ps               357.4 ps
``host_clk`` skew                   59.5 ps                52.7 ps                49.7 ps
hold buffers                        12,669                 8,915 (649.9 um2)      6,474 (472.0 um2)
instances                           87,210                 81,061                 78,621
static IR drop, VDD                 2.92%                  2.51%                  2.59%
power on the workload, TT           75.0 mW                77.54 mW               77.49 mW
==================================  =====================  =====================  =====================

Register names (``rtl``)
------------------------

On run ``fix`` 722 flip-flops carried another register's name: synthesis
packed the six event counters into three 64-bit memory rows and ``opt_merge``
folded equal decode flip-flops. Synthesis now keeps those names
(``flow/scripts/synth.tcl``), which costs about 26 um2, so the outline was
derived again from the synthesized area of the current RTL, 14,619.5 um2, on
the site grid at no more than 53%: 6,163 sites, 52.995%, a die of
29,400.4 um2 against the goal of 29,500 (specification, Area and outline).
The check passes on the routed database of run ``final``::

    PASS  rtl          7 of 7 items passed, 2763 s

An earlier failure on the routed netlist of a clean-checkout run (1,325
registers) came only in a whole run at 10 jobs. Run alone on that run's
placed, clock-tree, global-route, routed and final databases the check passed
each time, and the routed and final netlists differ only in their supply
pins. We did not find what made that run differ.

Setup in fast at SS
-------------------

Every setup miss of run ``fix`` ended on a clock gate enable whose gate sat
above its registers' tree. The gates are now copied per cluster of registers
at the leaves (run record "Clock gates at the leaves of the host tree"). On
run ``final`` the tree step met setup at +14.4 ps and global route at
+20.1 ps with the flow's 20 ps margin, and detailed routing with extracted
parasitics gave -26.7 ps, 30. The worst paths still end on gate enables, now
from the address table's read data::

    fail setup/fast/SS: -0.026688 ns (at least 0), u_rx.u_alloc.u_table.u_macro/rd_out[56]
      to _116150__tap5_2/ENA; 30 of 33358 endpoints miss, by 0.319 ns in all

The ECO repairs them in its own timing (+9.8 ps setup, +8.0 ps hold after
51 hold buffers and 55 resized cells), but its incremental route did not
finish (see ECO route below), so the signed-off database is the one before
the ECO.

Hold in shift
-------------

The delay chain that balanced the ``cfg_clk`` tree against the ``host_clk``
tree in shift is gone. The scan clock of the ``cfg_clk`` test mux now comes
from the nearest host tap, so both trees share the trunk and fishbone in
shift, and no path between them misses hold on run ``final``. The flow's
constraints also time ``host_rst_n`` hold as shift does, and it is met.

What remains are the register port inputs. In shift their flip-flops take
``scan_clk`` from a host tap, after the mean arrival from which shift counts
every input, while the flow repairs them in the fast mode on their own
``cfg_clk`` tree, where they need no delay::

    fail hold/shift/SS: -0.10651 ns (at least 0), cfg_rst_n to
      u_clocks.u_cfg_reset_sync.u_sync.sync_stage1/D; 44 of 33346 endpoints miss

A second ECO session (``flow/scripts/eco_shift.tcl``) repairs hold against
the shift constraints. Run on the routed database before the ECO up to its
placement, it met every shift hold at +3.2 ps with two hold buffer chains
(19 cells), but it runs after the ECO's route, which did not finish.

Slew
----

The worst slews of run ``fix`` were port input buffers up to 142.6 um from
their pins. After global placement each input buffer now moves to its pin
(1,180 on run ``final``, the farthest by 145.4 um), and repair aims 15%
inside the slew and capacitance limits. One pin is left over the limit::

    fail slew/fast/SS: 1 pins over; worst place12192/A 0.327 ns (at most 0.32)

Hold buffers
------------

With the gates at the leaves, the tree step inserted 8,674 hold buffers and
global route 241 more, 8,915 in all (649.9 um2) against 12,669 on run
``fix``. The standard cells take 26.84 mW on the workload against 24.27 mW
on run ``fix`` after its ECO. The clock network rose from 9.11 to 11.58 mW
with the 1,454 gate copies at the leaves, while flip-flops (10.32 mW) and
logic (4.94 mW) stayed within 0.1 mW, so the fewer hold buffers show in area
more than in power. Followed along each chain of hold buffers in the
routed netlist, 3,969 of the 8,915 lead to a scan input, 2,713 to a port's
input buffer, 1,115 to a flip-flop's D pin and the rest to other cells,
output ports and macros.

The scan chains are now ordered by clock leaf after the tree (run record
"Scan chains ordered by clock leaf"). Run ``release`` takes that through
routing on the same synthesized netlist and placement: the tree step
inserted 6,376 hold buffers and global route 98 more, 6,474 in all
(472.0 um2, counted by cell in the routed netlist) against 8,915
(649.9 um2). The scan wire grew from 24.6 to 41.3 mm between cell centres and
the routed wire from 605,041 to 616,556 um; power on the workload is in the
table at the top.

``host_clk`` insertion
----------------------

Three attempts were made. The trunk and fishbone run three times the minimum
width on M6 and M7 (run record "host_clk tree"). Gates at the leaves took
out the gated subtrees and most balancing buffers: the latest register
arrival at the tree step fell from 396.8 ps on run ``fix`` to 353.0 ps. The
ECO's sizing of the rate gates, the OR, the test mux and every trunk,
fishbone and tap buffer found no larger size that lowers the latest arrival
by 1 ps (0 of its cells resized, in 20 minutes). Routed, the insertion is
360.6 ps at the fast rate and 357.6 ps at the slow rate. Along tap 6 at SS
the rate gate, OR and test mux take 56 ps, the trunk and fishbone to the tap
171 ps against the specification's 130, and the local tree and gate about
105 ps::

    u_clocks.u_fast.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)    13.1   19.0
    u_clocks.u_mux_or.u_or/Y (OR2x2_ASAP7_75t_SL)             16.7   35.7
    u_clocks.u_host_test_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)    20.1   55.7
    host_trunk_root/Y (BUFx16f_ASAP7_75t_SL)                  18.4   74.1
    host_trunk_1/Y (BUFx16f_ASAP7_75t_SL)                     34.7  108.8
    host_trunk_centre/Y (BUFx16f_ASAP7_75t_SL)                33.6  142.3
    host_spine_west/Y (BUFx16f_ASAP7_75t_SL)                  32.9  175.2
    host_branch_wo/Y (BUFx16f_ASAP7_75t_SL)                   28.0  203.3
    host_tap_6/Y (BUFx12f_ASAP7_75t_SL)                       23.9  227.1

The miss of 10.6 ps stays listed. The trunk buffers drive about 40 um of wide
M6 and M7 each at 33 ps a stage, so the next step would be fewer, larger
stages or a second trunk layer pair, which we have not tried.

IR drop
-------

The drop map of run ``fix`` peaked at 2.92% on the first row above the
descriptor store, under tap 9's clock buffers. The core grid stopped 2 um
from each macro, so the nearest M6 strap lay over the gap and the core M5
straps there reached M6 only 4.8 um higher. The macro grid's halo is now
1 um at the top of the descriptor store and the bottom of the tag store, and
the M5 straps join the M6 strap at 67.86 um instead of 73.26 um. Run
``final`` peaks at 2.51% (17.6 mV) on VDD. The peak has moved to the first
row above ring memory 2, at (103.5, 65.6) under tap 5's clock buffers, where
the nearest M6 strap lies 2.2 um above the rows' edge, which leaves 0.49%
of the 3% limit.

ECO route
---------

The first ECO of run ``final`` rerouted the 289 nets its edits touched,
globally in 35 seconds with no overflow, and its detailed route stopped on
DRT-1231 at the scan enable pin of ``u_rx.u_builder.beat_store[0][452]``, a
flip-flop in the bottom row among unchanged cells, with no new or moved cell
within 3 um::

    [ERROR DRT-1231] Pin u_rx.u_builder.beat_store\[0\]\[452\]$_DFFE_PP_/SE does not have access point

It stopped there in every attempt, at 4 and at 12 threads, so the cause is
not a race. Read on the routed database:

* The pin's net (``net12903``, scan enable, 56 pins) was not touched: no pin
  of it changed, and none of its cells moved or changed master. The pin
  access step of the ECO session still gave the pin its preferred access
  point at the west end of the pin (x = 122.697 um).
* The scan enable pin of ``SDFHx1`` has an M2 shape across the cell, joined
  to M1 shapes at both ends. The kept wire of ``net12903`` runs on M2 over
  the pin's east end and is split at x = 123.690 um, where it has a point.
* The global routing cells are 0.57 um wide, and the detailed router's
  routing windows in its first iteration are 7 cells, 3.99 um: 123.690 um is
  the edge between two windows.
* In its incremental mode the router builds each kept net's pins from the
  wire ends inside a window and takes only the access points that lie in
  that window (``initNet_term_helper`` in the router's source, which raises
  DRT-1231 when none is left). The window east of 123.690 um holds the wire's
  end on the pin but none of the pin's access points, and the router stops.

So the error comes from kept wires, not from the edits: any kept net whose
wire has a point on a window's edge over one of its pins can stop the route
once the router works near it. A scan of run ``final``'s wires for points
on the window edges of the first three iterations (cells 0, 2 and 5 modulo
7, the offsets 0, -2 and -5 cells), inside the box of a pin of the same net,
found 156 nets; ``net12903`` was among them. ``flow/scripts/eco_route.tcl``
now takes the wires of those nets too before the global route, and the
retry loop (the pin read from the log, the cell's nets unrouted, a new global
route for them) stays as a fallback.

Two more changes came from the second attempt of the old script, which got
past the pin and then ended with 696 violations that sixty iterations did
not change, every one between a rerouted net and a kept wire, most at the
edges of the first iteration's windows:

* Cells that only changed threshold flavour keep their wires. The kit's R, L
  and SL layouts of a cell differ only in the threshold marker layer, and
  ``flow/scripts/eco_common.tcl`` compares the masters' sizes and pin shapes
  to decide it; on run ``final`` 44 cells kept their wires so, and such
  cells are locked in the placement step.
* The nets of any violation left after the route, kept ones too, lose their
  wires and are routed again, at most three rounds. On the 696 violations of
  the old route one round routed 419 nets again and ended with none
  (4,939, 245, 97, 2, 2 and 0 violations by iteration; a trial on that
  database, not a run of the committed script).

The ECO now runs in three sessions: repairs in the flow's constraints
(``eco.tcl``), hold in shift (``eco_shift.tcl``), and one incremental route
of both (``eco_route_run.tcl``); ``make eco-route`` starts again from the
route. The clock path sizing of the third ``host_clk`` attempt runs only with
``ECO_CLOCK_SIZING=1``, since it kept no cell.

Run ``final``'s ECO (``make eco RUN=final NUM_CORES=12`` for the two repair
sessions, then ``make eco-route RUN=final NUM_CORES=8`` with the scripts of
commit b1deafc):

==========================================  =========================
step                                        result
==========================================  =========================
repair_design                               16 buffers (slew)
setup repair, flow's constraints            -27.8 to +9.8 ps: 55 cells
                                            resized (8 up, 47 flavour)
hold repair, 8 ps margin                    -8.4 to +8.0 ps: 51 buffers
cells placed among locked neighbours        75
hold repair in shift                        -113.4 to +3.2 ps: 15 buffers
nets routed again                           345: 189 touched, 156 on a
                                            window's edge over a pin
global route                                no overflow
detailed route                              2,585, 149, 23, 1, 1, 0
                                            violations; no DRT-1231, no
                                            cleanup round
wire length                                 605,561 um (605,041 before)
time                                        about 45 minutes at 8
                                            threads beside another run
==========================================  =========================

The ECO's database signed off whole (``signoff run signoff/pdma.toml -D
run=final -D variant=eco -j 10 --record``, after ``make views RUN=final
VARIANT=eco``) routes clean: ``routing``, ``drc`` and ``lvs`` pass. Its
timing does not hold what the ECO session saw:

==================================  =====================  =====================
item                                ``final`` before ECO   ``final`` after ECO
==================================  =====================  =====================
setup, fast at SS                   -26.7 ps, 30           -131.2 ps, 48
                                                           (TNS -1.85 ns)
hold at FF, fast                    -3.0 ps, 4             met
hold in shift, SS / TT / FF         -106.5 / -84.6 /       -50.2 / -46.9 /
                                    -75.5 ps               -53.9 ps
slew over 320 ps at SS              1 pin (327 ps)         12 pins (366.1 ps)
==================================  =====================  =====================

Read from the sign-off's worst path, two faults of the ECO session cause
the setup and slew misses:

* The session never barred the project's dont-use cells, which every flow
  stage script does for itself (``set_dont_use``). Its ``repair_design``
  repaired a long enable net with ``wire22327``, an ``HB1xp67`` hold buffer
  that drives six clock gate copies at 268 ps of slew and 149 ps of delay,
  and its hold repair used ``HB4xp67`` cells. ``eco.tcl`` and
  ``eco_shift.tcl`` now bar the list. Run again up to ``repair_design`` on
  the same input, the session inserted 16 buffers of the allowed sizes and
  read setup -19.2 ps where it had read -27.8 ps.
* A net that the repairs change loses its extracted parasitics and has no
  wire at all in the session (EST-0027), so the session read +9.8 ps of
  setup after its repairs. Placement estimates under the extraction stop
  ``repair_design`` (EST-0104, inconsistent parasitics state). Giving the
  session parasitics for changed nets is open.

In shift the session saw 16 hold misses, the worst -113.4 ps at the
``cfg_clk`` reset synchronizer, and met them at +3.2 ps; sign-off finds 33 to
48 misses from ``cfg_wdata`` into the register port at every corner, which
the session did not report. The session loads both corners, and its input
delays are referenced to a register chosen by its mean arrival, which may
not be the register that sign-off's one-corner sessions choose. That cause
is suspected, not shown.

So the ECO route converges, and the ECO's repairs are not yet fit to sign
off. The signed-off figures of the README stay those of the routed
databases before an ECO.
