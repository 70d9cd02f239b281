Placement on the final outline
==============================

Run ``base`` was repeated through detailed placement on the 331 x 83 um
outline, with the RTL of commit 5aae687 (68,410 cells at synthesis). Slack was
read with ``make report-place`` (fast mode, both corners, placement
parasitics, ideal clocks)::

    worst slack max -286.29
    tns max -240744.19
    worst slack min -14.45

The worst endpoints are the scan enables. The fast-mode constraints leave
``scan_en`` free, so that the flow also repairs the shift paths, and time it at
30% of the ``host_clk`` period. Its 15,400 loads then have about 600 ps from the
pin, and the tree that placement built takes 775 ps::

    Startpoint: scan_en (input port clocked by host_clk)
    Endpoint: u_tx.u_output.tx_data[157]$_DFFE_PP_
         1    6.8   32.2   16.7  299.1 v scan_en (in)
        22   43.8   50.2  110.6  969.0 v load_slew13131/Y (BUFx16f_ASAP7_75t_R)
        27   53.1   51.7  104.8 1073.8 v wire13130/Y (BUFx16f_ASAP7_75t_R)
                                -286.3   slack (VIOLATED)

With ``scan_en`` held at 0 for the report only, the functional paths are still
176 ps short, with 32 ns of total negative slack::

    u_tx.u_packets.credits[7]$_SDFF_PP0_/D                       892.17 1068.17 -175.99
    u_rx.u_alloc.g_engine[1].u_engine.second_pending$_SDFF_PP0_/D 892.12 1062.58 -170.46
    u_tx.u_slots.parts_left[35][3]$_DFFE_PP_/D                   891.65 1055.24 -163.59
    u_rx.u_alloc.g_engine[3].u_engine.first_pending$_SDFF_PP0_/D 891.36 1054.75 -163.39

Both paths cross the strip. The credit counter's path spends 120 ps in wires
between the packet reader and the slot logic, and the engines' pending flags
are driven from one flip-flop through a chain of three placement buffers with
fanouts of 20 to 32. On the 312 x 78 um strip the same RTL placed with 28 ps of
negative slack (run ``base`` before the outline change), so the wider strip
and this placement cost about 150 ps.

Not done yet, and next: hold ``scan_en`` by case analysis in the functional
modes and give the shift paths their own repair; duplicate the engines' shared
control flip-flops so that each engine row has a local copy; split the credit
count's compare from its increment; and repair timing after placement, which
the flow so far does only after the clock tree. The goal of 47 ps at this stage
is not met on this outline.
