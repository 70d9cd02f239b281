  function automatic bit stale_read_test(string name);
    return name == "rx_stale_read";
  endfunction

  task automatic stale_read_arrival(input int id);
    while (!arrival_cycle.exists(id))
      @(negedge host_clk_south);
  endtask

  // The source holds back the packet after id for one cycle, which leaves ring
  // memory 0 one cycle without a binding read.
  task automatic stale_read_pause(input int id);
    if (arrival_cycle.exists(id))
      fail("bench error: the source pause of rx_stale_read comes too late");
    stale_read_arrival(id);
    rx_gap_percent = 100;
    repeat (2)
      @(negedge host_clk_south);
    rx_gap_percent = 0;
  endtask

  // Queue 0's first packet pops block 0, and in the next cycle its engine is
  // granted the refill of slot 2, as the next packet's engine is favoured and
  // needs nothing. Every packet of the run misses on ring memory 0, so binding
  // reads would hold the memory in every cycle. The favoured engines have just
  // bound and wait for their own binding reads, so none takes the request over.
  // Queue 0 is evicted and bound again for each of its packets and pops 16 more
  // blocks. Had the read waited all that time, it would land as queue 0's second
  // read-ahead block, slot 18, which the ring does not hold, and queue 0 would
  // name block 2 again as a next hop. The read now keeps a start out and issues
  // within a few cycles.
  task automatic stale_read_run(input string name);
    int queue = 0;
    int others[15];
    int replaced[8] = '{4, 7, 10, 13, 16, 19, 22, 25};
    int lead[31];
    int all[$];
    if (!powered_up)
      power_up(0);
    quiet_host_reset();
    set_control(1, 0, 3, 3, 0);

    // every queue of ring memory 0
    all.push_back(queue);
    for (int i = 0; i < 15; i++) begin
      others[i] = 4 * (i + 1);
      all.push_back(others[i]);
    end
    prepare_queues(all, 16, FREE_NONE);
    free_mode[queue] = FREE_MANUAL;
    settle();
    note($sformatf("misses on ring memory 0 from host cycle %0d", cycle));

    // Rounds of queue 0 and eight others. Each packet takes back the context
    // that the one before evicted, so starts stay two cycles apart. A ring with
    // one block left gets no second binding read, which would free the memory
    // for a cycle, so each place of the round passes to another queue in time.
    for (int round = 0; round < 31; round++) begin
      lead[round] = next_packet_id;
      send_packet(queue, 64);
      for (int place = 0; place < 8 && round < 30; place++)
        if (round < replaced[place])
          send_packet(others[place], 64);
        else
          send_packet(others[place < 7 ? place + 8 : 0], 64);
    end
    repeat (7)
      send_packet(queue, 64);

    // The ring holds 16 blocks and the slot tag repeats every 16 slots, so the
    // read can alias only after blocks come back to the ring during the run. An
    // append goes ahead of a held read, and each pause lets one return in while
    // the read keeps waiting. Block 0 is popped again as slot 16, and block 1
    // gives queue 0's last bind its second block.
    for (int number = 0; number < 2; number++) begin
      stale_read_arrival(lead[6 + 6 * number]);
      free_buffers(queue, number, 2);
      stale_read_pause(lead[6 + 6 * number] + 4);
    end

    // block 3 comes back once block 2 stands in the window, so that the model
    // expects it as the next hop
    stale_read_arrival(lead[30] + 4);
    free_buffers(queue, 3, 2);
    settle();
    check_registers();

    // The held read keeps the next start out, so the rings serve it within a
    // few cycles and queue 0 never pops its ring through while it waits.
    // Starts are two cycles apart, or four where a start was kept out, or
    // three at one of the two pauses.
    begin
      int kept_out = 0;
      for (int id = lead[0] + 1; id <= lead[30]; id++) begin
        longint spacing = arrival_cycle[id] - arrival_cycle[id - 1];
        bit paused = id == lead[6] + 5 || id == lead[12] + 5;
        if (spacing == 4)
          kept_out++;
        else if (spacing != 2 && !(paused && spacing == 3))
          fail($sformatf("bench error: packet %0d of rx_stale_read started %0d cycles after the one before", id, spacing));
      end
      note($sformatf("rx_stale_read: %0d starts kept out for a waiting ring access", kept_out));
      if (kept_out == 0)
        fail("rx_stale_read: no start was kept out, so the read waited behind binding reads");
    end
  endtask
