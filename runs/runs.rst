Runs
====

Every run below was made with OpenROAD-flow-scripts from this repository's
``flow/config.mk`` in ``build/flow/<run>``, at 4 threads up to the placement
on the 331 x 83 um outline and at 8 threads from then on. Slack is the fast
mode at the SS corner with 5% OCV and 30 ps setup uncertainty. Placement slack
has ideal clocks, so hold before the clock tree is shown only for reference.

==============  ==========  ======================  ========  ==========  =======  ========  =====  ===========================
run             engines     stage reached           WNS (ps)  TNS (ns)    hold     overflow  DRC    area
==============  ==========  ======================  ========  ==========  =======  ========  =====  ===========================
trial           16          synthesis               n/a       n/a         n/a      n/a       n/a    86,736 cells, 16,652 um2
trial_measured  16          detailed placement      -413.9    -996.2      n/a      0.194     n/a    59% of 312 x 78 um
lead8           8           floorplan               n/a       n/a         n/a      n/a       n/a    63,617 cells, 13,833 um2
trial_spread    8           detailed placement      +22.9     0           -15.9    0.195     n/a    63,617 cells synthesized
base            8           detailed placement      -28.3     -0.29       -15.9    0.193     n/a    68,620 cells, 59.5% of
                                                                                                    312 x 78 um
base (outline)  8           detailed placement      -286.3    -240.7      -14.5    0.195     n/a    68,410 cells, 53.0% of
                                                                                                    331 x 83 um
base (closure)  8           detailed placement      -1.9      -0.005      -11.6    n/a       n/a    68,820 cells, 53.1% of
                                                                                                    331 x 83 um
base (final)    8           detailed placement      +5.6      0           -11.8    n/a       n/a    68,820 cells, 52.99% of
                                                                                                    331.8 x 82.9 um, 58.1%
                                                                                                    placed
base (final)    8           clock tree              -2.2      -0.003      -40.5    n/a       n/a    85,139 instances, 64.2%
base (final)    8           global route            +0.6      0           +10.0    0         n/a    2,634 more hold buffers
fix             8           detailed placement      +21.2     0           -12.2    n/a       n/a    68,735 cells, 52.998% of
                                                                                                    332.2 x 82.9 um, 58.0%
                                                                                                    placed
fix             8           clock tree              +0.1      0           -40.2    n/a       n/a    85,185 instances, 64.2%
fix             8           global route (25%)      n/a       n/a         n/a      595       n/a    failed: M6 and M7 overflow
fix             8           global route (10%)      +0.2      0           +10.0    0         n/a    745,636 um of wire, 1,962 more hold buffers
fix             8           detailed route, GDS     -60.5     -4.59       -5.8     n/a       0 / 4  87,210 placed cells, 65.2%,
                                                                                                    603,613 um of wire
fix, ECO        8           ECO, fresh route, GDS   -51.7     -0.72       -2.3     0         0 / 0  64.9%, 752,202 um of global
                                                                                                    route
alloc_before    8           synthesis               n/a       n/a         n/a      n/a       n/a    68,829 cells, 14,598.3 um2
alloc           8           floorplan               n/a       n/a         n/a      n/a       n/a    69,174 cells, 14,619.5 um2,
                                                                                                    53.07% of 332.3 x 82.9 um
ctstrial        8           clock tree (partial)    +0.3      0           -37.4    n/a       n/a    83,901 instances, 12,046.6
                                                                                                    um2 of cells, on ``fix``'s
                                                                                                    placement
ctstrial2       8           clock tree              +20.3     0           +9.3     n/a       n/a    80,293 instances, 11,776.6
                                                                                                    um2 of cells, on ``fix``'s
                                                                                                    placement
close           8           clock tree              +7.9      0           +9.2     n/a       n/a    1,492 clock gate copies,
                                                                                                    8,808 hold buffers
close           8           global route            +20.2     0           +10.0    0         n/a    774,717 um of wire, 656 more
                                                                                                    hold buffers
close           8           detailed route          n/a       n/a         n/a      n/a       n/a    cut off in its second
                                                                                                    iteration (4,715
                                                                                                    violations)
final           8           synthesis               n/a       n/a         n/a      n/a       n/a    69,174 cells, 14,619.5 um2
final           8           detailed placement      +8.2      0           n/a      n/a       n/a    52.995% of 332.8 x 82.9 um
final           8           clock tree              +14.4     0           +8.1     n/a       n/a    1,454 clock gate copies,
                                                                                                    8,674 hold buffers
