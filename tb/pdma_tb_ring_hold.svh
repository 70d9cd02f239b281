  // One-beat packets that rotate over nine queues of ring memory 3 read that
  // memory in every cycle: each start reads its queue's head in the next cycle
  // and, on a miss with two blocks or more in the ring, the slot after it in the
  // cycle after that. Six posts to three of the queues and a transmit doorbell
  // come in among them. Each must be taken within a bounded number of cycles
  // while the packets go on, and db_ready may not stay low longer than the
  // interface specification allows (the driver's check of 16 cycles in a row).
  //
  // dropped: CONTROL with rx_enable 0 after the posts, 2 KB buffers and two
  // blocks in each ring, so every packet is dropped and every ring keeps two
  // blocks. Otherwise: rx_enable 1, 256 B buffers and eight blocks in each ring.
  // The driver frees nothing during the case, so no free doorbell stands ahead
  // of the seven.
  localparam int RING_HOLD_CYCLES = 3000;
  localparam int RING_HOLD_DOORBELL_AT = 200;
  // seven doorbells, each through the append stage behind a post or a return
  localparam int RING_HOLD_TAKEN_WITHIN = 64;

  task automatic ring_hold_case(input bit dropped);
    int queues[$];
    int code = dropped ? 3 : 0;
    int packets = dropped ? RING_HOLD_CYCLES / 2 : 600;
    longint from;
    longint offered;
    longint last_taken = -1;
    longint low_run = 0;
    longint low_longest = 0;
    int doorbells;
    string label = dropped ? "dropped" : "received";
    quiet_host_reset();
    set_control(1, 1, code, 2, 2);
    for (int i = 0; i < 9; i++)
      queues.push_back(3 + 4 * i);
    prepare_queues(queues, dropped ? 2 : 8, FREE_NONE);
    settle();
    if (dropped)
      set_control(0, 1, code, 2, 2);

    // one-beat packets, one queue after the other, each offered as soon as the
    // one before is taken
    from = cycle;
    for (int i = 0; i < packets; i++)
      send_packet(queues[i % queues.size()], 1 + random.below(64));
    while (cycle < from + RING_HOLD_DOORBELL_AT)
      @(negedge host_clk_north);
    if (rx_fifo.size() < packets / 2)
      fail($sformatf("bench error: ring_hold has only %0d packets left at its doorbells", rx_fifo.size()));

    // six posts, two each to queues 3, 7 and 11, and a transmit doorbell of one
    // descriptor, back to back
    for (int i = 0; i < 6; i++)
      void'(post_block(queues[i / 2]));
    transmit('{packet_address(0)}, '{64}, 1);
    doorbells = db_fifo.size();
    offered = cycle;
    while (db_fifo.size() != 0 || db_valid) begin
      @(negedge host_clk_north);
      #0.2;
      low_run = db_ready ? 0 : low_run + 1;
      if (low_run > low_longest)
        low_longest = low_run;
      if (cycle - offered > RING_HOLD_CYCLES)
        break;
    end
    last_taken = doorbell_accept_cycle - offered;
    note($sformatf("ring_hold (%s): %0d doorbells taken within %0d cycles, db_ready low up to %0d cycles in a row, %0d packets still to come",
                   label, doorbells, last_taken, low_longest, rx_fifo.size()));
    $display("FIGURE ring_hold_%s_doorbell_cycles %0d", label, last_taken);
    if (db_fifo.size() != 0 || last_taken > RING_HOLD_TAKEN_WITHIN)
      fail($sformatf("ring_hold (%s): the posts and the transmit doorbell took %0d cycles, more than %0d",
                     label, last_taken, RING_HOLD_TAKEN_WITHIN));
    if (rx_fifo.size() == 0)
      fail("bench error: ring_hold's packets ended before its doorbells were taken");
    settle();
    check_registers();
  endtask

  task automatic test_rx_ring_hold();
    if (!powered_up)
      power_up(0);
    ring_hold_case(1);
    ring_hold_case(0);
  endtask
