Duty-cycle distortion of the forwarded clocks, and an inverted trunk
====================================================================

The gate-level rate switch (run record "Rate switch at gate level") has
failed on every routed database: the low phase at ``host_clk_north`` and
``host_clk_south`` is 443.5 ps at SS and 457.3 ps at FF on runs ``r19`` and
``r20``, against the specification's 470 ps. The mux itself gives half a
``clk_g5`` period, 470.6 ps, so the limit leaves 0.6 ps for distortion in
the tree. This record traces where the distortion comes from and what three
changes of the tree did to it.

Measure
-------

``make report-duty`` (``flow/scripts/report_duty.tcl``) takes a database
after the tree or after routing, and for each corner in a session of its
own (SS, TT and FF; one corner per session, since a generated clock's
latency mixes corners in a session that holds several) walks back from
each forwarded clock port to ``clk_g5``. At every cell output on the way it
prints the latency of the clock's rising edge and of its falling edge, late,
in the fast mode; their difference at the port is the distortion, and half
the period plus or less it gives the high and low phases. Before routing it
uses the flow's placement estimate, after routing an extraction read back as
SPEF, as ``make report-clock`` does. With no database it fails, which was
seen once (``CLOCK_ODB=/nonexistent.odb``). On run ``fix`` these latencies
agreed with the gate-level simulation within 0.11 ps.

Cause
-----