final           8           global route            +20.1     0           +10.0    0         n/a    747,687 um of wire, 241 more
                                                                                                    hold buffers
final           8           detailed route, GDS     -26.7     -0.32       -3.0     n/a       0 / 0  81,061 instances, 62.4%,
                                                                                                    605,041 um of wire
final, ECO      8           ECO, incremental route  n/a       n/a         n/a      0         n/a    stopped on DRT-1231
final, ECO 2    8           ECO, routed, GDS        -131.2    -1.85       met      0         0 / 0  345 nets rerouted; shift
                                                                                                    hold -50.2 ps; 6 M6
                                                                                                    spacing markers at the
                                                                                                    trunk (sign-off routing)
reorder         8           clock tree              +19.8     0           +8.8     n/a       n/a    61.88%, 6,376 hold buffers,
                                                                                                    scan chains by clock leaf
release         8           clock tree              +19.8     0           +8.8     n/a       n/a    6,376 hold buffers, scan
                                                                                                    chains by clock leaf
release         8           global route            +20.0     0           +10.0    0         n/a    757,519 um of wire, 98 more
                                                                                                    hold buffers
release         8           detailed route, GDS     -18.9     -0.26       met      n/a       0 / 0  78,621 instances, 61.8%,
                                                                                                    616,556 um of wire, 6,474
                                                                                                    hold buffers
ecotest         8           ECO on release's        -24.2     n/a         n/a      n/a       0/21   sizing ECO: slew met; shift
                            routed database                                                         hold -19.2 ps at FF; 21 M6
                                                                                                    and M7 markers at the trunk
r16             8           clock tree              +25.0     0           +8.8     n/a       n/a    6,394 hold buffers, register
                                                                                                    port scan clock 9 ps after
                                                                                                    the mean
r16             8           global route            +40.3     0           +10.0    0         n/a    754,295 um of wire, 91 more
                                                                                                    hold buffers
r16             8           detailed route          -25.0     -0.22       -0.1     n/a       0      615,596 um of wire (ECO's
                                                                                                    input)
r16, ECO        8           ECO, GDS, sign-off      +9.3      0           -0.4     n/a       0 / 6  78,655 instances, 61.7%,
                                                                                                    6,541 hold buffers; shift
                                                                                                    hold -0.4 ps at FF; 6 M6
                                                                                                    markers at the trunk
r17, ECO        8           ECO on r16's routed     +13.9     0           +1.4     n/a       0 / 0  78,761 instances, 61.8%,
                            database, sign-off                                                      6,647 hold buffers; trunk
                                                                                                    rerouted; SIGNOFF PASS
r18             8           detailed route          -25.5     -0.23       0.0      n/a       0      615,587 um of wire; make
                                                                                                    signoff in one piece
r18, ECO        8           ECO, GDS, sign-off      -52.2     -0.44       +3.2     n/a       0 / 0  SIGNOFF FAIL: slack and
                                                                                                    slew on one enable net laid
                                                                                                    anew by the ECO route
r19, ECO        8           ECO on r18's routed     +5.0      0           +3.6     n/a       0 / 0  78,769 instances, 61.8%;
                            database, sign-off                                                      long nets kept; SIGNOFF
                                                                                                    PASS
r20, ECO        8           make signoff in one     +5.0      0           +3.6     n/a       0 / 0  netlist identical to r19's;
                            piece                                                                   SIGNOFF PASS
d1              8           clock tree              +22.0     0           +8.6     n/a       n/a    inverted trunk, root and tap
                                                                                                    inverters; on r20's placement
d2              8           clock tree              +22.1     0           +8.8     n/a       n/a    inverted trunk, root and
                                                                                                    branch inverters, larger rate
                                                                                                    cells; on r20's placement
r21, ECO        8           make signoff in one     -38.5     -0.34       -4.2     n/a       0 / 0  inverted trunk; SIGNOFF FAIL:
                            piece                                                                   slack, one slew pin
r22, ECO        8           make signoff in one     +5.0      0           +3.6     n/a       0 / 0  clean checkout of 3f05eaa;
                            piece                                                                   netlist identical to r20's;
                                                                                                    SIGNOFF PASS
