Release 1.2: the whole sign-off of run r27
==========================================

Run ``r26`` (run record "Release 1.2: packet starts kept for bound queues,
in run r26") carried all five fixes of release 1.2 but did not pass a whole
sign-off: ``rtl`` failed in the whole run and passed alone on the same
database, and ``faults`` had no verdict, since every bench build that it
ran side by side passed the command's limit of 60 minutes. Run ``r26``'s
databases are not on the machine that made run ``r27``, so run ``r27``
builds the same layout again.

Run r27
-------

Run ``r27`` is ``make finish``, ``make eco``, ``make eco2`` and ``make
eco3`` with ``RUN=r27 NUM_CORES=12`` from a clean checkout of commit
6f9ac34, whose RTL, flow and constraints are those of commit d7867e0, from
which run ``r26`` was built at the same thread count (flow 1 h 11 min, the
three ECO passes 50 min). The views (``make views RUN=r27 VARIANT=eco3``),
the project's scripts and the sign-off ran from commit 197a79b, which
changes only the sign-off configuration and ``signoff/pending``.

Every figure of run ``r26`` came out again: 69,657 cells and 14,665.1 um2
after synthesis (52.98% of the 333.936 um core), no overflow, no violation
after detailed routing, the first ECO pass from -19.9 ps setup and -6.7 ps
hold to +11.2 / +8.1 ps, its spacing stage routing ``net9970`` and
``_032671_`` again, the second pass from +3.4 ps to +10.7 ps, shift hold
5.6 ps at ``host_clk_south`` in the ECO session, and no cell changed by the
threshold pass. The netlist, GDS and SPEF of the views have the SHA-256 of
run ``r26``'s (``views/checksums.txt``), so run ``r27`` is run ``r26``'s
layout, bit for bit; the committed views differ only in the run named in
their headers.

=====================================  ==========================================
script                                 result on run ``r27``, variant ``eco3``
=====================================  ==========================================
``make report-clock``                  insertion 367.5 / 364.1 ps (fast / slow),
                                       skew 57.1 / 57.1 ps, SLVT 6.4%: fails on
                                       the insertion target of 350 ps
``make report-duty``                   444.21 ps at SS, 456.78 ps at FF
                                       (``host_clk_north``): fails on 470 ps
``make rate-switch-gate``              shortest phase 445.6 ps low at SS, 459.0
                                       ps at FF (``host_clk_north``): fails
``make scan-shift``                    16 chains passed, 1,054 cycles
=====================================  ==========================================

The command's rtl check
-----------------------

The check compares the final netlist with the RTL. In run ``r26``'s whole
sign-off (``-j 12``) it failed with 3 registers differing and 1,324
unmatched, and passed alone at ``-j 2`` on the same database. Run ``r26``'s
sign-off folder, with its logs and points file, is not on this machine, so
the failing run could not be read again. On run ``r27``'s routed database
(variant ``base``):

=========================================================  ===========================================
run of the command                                         rtl
=========================================================  ===========================================
``--only rtl -j 12``, beside the first ECO pass             passed 7 of 7 in 322 s
``--only equiv,rtl -j 12``, beside the ECO                  passed 7 of 7 in 319 s, after equiv
``--only mutants,rtl -j 4``, beside the ECO                 passed 7 of 7 in 1,993 s
=========================================================  ===========================================

The command runs its checks side by side. Alone, ``rtl`` read the RTL and
reached its last proof within 3 minutes. Beside ``mutants`` it read the RTL
at once and wrote its last proof 30 minutes later, as ``mutants`` ended. In
the whole run below it read the RTL in the first minute and wrote its last
proof at 01:28, one minute before ``mutants`` ended, 72 minutes after it
began. So the same check on the same inputs takes from 5 to 72 minutes,
as the other checks of the run share it. The same failure, the ring memory
2 enables and the descriptor store address differing and about 1,320
registers unmatched, came in run ``r23``'s whole sign-off too, where the
check ran 85 minutes (run record "Release 1.2: three port faults and the
clock report, in a new layout"). Both failing runs had the command's
default time limits, under which each tool of the ``faults`` check had 60
minutes. Run ``r27``'s had three times the default (``patience = 3`` in
``signoff/pdma.toml``), and the check passed in the whole run. That a time
limit cut the register matching short in runs ``r23`` and ``r26`` is the
likely reading of this; it was not shown, since the logs of both runs are
gone and no run here held the check past 60 minutes with the default
limits.

Sign-off
--------

The command writes ``runs/signoff.csv`` only in a run without the release
bars (``--record`` together with ``--release`` stops with "CI and releases
compare figures with the record; write it in a run of your own"). The
figures were therefore written first, by ``signoff run signoff/pdma.toml -D
run=r27 -D variant=eco3 -j 12 --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals``
(9 checks passed, 29 figures written, 36 minutes). Then the whole run with
the release bars:

::

  signoff run signoff/pdma.toml -D run=r27 -D variant=eco3 -j 12 --release

It ran 3 h 30 min and ended SIGNOFF FAIL: 30 checks passed, ``frozen``,
``antenna`` and ``levels`` were not applicable, and ``faults`` failed::

  FAIL  faults       9 of 13 items passed, 8195 s
        error cx_no_spacing: patch exited with 1: 1 out of 1 hunk FAILED
        error cx_no_spacing_unchecked: patch exited with 1: 1 out of 1 hunk FAILED
        fail cx_no_queue_tags: no item of bench:run/test=random,seed=2,then=cx_no_queue_tags went from pass to fail
        fail cx_burst_drop_no_takeover: no item of bench:run/test=random,seed=1,then=cx_burst_drop_no_takeover went from pass to fail
  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF FAIL pdma (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

Among the checks that passed: ``rtl`` 7 of 7 (3 of 50,315 compare points
on random cycles), ``equiv``, ``slack`` (setup +10.7 ps in the fast mode at
SS, hold +5.4 ps in shift at FF at ``host_clk_south``), ``electrical``,
``routing``, ``drc``, ``lvs``, ``ir``, ``power`` (77.1 mW), ``bench`` 18
of 18, ``gatesim`` 24 of 24, ``coverage``, ``mutants`` (survivors 27 and
97, the register port's acknowledge synchronizer clear and the transmit
packet reader's check stage), ``crossings``, ``clocks``, ``sdc``,
``rebuilt`` 19 of 19 and ``record`` 31 of 31.

The faults check built eleven fault benches side by side from 01:31 to
about 02:40, each over the default limit of 60 minutes, then the clean
bench alone with one job (02:39 to 03:48, 69 minutes). The eleven took up to 47.9 GB of the
machine's 48 GB, and 4 GB went to a 24 GB swap file that was added to the
machine during the run. Nine faults failed their named bench runs, as
they should.

Two patches, ``cx_no_spacing`` and ``cx_no_spacing_unchecked``, take the
``~start`` term out of the receive input's ``start_room``. The ring wait
mend (commit 193ad68) added ``& ~start_hold`` to that line, and the
patches were not rebased, so they did not apply. They are rebased now,
each still taking only the ``~start`` term out. On a copy of the project
with each rebased patch applied, ``signoff run signoff/pdma.toml --only
bench -j 4`` failed 11 of 18 items, the fault's named run among them
(``cx_no_spacing``: "packet starts in consecutive cycles on rx" in
``tx_cases`` chained with ``cx_no_spacing``; ``cx_no_spacing_unchecked``:
a wrong link header in ``reset_host``, before its own part runs), about
31 minutes each.

Two faults failed no run. ``cx_no_queue_tags`` gives ring read data to
the engine that asked for it without comparing the queue it now holds, and
``cx_burst_drop_no_takeover`` stops a favoured engine from taking the ring
read request over a held read of another queue. The counterexample
sequence of ``cx_no_queue_tags`` in the bench needs a refill read that
waits at its ring memory, while misses of other queues take it, until its
engine becomes the least recently used one and is given to another queue;
since the ring wait mend a refill read waits 4 cycles at most. The
sequence of ``cx_burst_drop_no_takeover`` places a post to take ring
memory 0 in an exact cycle behind a burst, trying five delays, and the
mend's start hold moved the cycles of packet starts. Both runs pass with
the faults in. Whether another sequence reaches either feature on the
mended RTL, or the features no longer act at the ports (as was shown for
the ring read cancel, ``cx_no_cancel``), was not worked out. Both stand in
``signoff/pending``, as do the two rebased patches until a whole run
judges them.
