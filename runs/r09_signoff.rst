Detailed routing, first whole sign-off and the ECO
===================================================

Run ``fix`` (frozen RTL) was taken from its global route through detailed
routing, fill, the final report and the GDS at 12 threads, then signed off
whole with ``signoff run signoff/pdma.toml -D run=fix --record``. Its misses
were fixed by a scripted ECO on the routed database (``make eco``, flow
variant ``eco``), which was signed off whole again.

Detailed routing
----------------

Every violation that run ``base`` kept after its fifth iteration was a
rect-only marker on M4 or M5 of the host_clk trunk and fishbone nets, where
a double-width wire of the trunk rule joins a via's enclosure::

    violation type: Rect Only
        srcs: net:host_branch_wi_clk
        bbox = (62.4960, 65.3760) - (62.5200, 65.4240) on Layer M5

On those layers the trunk nets are only the via stacks down to the trunk
buffers, and the specification asks for double width on M6 and M7 only. A
pre-route hook (``flow/scripts/pre_detail_route.tcl``) sets the rule's lower
layers back to the layers' own width and spacing; global routing still
reserves double width.

======================  ==============================================  ==============================
                        ``base``                                        ``fix`` with the hook
======================  ==============================================  ==============================
violations by pass      33235 5048 4065 363 181 163 ... 120 to 203      29271 4545 3274 128 15 0
                        up to the 29th, never converged
elapsed                 over 5 hours, stopped                           48 min, 14.9 GB at 12 threads
======================  ==============================================  ==============================

The routed database has 603,613 um of signal wire and 895,960 vias, and
``check_antennas`` finds nothing (ASAP7 has no antenna rules).

First whole sign-off
--------------------

The whole run on the routed database of run ``fix`` took 72 minutes at 10
jobs and ended ``SIGNOFF FAIL``: 21 checks passed, ``rtl`` was open under its
pending row, and six failed.

===========  ===========================================================================
check        result on run ``fix``
===========  ===========================================================================
slack        setup -60.5 ps in fast at SS (286 endpoints, TNS -4.59 ns), hold -5.8 ps
             at FF (24 endpoints, the reclaim counter memory's write data); in shift
             setup -2.70 ns (26 endpoints from ``clk_rst_n``) and hold -242 ps (23
             endpoints between the two trees, 35 outputs)
electrical   150 pins over the 320 ps slew limit at SS on 19 nets
clocks       11 register clock pins over 60 ps of slew at TT (84.1 ps)
sdc          every mode's constraints stopped on ``object 'NULL' not found``
drc          4 markers of M6.W.3 (width an even multiple of the minimum) in the 62
             windows drawn
gatesim      one of 48 runs: ``final/test=random,seed=2`` from the third random start
             reads ID as 0 after power-up
===========  ===========================================================================

Power on the workload was 75.0 mW, static IR drop 2.89% (limit 3%),
utilization 65.2% with 87,210 placed cells, and LVS, routing, grid, power,
crossings, equivalence, structure, coverage (100% of lines, 99.65% of
branches) and mutants (28 of 30, 19 of 20) passed.

Causes
------

Setup, hold and slew
    The flow repaired at global route with the placement-style estimate, in
    which the routed coupling is missing. The flow's own extraction of the
    routed database, read as SPEF, gave exactly sign-off's figures (-60.5 ps,
    -5.8 ps, TNS -4,585.8 ps), so the ECO repairs against it.