r20, eco1       8           functional ECO, first   +2.9      0           +3.5     0         0 / -  66 cells added; 3 slew pins
                            route                                                                   over 320 ps; routing not
                                                                                                    checked
r20, eco1       8           functional ECO, repair  +10.1     0           +3.7     0         0 / 0  78,836 instances, 61.8%;
                            route and shift hold                                                    3 M6 spacing markers at the
                                                                                                    trunk
r20, eco1       8           functional ECO,         +10.1     0           +3.7     0         0 / 0  _022277_ routed again away
                            spacing stage                                                           from the trunk; SIGNOFF PASS
                                                                                                    (31 checks)
r23, ECO        8           make signoff in one     -93.9     -0.68       +8.0     0         0 / 0  RTL with three port fixes;
                            piece                                                                   53.02% of the old core;
                                                                                                    SIGNOFF FAIL: slack and slew
                                                                                                    on u_rx.start
r24, ECO        8           make signoff, route     -66.8     -0.45       -9.8     0         0 / 0  core 332.964 um, 52.993%;
                            again after OOM                                                         long-net ECO rule; SIGNOFF
                                                                                                    FAIL: slack, 14 slew pins
r24, eco3       8           ECO in three passes     +14.4     0           +2.6     0         0 / 2  two M6 spacing markers at the
                                                                                                    kept trunk; SIGNOFF FAIL:
                                                                                                    routing only
r25             8           detailed route          -15.8     -0.06       -3.2     0         0      RTL with the ring fix, 53.15%
                                                                                                    of the 332.964 um core
r25, eco3       8           ECO in three passes     +9.8      0           -0.7     0         0 / 0  insertion 400.4 ps; slack
                                                                                                    fails on shift hold, faults
                                                                                                    on time-outs
r25, ecok       8           first ECO pass, clock   +10.9     0           +8.0     0         0      trial: insertion 370.3 ps
                            wires kept
ciw             8           global placement        n/a       n/a         n/a      n/a       n/a    333.936 um core, 52.995%,
                                                                                                    floorplan check passed
r26             8           detailed placement      +9.0      0           n/a      n/a       n/a    69,657 cells, 52.98% of the
                                                                                                    333.936 um core
r26, eco3       8           make signoff, ECO in    +10.7     0           +5.4     0         0 / 0  insertion 367.5 ps; SIGNOFF
                            three passes                                                            FAIL: rtl (passed alone),
                                                                                                    faults on time-outs
r27             8           detailed placement      +9.0      0           n/a      n/a       n/a    69,657 cells, 52.98% of the
                                                                                                    333.936 um core, as r26
r27, eco3       8           ECO in three passes     +10.7     0           +5.4     0         0 / 0  insertion 367.5 ps; run
                                                                                                    r26's GDS again; SIGNOFF
                                                                                                    FAIL: faults (4 of 13)
==============  ==========  ======================  ========  ==========  =======  ========  =====  ===========================