Run ``r20`` after the tree step, ``host_clk_south`` (fall less rise, ps,
cumulative, and each stage's share with its input wire):

=====================================  ==================  =======  =======  =======  =======
stage                                  cell                SS       share    FF       share
=====================================  ==================  =======  =======  =======  =======
rate gate                              ICGx1               0.90     +0.90    0.45     +0.45
rate mux OR                            OR2x2               3.11     +2.21    0.85     +0.40
test mux                               AO22x2              7.27     +4.15    2.25     +1.40
``host_trunk_root``                    BUFx16f             8.60     +1.33    2.55     +0.30
``host_trunk_1``                       BUFx16f             11.75    +3.15    5.05     +2.50
``host_trunk_centre``                  BUFx16f             13.77    +2.02    6.70     +1.65
``host_spine_east``                    BUFx16f             15.81    +2.04    8.14     +1.44
``host_branch_eo``                     BUFx16f             16.98    +1.17    8.77     +0.63
``host_tap_14``                        BUFx12f             18.88    +1.90    10.00    +1.23
four local tree levels                 BUFx12f, BUFx8      23.50    +4.62    10.62    +0.62
port buffer                            BUFx2               23.68    +0.18    11.13    +0.51
=====================================  ==================  =======  =======  =======  =======

Every stage falls more slowly than it rises. The kit's buffers do so in
their own tables (BUFx16f in SLVT at SS, 40 ps input slew and 8 fF: 24.7 ps
rising, 27.8 ps falling), and the long trunk wires add to it. Inverters do
the opposite: INVx11 falls faster than it rises.

Fix tried: the trunk carries the clock inverted
------------------------------------------------

A buffer that passes the inverted clock turns its slow fall into a slow
rise of the upright clock, so its share changes sign. With an inverter at
the root of the trunk and a second one further down, every buffer between
them takes back what the upright stages add. Inverters in a clock network
are cloned next to each sink by the flow's clock step
(``repair_clock_inverters``), which on the first try took the taps apart
with their nets (CTS-0056), so the pre-tree script marks the trunk's
inverters do-not-touch and the post-tree script releases them. The post-tree
script picks tree points for the forwarded clocks and the SRAM and scan
clock inputs only among nets that carry the clock upright.

Three arrangements, each from run ``r20``'s placed database through the
tree step at 4 or 5 threads (runs ``d1`` and ``d2``) or in the whole flow
(run ``r21``), fast mode, after the tree:

====================  ====================================  =========  =========  =========  ============
run                   inverting cells                       SS         TT         FF         mean arrival
====================  ====================================  =========  =========  =========  ============
``r20`` (before)      none                                  +23.7      +15.8      +11.1      330.4 ps
``d1``                root (INVx13), 16 taps (INVx11)       -2.4       -4.0       -4.8       336.7 ps
``d2``                root, 4 branch cells (INVx13); rate   +9.0       +3.0       -0.5       339.0 ps
                      gate ICGx2 and OR2x4
``r21``               as ``d1``                             +1.9       -2.4       -4.0       336.7 ps
                      (whole flow)
====================  ====================================  =========  =========  =========  ============

The figures are the worse port's distortion in ps. Run ``d1`` took the
forwarded clocks one level below a tap, since the post-tree script then
timed their buffers on the mux output 150 um away and chose tree points
50 ps early; that was fixed before runs ``d2`` and ``r21``, which take them
four levels down, where upright stages add about +4.7 ps at SS and +1.3 ps
at FF. In run ``d2`` the larger rate gate and OR made the distortion worse,
not better (OR +5.5 ps at SS against +2.2), and with the branches
inverting fewer buffers turn.

After routing
-------------

Run ``r21`` is ``make signoff RUN=r21 NUM_CORES=10`` in one piece from a
clean checkout of commit e6e8f9b, the inverted trunk with root and tap
inverters. After its ECO, against run ``r20`` (the same flow without the
inverters), in ps:

==============================================  ==================  ==================
figure                                          run ``r20``         run ``r21``
==============================================  ==================  ==================
distortion at the ports, SS (report-duty)       +27.7, +28.5        -3.9, -0.9
distortion at the ports, FF (report-duty)       +15.7, +14.0        -7.5, -6.5
shortest phase, gate-level simulation, SS       443.5 (low)         466.7 (high)
shortest phase, gate-level simulation, FF       457.3 (low)         464.1 (high)
``host_clk`` insertion, fast / slow             374.0 / 371.9       383.1 / 380.0
``host_clk`` skew, fast / slow                  52.0 / 53.1         60.4 / 60.4
whole sign-off                                  SIGNOFF PASS        SIGNOFF FAIL
==============================================  ==================  ==================

The routed trunk wires turned the distortion about 4 ps further negative
than the tree step's estimate at every corner. Run ``r21``'s sign-off
failed on three items: setup -38.5 ps in the fast mode at SS (15 endpoints,
the worst from ``wr_ready`` to the enable of a clock gate copy on tap 12),
one pin over the slew limit (``clone13148/B``, 367.5 ps at SS) and shift
hold -4.2 ps at FF (``rx_data[466]``). None of these was traced further.

What remains
------------

The distortion does not scale alike at the corners. The rate gate, OR and
test mux add 7.3 ps at SS and 2.3 ps at FF; a buffer passing the inverted
clock takes back up to 3.7 and 2.7 ps. Whatever set of stages inverts, the
SS figure stays 2 to 10 ps above the FF figure, so with 0.6 ps allowed either
way no choice of inverting stages meets both corners; run ``r21`` came to
466.7 ps at SS and 464.1 ps at FF. The inverters' inputs also load the test
mux and the branch buffers more than a buffer's do (7.4 and 6.3 fF against
2.3), which put 9 ps on the insertion, already over its target.

The three arrangements (runs ``d1``, ``d2`` and ``r21``) all miss, so the
shortest phase at gate level stays a listed miss in ``signoff/pending``.
Since run ``r21`` also failed sign-off, the flow keeps the upright trunk of
run ``r20`` (commit 68c96f7's clock scripts); commit e6e8f9b holds the
inverted trunk, and ``git checkout e6e8f9b && make signoff RUN=r21
NUM_CORES=10`` rebuilds run ``r21``. ``make report-duty`` stays in the flow
and in ``make signoff``.

Not tried: a stage whose distortion is larger at SS than at FF and of the
other sign (in the kit's tables a BUFx2 driving about 20 fF falls faster
than it rises at SS and slower at FF), which could take up the difference
between the corners; a forwarded clock path of its own, apart from the
register tree.
