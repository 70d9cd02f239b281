name,figure,value
pdma,bench_host_clk_pulse_ps,470
pdma,bench_host_clk_stop_ns,47.6
pdma,bench_host_restart_cycles,12
pdma,bench_ring_hold_dropped_doorbell_cycles,17
pdma,bench_ring_hold_received_doorbell_cycles,17
pdma,bench_ring_rate_cycles_per_packet,2
pdma,bench_rx_drops,0
pdma,bench_rx_gbps,510.1
pdma,bench_rx_latency_cycles,5
pdma,bench_rx_packets,237
pdma,bench_rx_rotate_100b_gbps,217.6
pdma,bench_rx_rotate_129b_gbps,274.2
pdma,bench_rx_rotate_gbps,408.1
pdma,bench_tx_gbps,525
pdma,bench_tx_max_in_flight,64
pdma,bench_tx_packets,624
pdma,cell_area_um2,11778.7
pdma,core_area_um2,27680
pdma,die_area_um2,29499.3
pdma,excepted_endpoints,388
pdma,exceptions,56
pdma,hold_slack_ns,0.005416
pdma,max_delays_ns,11.7647
pdma,period_ns,0.941176
pdma,power_mw,77.1062
pdma,setup_slack_ns,0.010655
pdma,synth_cells,69649
pdma,timed_endpoints,104150
pdma,wire_length_um,633902
pdma_eco1,bench_host_clk_pulse_ps,470
pdma_eco1,bench_host_clk_stop_ns,47.7
pdma_eco1,bench_host_restart_cycles,12
pdma_eco1,bench_rx_drops,0
pdma_eco1,bench_rx_gbps,510.1
pdma_eco1,bench_rx_latency_cycles,5
pdma_eco1,bench_rx_packets,237
pdma_eco1,bench_rx_rotate_100b_gbps,217.6
pdma_eco1,bench_rx_rotate_129b_gbps,274.2
pdma_eco1,bench_rx_rotate_gbps,408.1
pdma_eco1,bench_tx_gbps,525
pdma_eco1,bench_tx_max_in_flight,64
pdma_eco1,bench_tx_packets,624
pdma_eco1,cell_area_um2,11690.4
pdma_eco1,core_area_um2,27586
pdma_eco1,die_area_um2,29400.4
pdma_eco1,excepted_endpoints,408
pdma_eco1,exceptions,56
pdma_eco1,hold_slack_ns,0.00373
pdma_eco1,max_delays_ns,11.7647
pdma_eco1,period_ns,0.941176
pdma_eco1,power_mw,76.8586
pdma_eco1,setup_slack_ns,0.010108
pdma_eco1,synth_cells,68332
pdma_eco1,timed_endpoints,103895
pdma_eco1,wire_length_um,619075
