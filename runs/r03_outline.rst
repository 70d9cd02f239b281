Outline from the measured area
==============================

Run ``base`` on the planned 312 x 78 um core failed the floorplan check::

    FAIL starting utilization 59.5% over 53%
    core 312.1 x 78.0 um, starting utilization 59.5%, placed 65.6%

The synthesized cells with their scan flip-flops and the eight SRAMs take
14,540 um2. At the specification's 53% starting utilization that needs
27,434 um2 of core, which as a 4:1 strip on the 0.27 um row and 0.054 um site
grid is 331.236 x 82.89 um (307 rows), at 52.96%. The die adds a 2.16 um margin
on each side, 335.556 x 87.21 um. ``flow/config.mk`` now sets that outline.

The first run on the new outline stopped at pin placement::

    [WARNING PPL-0110] Constraint has 650 pins, but only 632 available slots.
    [ERROR PPL-0111] 4 constraint(s) does not have available slots for the pins.

The pin script spaces pins on one layer at twice the narrowest zone pitch less
10%, and ``place_pins`` rounds that distance up to whole tracks of M5 and M7.
At 335 um the rounding took the write and completion zones just below their pin
counts. With the margin at 20% the run placed every pin, and the CI path passed
whole: the flow checks, the three mode checks, the early sign-off (lock, taps,
sdc, constrained and exceptions in every mode) and the floorplan check::

    core 331.2 x 82.9 um, starting utilization 53.0%, placed 58.3%
    scan flip-flops: 15431
    floorplan check passed

Global placement took 8.5 minutes at 8 threads, against 9.7 minutes at 4
threads on the smaller core.
