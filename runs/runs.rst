Runs
====

Every run below was made with OpenROAD-flow-scripts from this repository's
``flow/config.mk`` at 4 threads, in ``build/flow/<run>``. Slack is the fast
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
==============  ==========  ======================  ========  ==========  =======  ========  =====  ===========================

Areas include the 5,358 um2 of the eight SRAM macros. DRC is counted only after
detailed routing, which no run has reached yet.

Records
-------

* `Engine count from the first synthesis <r01_engine_count.rst>`_
* `Trial placement at full size <r02_trial_placement.rst>`_
* `Outline from the measured area <r03_outline.rst>`_
* `Placement on the final outline <r04_placement_on_outline.rst>`_
