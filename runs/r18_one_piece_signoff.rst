make signoff in one piece, and long nets in the ECO route
=========================================================

Run ``r18`` is ``make signoff RUN=r18 NUM_CORES=10`` from a clean checkout
of commit 6746707: synthesis, the flow to GDS, the ECO, the views, the whole
sign-off with ``--record`` and the project's own scripts, in one command
and at 10 threads. The flow to GDS took 55 minutes on this machine, the ECO
26 minutes and the rest about an hour.

Flow and ECO
------------

The synthesized netlist and the placement are the same as on runs
``release`` and ``r16`` (legalized wire length 461,760 um, placed slack
+8.16 ps). The route is new, with the trunk rule's spacing of 72 nm on M6 and
M7.

==============================  ==========  =============  ==================================
step                            setup (ps)  hold (ps)      other
==============================  ==========  =============  ==================================
clock tree                      +41.0       +10.0          flow figures with the flow's
                                                           margins
global route                    +40.3       +10.0          757,429 um, no overflow
detailed route (ECO input)      -25.5       0.0            615,587 um, 0 violations after 5
                                                           iterations
ECO session, after repairs      +12.1       +8.0           20 pins left over 288 ps, none
                                                           over 320 ps
ECO shift session               n/a         +3.1           as on run ``r17``
ECO route                                                  518 nets touched (141 at window
                                                           edges, 11 with the trunk rule),
                                                           0 violations
==============================  ==========  =============  ==================================

Sign-off
--------

``signoff run signoff/pdma.toml -D run=r18 -D variant=eco -j 10 --record``
ended **SIGNOFF FAIL**: 27 checks passed, ``slack`` and ``electrical``
failed.

::

  FAIL  electrical   10 of 19 items passed
        fail slew/fast/SS: 19 pins over; worst _068734_/A1 0.5193 ns (at most 0.32)
  FAIL  slack        59 of 60 items passed
        fail setup/fast/SS: -0.052153 ns (at least 0), u_rx.u_alloc.compare_queue[4]$_DFFE_PP_/QN
             to _116156__tap5_4/ENA; 10 of 33358 endpoints miss, by 0.439 ns in all

Every failing endpoint is a clock gate enable of the receive allocator, and
every path and every slew pin goes through one net, ``net9809``, a 22-sink
enable net driven by ``place9811`` (BUFx10) at (106, 77) um, with sinks
from 8 to 78 um up the strip. None of its cells changed footprint in the
ECO (one sink changed threshold flavour only). It lost its wire to the ECO
route's rule for kept nets that end on a routing window's edge over a pin
(review row R29), and the incremental route laid it anew:

===========================  ======================  ======================
``net9809``                  as first routed         after the ECO route
===========================  ======================  ======================
wire                         170 um, mostly M3/M4    249 um, M2 to M7
resistance to the sinks      0.9 kOhm                7.1 kOhm
11 um east of the driver
slew at those sinks, SS      47 ps                   519 ps
===========================  ======================  ======================

The route joins the sinks beside the driver through the ones 60 um south.
The session timed the old wire, so it read +12.1 ps where sign-off read
-52.2 ps.

A second ECO pass (``make eco RUN=r18 ECO_FROM=eco ECO_VARIANT=eco2``) read
-52.2 ps at its input, as sign-off does, upsized ``place9811`` to BUFx24
and repaired to +11.6 ps. Its route laid ``net9809`` anew again, and also
``u_rx.start``, whose driver it upsized, from 185 um on M5 and M6 to 229 um
on M2 and M3. Sign-off's ``slack`` and ``electrical`` on that database (run
with ``--only``): -28.7 ps, and 7 to 10 slew pins over, at most 588 ps, on
the enables of ``u_rx.start``. The second pass does not converge, and
``make signoff`` keeps one pass.

The project's own scripts on run ``r18`` after its ECO:

* ``make report-clock``: ``host_clk`` insertion 368.7 ps at the fast rate
  and 366.6 ps at the slow rate, skew 56.1 and 57.1 ps, SLVT share 5.8%,
  78,769 instances at 61.8%. The full route keeps the trunk on M6 and M7
  at the new spacing, 4.9 ps earlier than run ``r17``'s ECO route.
* ``make scan-shift``: 16 chains passed over 1,052 cycles.
* ``make reset-xcheck``: 216 checks passed.
* ``make rate-switch-gate``: fails, shortest low phase 445.0 ps at
  ``host_clk_north`` at SS and 458.2 ps at FF.

