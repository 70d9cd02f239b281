Scan chains ordered by clock leaf
=================================

The stitch after global placement orders every chain by location, before
the clock tree exists. Once the tree is built, two neighbours in a chain
often hang on different leaves, and the skew between those leaves is enough
for the shift path from one QN to the next SI to miss hold. On run ``final``
4,493 of the 15,550 scan inputs were fed from a flip-flop on their own leaf
after the tree, and 3,765 of the 8,674 hold buffers that the tree step
inserted sat in front of a scan input.

Fix
---

``flow/scripts/scan_reorder.tcl`` is sourced by the post-tree script after
the skew balancing, the SRAM clock buffers and the forwarded clocks, just
before timing repair. It walks each chain back from its ``scan_out`` buffer
through QN and SI, and through D and Q of the lockup latch, to its
``scan_in`` port, and cuts it into runs of one tree and edge. Within a run
the flip-flops are grouped by the net at their clock pin. A leaf's group
closes when its next member lies more than 24 places further down the
chain, so a leaf that the serpentine passes twice gives two groups, and the
groups follow each other by the mean place of their members. Each group
keeps its present order.

The first and last flip-flop of every run stay in place, so the port, the
lockup latch and the ``scan_out`` buffer keep their neighbours, and no chain
can come to end on a synchronizer's first stage. Only SI pins move, each onto
the QN net of its new predecessor. Every QN net still drives exactly one scan
load (an SI, the latch or the ``scan_out`` buffer), so none of the stitch's
``_scan`` nets loses its load. A net that does lose its last load is removed
with any buffer in front of it. The flip-flop count, latch, shift cycles,
inversions and first and last flip-flop of every chain stay the same, and the
script writes ``scan_chains.txt`` again from the walked chains.

The gap of 24 places was chosen before the run, on run ``final``'s tree
database loaded without timing, with its hold buffers traced through. The
scan wire is the Manhattan distance between cell centres along the chains.

==============  ========================  =========
gap (places)    SI fed from its own leaf  scan wire
==============  ========================  =========
none (stitch)   4,493                     24.6 mm
8               9,612                     34.9 mm
24              10,503                    41.3 mm
64              10,638                    43.1 mm
no limit        12,216                    211.2 mm
==============  ========================  =========

Run
---

Run ``reorder`` starts from run ``final``'s placed database. Its results,
logs, reports and objects up to ``3_place.odb`` were copied with their
timestamps (``cp -a``, without the ``4_``, ``5_`` and ``6_`` files). The
checkout's sources and scripts were newer than those results, so we set
their times back to before run ``final``'s synthesis (``touch -d``), and
``make -n`` then listed only the tree step. The tree step ran at 4 threads::

    make cts RUN=reorder NUM_CORES=4

The first attempt stopped after the forwarded clocks, because the flow
sources the post-tree script inside a procedure, where the reorder's
``global`` declaration found nothing::

    Error: cts.tcl, 90 can't read "sources": no such variable

The script now passes the tree roots as an argument. The second attempt took
24 minutes 40 seconds. Its tree and balancing match run ``final`` line for
line up to the reorder, apart from the thread count and the folder
(``host_clk before balancing: min 285.7 mean 329.9 max 353.0 skew 67.3
ps``), so the figures below differ by the chain order alone. The reorder
printed one line per chain and a total::

    scan reorder: chain 0, 972 flip-flops in 1 runs: 426 scan inputs on their driver's leaf before, 691 after; scan wire 1199.4 um before, 1987.5 um after
    scan reorder: chain 14, 971 flip-flops in 2 runs: 310 scan inputs on their driver's leaf before, 647 after; scan wire 1812.8 um before, 2705.4 um after
    scan reorder: 15550 flip-flops, 4493 scan inputs on their driver's leaf before, 10503 after; scan wire 24.6 mm before, 41.3 mm after

and the repair that followed::

    [INFO RSZ-0046] Found 4708 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6376 hold buffers.
    worst slack max 19.83
    worst slack min 8.80

