  // ready and valid outputs at each edge of a power-up reset
  bit holding_north = 0;
  bit holding_south = 0;
  int north_hold_edges = 0;
  int south_hold_edges = 0;

  always @(posedge host_clk_north)
    if (holding_north) begin
      north_hold_edges++;
      if (clk_rst_n && db_ready && cpl_ready && !wr_valid && !rd_valid)
        holding_north = 0;
      else if ({db_ready, cpl_ready, wr_valid, rd_valid} != 0)
        fail($sformatf("host_clk_north edge %0d of the power-up reset: db_ready %0d cpl_ready %0d wr_valid %0d rd_valid %0d, expected all low",
                       north_hold_edges, db_ready, cpl_ready, wr_valid, rd_valid));
    end

  always @(posedge host_clk_south)
    if (holding_south) begin
      south_hold_edges++;
      if (clk_rst_n && rx_ready && !tx_valid)
        holding_south = 0;
      else if ({rx_ready, tx_valid} != 0)
        fail($sformatf("host_clk_south edge %0d of the power-up reset: rx_ready %0d tx_valid %0d, expected both low",
                       south_hold_edges, rx_ready, tx_valid));
    end

  // At power-up a rate gate's enable can come up set with its clock stopped.
  // The bench reaches that state from the pins: host_clk runs on the clock
  // that slow selects, the neighbors stall it with every ready and valid
  // output high, and both rate clocks stop. clk_rst_n and cfg_rst_n then fall
  // as at power-up, and the clocks start again while clk_rst_n is low.
  task automatic power_up_gate_set(input bit slow);
    int edges;
    int held_id;
    longint start;
    logic [5:0] outputs;
    rate_sel = slow;
    start_traffic(0, 2, 2, 16, 6, FREE_EACH);

    // In a cycle with every ready and valid output high, the neighbors stall
    // the block, and both clocks stop before the next host_clk edge.
    start = cycle;
    do begin
      @(posedge host_clk_north);
      #0.1;
      outputs = {rx_ready, db_ready, cpl_ready, wr_valid, rd_valid, tx_valid};
      if (cycle - start > 2000)
        fail("bench error: the ready and valid outputs were never all high together");
    end while (outputs != '1);
    wr_ready_percent = 0;
    rd_ready_percent = 0;
    tx_ready_percent = 0;
    @(negedge host_clk_north);
    #0.1;
    g5_stopped = 1;
    g4_stopped = 1;
    in_reset = 1;
    stop_traffic();
    neighbours_quiet = 1;
    ready_checks_from = 64'h7FFF_FFFF_FFFF_FFFF;
    edges = north_edges;
    #10;
    if (north_edges != edges)
      fail("bench error: host_clk did not stop with the rate clocks");
    outputs = {rx_ready, db_ready, cpl_ready, wr_valid, rd_valid, tx_valid};
    note($sformatf("host_clk stopped on %s after host cycle %0d, ready/valid outputs %b",
                   slow ? "clk_g4" : "clk_g5", cycle, outputs));

    // power-up resets with the gate enable set and no clock
    edges = north_edges;
    clk_rst_n = 0;
    cfg_rst_n = 0;
    north_hold_edges = 0;
    south_hold_edges = 0;
    holding_north = 1;
    holding_south = 1;
    #0.2;
    outputs = {rx_ready, db_ready, cpl_ready, wr_valid, rd_valid, tx_valid};
    if (outputs != 0)
      fail($sformatf("ready/valid outputs %b 0.2 ns after clk_rst_n fell with the rate clocks stopped, expected all low", outputs));
    #20;
    if (north_edges != edges)
      fail("bench error: host_clk ran while the rate clocks were stopped");

    // both clocks start with clk_rst_n low, and a transfer waits on every input
    neighbours_reset();
    driver_buffer_bytes = 256;
    wr_ready_percent = 100;
    rd_ready_percent = 100;
    tx_ready_percent = 100;
    held_id = next_packet_id;
    send_packet(5, 64);
    void'(post_block(5));
    completer.inject(17, 1);
    grant_slots(slots);
    window_released = 0;
    window_limit = 64;
    reset_window = 1;
    g5_stopped = 0;
    g4_stopped = 0;
    @(negedge host_clk_north);
    #0.1;
    neighbours_quiet = 0;
    while ($realtime - north_edge < 6.0)
      @(negedge host_clk_north or posedge clk_g5);
    note($sformatf("host_clk stopped again after %0d edges with clk_rst_n low", north_edges - edges));

    // the host reset ends on the selected clock
    clk_rst_n = 1;
    cfg_rst_n = 1;
    window_released = 1;
    window_release_cycle = cycle;
    while (reset_window)
      @(negedge host_clk_north);
    #0.2;
    window_limit = 4;
    if (holding_north || holding_south)
      fail("bench error: the ready outputs rose unseen at the host_clk edges");
    if (north_period_ps < (slow ? g4_period_ps : g5_period_ps) - 2 || north_period_ps > (slow ? g4_period_ps : g5_period_ps) + 2)
      fail($sformatf("host_clk restarted with a period of %0d ps after the power-up reset", north_period_ps));
    note($sformatf("ready outputs high in cycle %0d, %0d host_clk edges after the pin's fall", window_ready_cycle, north_hold_edges));
    if (!arrival_cycle.exists(held_id) || arrival_cycle[held_id] != window_ready_cycle ||
        doorbell_accept_cycle != window_ready_cycle || completion_accept_cycle != window_ready_cycle)
      fail("a transfer offered through the power-up reset was not taken in the first cycle after it");
    in_reset = 0;

    // the block works again
    wait_host_side();
    expect_register(REG_CONTROL, 0);
    settle();
    start_traffic(0, 1, 1, 8, 6, FREE_EACH);
    host_cycles(300);
    stop_traffic();
    settle();
    check_registers();
  endtask

  task automatic test_power_up_enable_set();
    if (!powered_up)
      power_up(0);
    else
      quiet_host_reset();
    power_up_gate_set(0);
    power_up_gate_set(1);
    rate_sel = 0;
    host_cycles(100);
  endtask
