Functional ECO 1: stale ring read
=================================

Release 1.0 can hand out a buffer of a block that is no longer in its ring. A
refill read of queue q, held at a ring memory that binding reads keep busy,
can wait while q is evicted, bound again and popped through its ring. When it
issues at last, its tag (queue and a 4-bit slot) matches a slot of the
window's next pass, and the read lands there as a read-ahead block. The
specification's allocator section (Allocation engines) describes the fix: the
rings cancel a held read, with no answer, in the cycle in which a pop of its
queue takes the slot it names. Release 1.1 is release 1.0's layout with this
fix put in as an ECO.

The frozen RTL, bench and flow scripts stay as they are, so ``make signoff``
still rebuilds release 1.0. The ECO changes a copy.

Release 1.2 is a new layout whose sources carry this fix, so the Makefile no
longer includes ``flow/eco1.mk`` or ``flow/views_eco1.mk`` and CI no longer
runs them. The patches, scripts and targets below run at commit 54c8390, the
last commit of release 1.1.

Patches
-------

``make eco1-src`` copies ``rtl/``, ``tb/``, ``model/`` and ``design.json``
into ``build/eco1/src`` and applies these patches in order, then points the
copy's ``design.json`` at the copied files.

=============================  ================================================================
patch                          change
=============================  ================================================================
rtl.patch                      ``pdma_rx_rings``: ``request_cancel`` clears ``held_request``
                               when ``pop_valid``, ``pop_queue`` equals the held queue and
                               ``pop_slot`` the held slot. ``pdma_rx_alloc`` gives
                               ``pop_slot``, the popping engine's ring head, which each
                               ``pdma_rx_engine`` now shows as ``head_slot``
bench.patch                    includes the ECO's tests in the bench, and runs
                               ``rx_stale_read`` after ``rx_rotate``
bench_stale_read.patch         ``rx_stale_read``: the stale read at full size at the ports
bench_counterexamples.patch    one run for each counterexample of the protocol models that
                               the ports can show
=============================  ================================================================

Only ``held_request`` gets a new next state. Every other register keeps its
function, and no register is added or removed.

Netlist patch
-------------

``held_request_patch.v`` states the new input logic of ``held_request`` on
the nets of the routed database. The released input logic (``held_next``)
stays as it is, and one gate puts the cancel after it::

  held_next_fixed = held_next & (request_valid | ~request_cancel)

``request_valid`` is the enable of the clock gate of the held request's queue
and slot registers, the popped slot is formed from the engines' ``popped`` and
``head`` registers, and the compare reads ``pop_queue`` and the held request
registers. ``make eco1-patch`` maps the module to RVT cells at SS with the
flow's dont-use list (``patch_synth.tcl``), and ``patch_cells.py`` writes the
mapped cells as a Tcl list.

Layout steps
------------

``make eco1 RUN=r20`` starts from the database of release 1.0 (the flow
variant ``eco`` of the run), and builds it with ``make signoff`` first when it
is absent. The ECO writes the flow variant ``eco1``.

1. ``eco1-synth`` synthesizes the patched copy as release 1.0 was synthesized.
   Sign-off's ``equiv`` check compares the ECO's netlist with it.
2. ``eco1_patch.tcl`` adds the mapped cells, hangs their inputs on the
   registers' nets found by register name, and moves ``held_request``'s D pin
   to the patch's output. Each new cell starts at the mean of the pins it
   connects to, the last gate at the D pin, and is legalized into free sites
   with every placed cell locked. A register net read more than 20 um away
   gets a buffer at its driver, so that the register's own net keeps its
   wires. Slew and capacitance of the new nets are repaired with every other
   cell and net dont_touch.
3. ``eco1_route.tcl`` routes the changed nets with the project's ECO route
   (``flow/scripts/eco_route.tcl``), keeping the clock tree's wires
   (``ECO_KEEP_CLOCK_WIRES=1``), then the flow writes the report, the
   extraction and the GDS.
4. ``eco1_repair.tcl`` reads the routed database with its extraction and
   sizes the patch's cells against setup, slew and capacitance. Cells of
   release 1.0 on a path below an 8 ps setup margin, and the driver of a net
   over its slew limit, may take a faster threshold flavour of the same
   footprint, which keeps their places and wires, and a net still over its
   limit may be buffered. Where anything changed, the route of step 3 runs
   again.
5. The spacing stage (``flow/scripts/eco_spacing.tcl``) finds the signal nets that reach nearer a kept wide
   clock wire (the trunk and fishbone, three times the minimum width on M6
   and M7) than the layer's spacing table allows: beside each wide segment,
   a 24 nm band starting at the table's spacing covers the second track,
   64 nm from the wire, where the table asks 72 nm. The incremental router
   does not hold its new wires to a kept wide wire's spacing (review row
   R38). Those nets lose their wires and are routed again by the project's
   ECO route, with the bands they reached and every band within 10 um of
   their pins obstructed, each band cut back where an obstruction would
   come too near another shape. The bands are read again on the new wires,
   and the flow writes the report and the GDS again. On release 1.0's
   database the stage finds no net; on the ECO's database it finds
   ``_022277_``. A first version obstructed only the bands a net had
   reached, and the net moved to the second track of the next wide wire in
   each of three rounds.
6. ``eco1_hold.tcl`` gives the buffers between an input port and its
   register a slower threshold flavour of the same footprint where shift
   hold at FF is below 5 ps, then the flow writes the report and the GDS
   again. Port budgets count from the register nearest the mean clock
   arrival, which the new wires moved.
7. The views of release 1.1, the sign-off of ``signoff/pdma_eco1.toml`` with
   ``--record``, and the project's own checks on the ECO's database.

``signoff/pdma_eco1.toml`` holds the ECO's ``[frozen]`` table and its goals.