=====  ===========  ======================  ======================
chain  flip-flops   SI on own leaf, before  SI on own leaf, after
=====  ===========  ======================  ======================
0      972          426                     691
1      972          254                     666
2      972          229                     680
3      972          187                     669
4      972          254                     696
5      972          294                     641
6      972          260                     631
7      972          251                     640
8      972          211                     607
9      972          190                     684
10     972          374                     663
11     972          359                     663
12     972          300                     633
13     972          328                     630
14     971          310                     647
15     971          266                     662
all    15,550       4,493                   10,503
=====  ===========  ======================  ======================

Results
-------

Both tree databases were measured the same way. Hold buffers are the
instances that repair named ``hold``. Each SI was traced back through buffers
to the flip-flop that feeds it. Area, utilization and power come from one
OpenROAD session on each ``4_cts.odb`` at one thread, through the flow's
``run`` target, with the TT views, the fast mode's constraints of the built
tree, placement parasitics and the tool's default activity (no workload)::

    foreach file [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty $file }
    read_db $::env(ODB)
    set ::clock_tree_built 1
    read_sdc $::env(CONSTRAINTS_HOME)/pdma_fast.sdc
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    report_design_area
    report_power -digits 5

Slack after repair is the flow's own figure over both corners, with the
flow's constraints (fast with ``scan_en`` free) and its 20 ps setup and
10 ps hold margins.

==========================================  ======================  ======================
after the tree step                         ``final``               ``reorder``
==========================================  ======================  ======================
SI fed from its own leaf                    4,493 of 15,550         10,503 of 15,550
scan wire (centre to centre)                24.6 mm                 41.3 mm
endpoints with hold misses before repair    6,982                   4,708
hold buffers                                8,674 (632.3 um2)       6,376 (464.8 um2)
hold buffers in front of an SI              3,765                   1,369
SI behind hold buffers                      3,532                   1,250
other hold buffers                          4,909                   5,007
setup worst slack after repair              +14.42 ps               +19.83 ps
hold worst slack after repair               +8.06 ps                +8.80 ps
legalized HPWL                              509,428 um              521,002 um
cell area, utilization                      17,236.7 um2, 62.48%    17,069.6 um2, 61.88%
power at TT, default activity               17.79 mW                17.88 mW
flip-flops' share of that power             3.94 mW                 4.01 mW
==========================================  ======================  ======================

The reorder takes out 2,298 hold buffers (167.5 um2) and 0.60 points of
utilization. The price is 16.7 mm more scan wire, which shows as 2.3% more
HPWL and 0.07 mW more flip-flop power on the longer QN nets, so the power at
TT rises by 0.09 mW in all. The areas include the 5,358 um2 of the SRAMs.

The chains still shift. A netlist written from the run's ``4_cts.odb``
(``write_verilog``) passed the shift simulation with the rewritten
``scan_chains.txt`` beside it, which matches run ``final``'s file line for
line::

    tests/scan_shift/run.sh build/flow/reorder/results/asap7/pdma/base/4_cts.v
    SCAN PASS chain 14: 971 cycles, inverted, 81 bits compared
    SCAN PASS: 16 chains, 1052 cycles

The simulation took 252 s.

Not done
--------

Run ``reorder`` stops at the tree step. Run ``release`` later took the
same ordering through routing in a clean checkout (run record "Closure of
the routed layout, class by class"): global route added 98 hold buffers
(241 on run ``final``), 6,474 in all, with no overflow, the routed wire grew
from 605,041 to 616,556 um, detailed route ended with no violation, the
scan shift simulation passed on its routed netlist, and its whole sign-off
gave the same shift hold miss as run ``final`` (-106.7 ps at SS, at the
register port inputs, not at scan inputs). The
floorplan check in CI reads the placed database, which still holds the
stitch's order, so it does not see the reordered chains.

Of the 5,047 scan inputs not fed from their own leaf, 17 come from a port or
the latch and 5,030 from a flip-flop on another leaf. 1,250 scan inputs
still sit behind hold buffers. In 4,180 of those 5,030 pairs both flip-flops sit behind clock
gate copies, which count as separate leaves here, and in 1,541 the two
copies (or a copy and a free-running leaf) hang on the same net of the tap's
tree. Grouping by the net above the gate copies may take out more of the
remaining buffers, though the copies differ in size and delay. We have not
tried it.