Areas include the 5,358 um2 of the eight SRAM macros. Hold after the clock
tree and at global route is the flow's own figure at both corners with its
10 ps margin, and slack at global route comes from global-route parasitics.
After detailed routing, slack is sign-off's, with extracted parasitics, in
the fast mode (hold at FF), and DRC gives the router's violations and
sign-off's deck markers. Detailed routing of run ``fix`` ran at 12 threads
and its ECO at 8.
Run ``base (final)`` holds the RTL before the last allocator fix, and run
``fix`` the frozen RTL. Runs ``alloc_before`` and ``alloc`` synthesize the RTL
before and after the ring read fix that followed freeze, at 3 threads. Run
``close`` took the RTL with the power-up fix (commit f4dc3eb and the outline
of d33da6c) at 10 threads. The machine was shut down in the second iteration of its
detailed route, and its databases were lost. Run ``final`` takes the RTL
with both fixes through the same flow at 10 threads, with the power grid of
commit a7e2da7, and its ECO ran at 10 and then 4 threads. Run ``reorder``
takes run ``final``'s placed database through the tree step at 4 threads,
with the scan chains ordered by clock leaf after the tree. ECO 2 of run
``final`` is ``make eco`` with the scripts of commit b1deafc (repairs at 12
threads, route at 8). Run ``release`` was built at 10 threads in a clean
checkout, up to placement at commit 1b1b080 and from the tree on at commit
0028693 (the scan ordering); its synthesized netlist is identical to run
``final``'s. Its hold after routing is met in the fast and slow modes at
every corner; shift hold is -106.7 ps at SS, as on run ``final``. Run
``r17`` is a copy of run ``r16``'s routed database taken through the ECO of
commit 11cb1a3 at 10 threads; its hold column is shift at FF, as run
``r16``'s is. Run ``r18`` is ``make signoff`` in one piece at
10 threads from a clean checkout of commit 6746707, and run ``r19`` its
routed database through the ECO of commit 8ca5f7f; their hold column is
shift at FF, and run ``r18``'s detailed route row is the ECO's input. Run
``r20`` is ``make signoff`` in one piece at 10 threads from a clean checkout
of commit 68c96f7. Runs ``d1`` and ``d2`` take run ``r20``'s placed
database through the tree step at 4 and 5 threads with the trunk inverted
(their slack is the tree step's own report), and run ``r21`` is ``make
signoff`` in one piece at 10 threads from a clean checkout of commit
e6e8f9b; its hold column is shift at FF. Runs ``r23`` and ``r24`` are
``make signoff`` at 10 threads from clean checkouts of commits 423cd6d and
354d3f8; their slack is sign-off's, and run ``r23``'s hold column is the ECO
session's, since its sign-off reported no hold failure before it was
stopped. Run ``r25`` is the flow of commit 10c805b at 10 threads in a clean
checkout, its last two ECO steps at commit 2035b1f; its detailed route row
gives the first ECO session's reading of the routed extraction, and its
``eco3`` hold column is shift at FF. Run ``ecok`` is a trial of the first
ECO pass on run ``r25``'s routed database with the clock tree's wires kept,
its figures the ECO session's; the same pass as variant ``eco`` of run
``r25k`` was stopped by the kernel for memory while the sign-off of run
``r25`` ran beside it. Run ``ciw`` is ``make ci-place`` at 3 threads on the
wider core of commit c5bcbc8. Run ``r26`` is ``make signoff`` at 12
threads from a clean checkout of commit d7867e0, its sign-off from a
checkout of commit da0cf31 with the same flow; its ``eco3`` hold column is
shift at FF. Run ``r27`` is the same flow and ECO at 12 threads from a
clean checkout of commit 6f9ac34, with the RTL, flow and constraints of
commit d7867e0, and gives run ``r26``'s netlist, GDS and SPEF again; its
views and sign-off ran from commit 197a79b.

Records
-------

* `Engine count from the first synthesis <r01_engine_count.rst>`_
* `Trial placement at full size <r02_trial_placement.rst>`_
* `Outline from the measured area <r03_outline.rst>`_
* `Placement on the final outline <r04_placement_on_outline.rst>`_
* `Scan chains <r05_scan_chains.rst>`_
* `host_clk tree: trunk, fishbone and local trees <r06_clock_tree.rst>`_
* `Placement slack closed on the final outline <r07_placement_closure.rst>`_
* `Routing <r08_routing.rst>`_
* `Detailed routing, first whole sign-off and the ECO <r09_signoff.rst>`_
* `Rate switch at gate level <r10_rate_switch_gate.rst>`_
* `Clock gates at the leaves of the host tree <r11_clock_gates_at_leaves.rst>`_
* `Ring read request behind a held read <r12_ring_read_request.rst>`_
* `Engine branches and surviving mutants <r13_engine_branches_and_mutants.rst>`_
* `Closure of the routed layout, class by class <r14_closure.rst>`_
* `Scan chains ordered by clock leaf <r15_scan_reorder.rst>`_
* `Register port scan clock, setup margin and a sizing ECO <r16_register_port_and_sizing_eco.rst>`_
* `Shift timing through clock gates and the trunk in the ECO route <r17_shift_views_and_trunk_route.rst>`_
* `make signoff in one piece, and long nets in the ECO route <r18_one_piece_signoff.rst>`_
* `Duty-cycle distortion of the forwarded clocks, and an inverted trunk <r19_duty_cycle.rst>`_
* `Functional ECO 1 on release 1.0's layout <r20_functional_eco1.rst>`_
* `Release 1.2: three port faults and the clock report, in a new layout <r23_release_1_2.rst>`_
* `Release 1.2: ring memory access bounded, in run r25 <r25_ring_access.rst>`_
* `Release 1.2: packet starts kept for bound queues, in run r26 <r26_ring_rate.rst>`_
* `Release 1.2: the whole sign-off of run r27 <r27_signoff.rst>`_
