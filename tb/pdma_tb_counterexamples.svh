  // Counterexamples of the protocol models as sequences at the ports

  // starts on rx, at least two cycles apart
  bit spacing_checked = 0;
  bit start_ahead = 0;

  always @(negedge host_clk_south) begin
    bit start;
    #0.1;
    start = rx_valid && rx_ready && rx_sop;
    if (spacing_checked && start && start_ahead)
      fail("packet starts in consecutive cycles on rx");
    start_ahead = start;
  end

  // First packets on queues that are not bound yet, one at a time, so that
  // the engines are bound in list order and the first is least recently used.
  task automatic bind_queues(int queues[$]);
    foreach (queues[i]) begin
      send_packet(queues[i], 64);
      settle();
    end
  endtask

  // Waits for a packet's first beat to be accepted, then for the given
  // number of cycles, so that a packet sent next starts that many cycles
  // plus one after it.
  task automatic after_arrival(int id, int cycles);
    while (!arrival_cycle.exists(id))
      @(posedge host_clk_north);
    host_cycles(cycles);
  endtask

  // Rule 3 and its case as built: a bind reads the ring head and the slot
  // after it, for the first packet after reset and for a queue that comes
  // back with its pointer at a block end.
  task automatic cx_no_bind_reads();
    int others[$];
    set_control(1, 0, 3, 3, 0);
    prepare_queues('{1}, 3, FREE_EACH);
    settle();
    send_packet(1, 64);
    settle();
    expect_register(REG_RX_DROPS_BUFFER, 0);

    // Queue 1's pointer ran off block A with its first packet. Eight other
    // queues push its context out of the engines and the write-back buffer.
    for (int q = 2; q < 2 + model.engines; q++)
      others.push_back(q);
    prepare_queues(others, 2, FREE_EACH);
    settle();
    bind_queues(others);
    send_packet(1, 64);
    send_packet(1, 64);
    settle();
    expect_register(REG_RX_DROPS_BUFFER, 0);
  endtask

  // Rule 5: two frees to blocks 1 and 2 of one counter word, back to back.
  // Block 0 goes round first, so that the word in the counter memory holds
  // zeros. A word that was never written would hold whatever the memory
  // powered up with, or a count from an earlier test, which can hide the
  // lost count.
  task automatic cx_block_bypass();
    set_control(1, 0, 3, 3, 0);
    free_mode[2] = FREE_MANUAL;
    repeat (3)
      void'(post_block(2));
    settle();
    repeat (2)
      send_packet(2, 64);
    settle();
    free_buffers(2, 0, 2);
    settle();

    // packets in blocks 1, 1 and 2, then the frees of the trace
    repeat (3)
      send_packet(2, 64);
    settle();
    free_buffers(2, 1, 1);
    free_buffers(2, 2, 1);
    settle();
    free_buffers(2, 1, 1);
    settle();

    // The packet in block 0's second buffer names block 1 again.
    repeat (3)
      send_packet(2, 64);
    settle();
    expect_register(REG_RX_DROPS_BUFFER, 0);
  endtask

  // Packets offered back to back on a bound queue and on two new queues
  task automatic cx_no_spacing();
    set_control(1, 0, 0, 0, 0);
    prepare_queues('{3, 4, 5}, 2, FREE_EACH);
    settle();
    spacing_checked = 1;
    repeat (4)
      send_packet(3, 64);
    send_packet(4, 64);
    send_packet(5, 64);
    send_packet(3, 64);
    settle();
    spacing_checked = 0;
    expect_register(REG_RX_DROPS_BUFFER, 0);
  endtask

  // Three queues offered back to back with the spacing left unchecked. At
  // eight engines the third compare cannot evict the first packet's engine,
  // so we let the first packet reload its context from the table, which
  // needs the table port in its cycle 2.
  task automatic cx_no_spacing_unchecked();
    int queues[$];
    set_control(1, 0, 0, 0, 0);
    for (int q = 0; q < model.engines + 3; q++)
      queues.push_back(q);
    prepare_queues(queues, 2, FREE_EACH);
    settle();
    queues = queues[0:model.engines];
    bind_queues(queues);
    send_packet(0, 64);
    send_packet(model.engines + 1, 64);
    send_packet(model.engines + 2, 64);
    settle();
    send_packet(0, 64);
    send_packet(model.engines + 1, 64);
    send_packet(model.engines + 2, 64);
    settle();
    expect_register(REG_RX_DROPS_BUFFER, 0);
  endtask

  // Two queues whose packets alternate, two cycles apart, so that each
  // compare comes in the decision cycle of the packet ahead.
  task automatic cx_one_engine();
    set_control(1, 0, 0, 0, 0);
    prepare_queues('{6, 7}, 2, FREE_EACH);
    settle();
    repeat (3) begin
      send_packet(6, 64);
      send_packet(7, 64);
    end
    settle();
    expect_register(REG_RX_DROPS_BUFFER, 0);
  endtask

  // One queue with three blocks of two buffers, bound throughout. The bind
  // reads two blocks, and the third must come from a refill.
  task automatic cx_no_read_ahead();
    set_control(1, 0, 3, 3, 0);
    prepare_queues('{8}, 3, FREE_EACH);
    settle();
    repeat (8) begin
      send_packet(8, 64);
      settle();
    end
    expect_register(REG_RX_DROPS_BUFFER, 0);
  endtask

  // The burst of the trace on queue 0, behind two packets of queue 4 in the
  // same ring memory, whose engine is the lower one and wants two refills. A
  // post to queue 4 takes memory 0 a few cycles later. The post moves over
  // five cycles, because the case needs it in an exact cycle.
  task automatic cx_burst_drop_no_takeover();
    int first;
    for (int delay = 3; delay < 8; delay++) begin
      if (delay > 3)
        quiet_host_reset();
      set_control(1, 0, 3, 3, 0);
      prepare_queues('{4, 0}, 4, FREE_EACH);
      settle();

      // starts in cycles 1, 3 and 5, then 8, 10 and 12
      first = next_packet_id;
      send_packet(4, 64);
      send_packet(4, 64);
      send_packet(0, 64);
      repeat (delay)
        push_gap();
      void'(post_block(4));
      after_arrival(first + 2, 2);
      repeat (3)
        send_packet(0, 64);
      settle();
      expect_register(REG_RX_DROPS_BUFFER, 0);
    end
  endtask

  // A refill read of queue 0 waits at ring memory 0 while misses on queues
  // of that memory take it in every cycle. Meanwhile its engine becomes the
  // least recently used one and is given to queue 4, whose head is slot 1 with
  // one block in the ring. The read names slot 2 of queue 0, which is queue
  // 4's slot after the head, so only the queue tag keeps it out. Queue 4
  // frees nothing, so no return can fill its slot 2.
  task automatic cx_no_queue_tags();
    int fillers[$] = '{8, 12, 16, 20, 24, 28, 32};
    set_control(1, 0, 3, 3, 0);
    prepare_queues('{4}, 2, FREE_NONE);
    prepare_queues('{0}, 3, FREE_EACH);
    prepare_queues(fillers, 2, FREE_EACH);
    settle();
    send_packet(4, 64);
    settle();

    // queue 0 asks for slot 2 as its packet pops slot 0
    send_packet(0, 64);
    foreach (fillers[i])
      send_packet(fillers[i], 64);
    send_packet(4, 64);
    settle();

    // Queue 4's ring is empty after the next packet, so the one after it is dropped.
    repeat (2)
      send_packet(4, 64);
    settle();
    expect_register(REG_RX_DROPS_BUFFER, 1);
  endtask

  function automatic bit counterexample_test(string name);
    return name inside {"cx_no_bind_reads", "cx_block_bypass", "cx_no_spacing", "cx_no_spacing_unchecked",
                        "cx_one_engine", "cx_no_read_ahead", "cx_burst_drop_no_takeover", "cx_no_queue_tags"};
  endfunction

  // A run may follow another test with +then, so the neighbours go back to
  // full rate first.
  task automatic counterexample_run(input string name);
    if (!powered_up)
      power_up(0);
    else
      quiet_host_reset();
    wr_ready_percent = 100;
    rd_ready_percent = 100;
    tx_ready_percent = 100;
    cpl_gap_percent = 0;
    rx_gap_percent = 0;
    error_percent = 0;
    tx_bad_percent = 0;
    rx_oversize_percent = 0;
    case (name)
      "cx_no_bind_reads": cx_no_bind_reads();
      "cx_block_bypass": cx_block_bypass();
      "cx_no_spacing": cx_no_spacing();
      "cx_no_spacing_unchecked": cx_no_spacing_unchecked();
      "cx_one_engine": cx_one_engine();
      "cx_no_read_ahead": cx_no_read_ahead();
      "cx_burst_drop_no_takeover": cx_burst_drop_no_takeover();
      "cx_no_queue_tags": cx_no_queue_tags();
      default: fail($sformatf("no counterexample run %s", name));
    endcase
    check_registers();
  endtask