Shift hold between the trees
    In shift, scan_clk reaches both test muxes from one input buffer. Behind
    them the host_clk tree takes 292 ps at SS and the cfg_clk tree 62 ps, so
    every path from a cfg_clk register to a host_clk register (the register
    port's held request, its toggles and reset bridges) missed hold by up to
    242 ps, and the cfg_clk outputs missed output hold.

Shift setup from ``clk_rst_n``
    The bound of 941 ps on ``rate_sel`` and ``clk_rst_n`` to the rate mux
    registers counted from scan_clk's 3 ns input budget. It now counts the
    budget and one clk_g5 period.

Clock pin slew
    Six skew-balancing buffers of the tree step (``BUFx4``) drive up to 16
    registers each.

sdc read
    The clock tracing in the constraints walked into a tree builder's dummy
    load, a buffer whose output has no net. Such buffers are skipped now.

M6.W.3
    The kit's deck forbids M6 and M7 wires whose width is an even multiple of
    the minimum, and double width is one. The markers were the ends of short
    M6 stubs of the trunk nets. The trunk now takes three times the minimum
    width on M6 and M7 (0.096 um) at double spacing, the nearest legal width
    above the specification's double width.

gatesim
    From that start the host_clk mux stayed stopped for all of ``clk_rst_n``,
    so the host reset synchronizer saw one host_clk edge while
    ``host_rst_n`` was low and the host domain came out of power-up without
    a reset. The clock-ok flags reset it a few cycles after host_clk started,
    and the register read that the bench made in between found the host side
    in reset and was answered with 0, as the interface specification says. A
    hand-set power-up state shows the same on the RTL, where the block also
    drives valid requests for up to two host_clk cycles after the mux first
    starts. This is a real power-up hazard. It stays open (see below).

The ECO
-------

``flow/scripts/eco.tcl`` reads the routed database with the flow's SPEF at
both corners and the flow's constraints, then:

* gives the trunk three times the minimum width on M6 and M7 and reroutes its
  11 nets,
* puts a chain of 14 ``BUFx2_ASAP7_75t_SL`` (219 ps at SS) ahead of the cfg
  test mux's scan input, which delays the cfg_clk tree by the difference less
  10 ps in shift only,
* makes the six balancing buffers ``BUFx8``,
* repairs slew (19 buffers), setup (276 cells resized, 246 of them to a faster
  Vt) and hold with an 8 ps margin (290 buffers),
* places the 593 new and resized cells with the rest locked and a free site
  on each side of them.

The flow's own figures before routing, with the input SPEF for unchanged nets
and wire-load estimates for new ones::

    input: worst setup -60.5 ps, worst hold -5.8 ps, TNS -4585.8 ps
    shift balance: host tree 291.8 ps, cfg tree 62.1 ps, chain target 219.7 ps
    shift balance: 14 buffers, 219.1 ps
    clock pin slew: 6 clock buffers made BUFx8
    after repair_design: worst setup -49.6 ps, worst hold -28.0 ps, TNS -4272.1 ps
    after setup repair: worst setup 4.8 ps, worst hold -28.0 ps, TNS 0.0 ps
    after hold repair: worst setup 4.8 ps, worst hold 8.0 ps, TNS 0.0 ps

The incremental route, with the wires of the changed cells' nets removed,
stopped in its first iteration on a pin of an unchanged flip-flop::

    [ERROR DRT-1231] Pin u_tx.u_store.stage_data\[0\]\[224\]$_DFFE_PP_/SE does not have access point

It stopped on the same pin with the wires of all 22,635 nets of the cells
within 1.5 um of a changed one removed, and with the changed cells kept a
site away from their neighbours. The cause was not found. The placed
database is therefore routed afresh (``flow/scripts/eco_route.tcl``): every
signal wire is removed, and pin access, global routing and detailed routing
run as in the route step, with the same hooks.

ECO result
----------

The fresh route of the ECO's placement passed global routing with no
overflow (752,202 um) and detailed routing with 0 violations in seven
iterations (28,776 after the first), at 12 threads. Sign-off of the ECO's
database (``build/signoff/eco``) ran every check that the layout can change.
It took 67 minutes, and power on the workload was 74.97 mW with a static
drop of 2.92% on VDD.

===========  =================================  =========================================
check        run ``fix``                        its ECO
===========  =================================  =========================================
setup, fast  -60.5 ps at SS, 286 endpoints,     -51.7 ps at SS, 38 endpoints, TNS -0.72 ns
             TNS -4.59 ns
hold         -5.8 ps at FF, 24 endpoints        -2.3 ps at FF, 1 endpoint
shift        setup -2.70 ns, hold -242 ps,      setup met, hold -63.7 ps at SS (host reset
             output hold -137 ps                input) and -53.9 ps at FF (tree crossings),
                                                output hold -14.5 ps
electrical   150 pins over at SS                16 pins over at SS
clocks       11 pins over 60 ps at TT           passed
sdc          every mode stopped                 passed
drc          4 markers of M6.W.3                passed
gatesim      one start of one test failed       passed
===========  =================================  =========================================

The setup repair had reached +4.8 ps against the routed extraction, so the
fresh route moved the worst paths by about 55 ps. A second ECO round would
repair against the ECO's own extraction and route only what it changes. The
delay chain in shift was sized at SS, where it balanced the trees, but the
host trunk is mostly wire and scales less than the chain's cells, so the
crossings still miss hold at FF. The host reset input's hold in shift and
``host_clk_south`` are new paths that only the shift mode times and the ECO
did not repair.

Clean checkout
--------------

A clean checkout of commit a4e1d78, whose synthesis kept the merged
registers' names, was rebuilt with ``make signoff`` in a folder of its own
(run ``base`` there) at 8 threads: synthesis to GDS took 3 hours 23 minutes,
detailed routing 77 minutes with 0 violations. Its whole sign-off ran with
the configuration of that commit, before the ECO stage existed, and ended
with 22 checks passed. What it adds to the run ``fix`` figures:

* ``rtl`` on its synthesized netlist passed (16,139 of 16,142 registers
  proved, 0 differences in 64 random runs), but on its routed netlist it
  failed on 1,325 registers and 232 macro inputs, with 263 RTL registers
  left without a partner (the ring write data copies among them). That
  has not been traced.
* ``gatesim`` failed on the synthesized netlist from the third random start
  of ``+test=random +seed=2`` at host cycle 2 with a write request that
  matches no packet, the same power-up hazard as on run ``fix``.
* ``drc`` found M6.W.3 and M7.W.3 on the double-width trunk, so both layers
  need the wider trunk.

The name-keeping synthesis took the starting utilization to 53.09% of the
frozen outline, which the floorplan check in CI refuses, so it was taken
out again.