Fix
---

A kept net whose pins span more than 40 um (half-perimeter) now keeps its
wires even where one ends on a routing window's edge over a pin
(``flow/scripts/eco_route.tcl``). If such a pin loses its access points,
the route's retry on DRT-1231 removes the wires of that cell's nets.

Run r19
-------

Run ``r19`` is run ``r18``'s routed database (variant ``base``, copied
unchanged) through ``make eco RUN=r19 NUM_CORES=10`` at commit 8ca5f7f, then
through the views, the whole sign-off with ``--record`` at 10 threads and
the project's scripts, as ``make signoff`` runs them after its ECO. The
ECO's sessions gave the same figures as on run ``r18``; its route removed
the wires of 124 nets at window edges (141 on run ``r18``), and 274 wires
in all. No pin lost its access points, and the route ended with 0
violations.

Whole sign-off: **SIGNOFF PASS**, 29 checks passed and ``frozen``,
``antenna``, ``levels``, ``faults`` and ``record`` not applicable.
``runs/signoff.csv`` comes from it.

=====================  ===============================  ======================
check                  run ``r19``                      run ``r18``
=====================  ===============================  ======================
setup, worst           +5.0 ps, fast at SS              -52.2 ps
hold, fast and slow    +7.3 ps at FF                    +7.7 ps
hold, shift            +17.5, +8.7 and +3.6 ps at SS,   +16.5, +9.1 and +3.2 ps
                       TT and FF (``host_clk_south``)
electrical             passed at every corner           19 pins over 320 ps
ir, power              2.60% (18.2 mV), 77.51 mW        2.62%, 77.51 mW
mutants                29 of 30, 19 of 20 in control    28 of 30, 19 of 20
=====================  ===============================  ======================

The worst setup path is the one that failed on run ``r18``, through
``net9809`` as first routed. The project's scripts on run ``r19``:

* ``make report-clock``: ``host_clk`` insertion 374.0 ps at the fast rate
  and 371.9 ps at the slow rate, skew 52.0 and 53.1 ps, SLVT share 5.8%,
  78,769 instances at 61.8%.
* ``make scan-shift``: 16 chains passed over 1,052 cycles.
* ``make reset-xcheck``: 216 checks passed.
* ``make rate-switch-gate``: fails, shortest low phase 443.5 ps at
  ``host_clk_south`` at SS and 457.3 ps at FF, 467.5 ps at the rate mux
  output at SS.

Run r20
-------

Run ``r20`` is ``make signoff RUN=r20 NUM_CORES=10`` in one piece from a
clean checkout of commit 68c96f7, which holds the fix of commit 8ca5f7f: the
flow to GDS, the ECO, the views, the whole sign-off with ``--record`` and
the project's scripts, at 10 threads. It took 2 h 21 min on this
machine. Its final netlist has the same SHA-256 as run ``r19``'s and its
SPEF the same sums, so at a pinned thread count the one-piece run repeats
runs ``r18`` and ``r19`` exactly. Whole sign-off: **SIGNOFF PASS**, 29
checks passed, with the figures of run ``r19`` above (setup +5.0 ps fast at
SS, shift hold +3.6 ps at FF, IR 2.60%, power 77.51 mW), and
``runs/signoff.csv`` came out unchanged. The project's scripts gave the
same figures as on run ``r19``: insertion 374.0 and 371.9 ps (MISS), skew
52.0 and 53.1 ps, 16 scan chains passed, 216 reset checks passed, and the
gate-level rate switch fails at 443.5 ps (SS) and 457.3 ps (FF). The
target ``make signoff`` therefore ends with an error, from
``rate-switch-gate``, as it is written to.

Release bars
------------

``signoff run signoff/pdma.toml -D run=r20 -D variant=eco -j 5 --release
--out build/signoff/release`` ran on run ``r20``'s database with the views
that its ``make signoff`` had copied into ``views/``. It ended **SIGNOFF
PASS**: 30 checks passed, ``record`` among them (its 28 figures equal those
of ``runs/signoff.csv``), and ``frozen``, ``antenna``, ``levels`` and
``faults`` had nothing to judge. The project's own rows in
``signoff/pending`` (``host_clk`` insertion and the gate-level rate switch)
are not sign-off's items and did not hold the release. Release 1.0 is
commit 9ddad31, whose flow files are those of commit 68c96f7 but for the
report ``make report-duty``.

