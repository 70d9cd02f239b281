  // 64-byte packets on bound queues keep the table rate of 2 cycles a packet
  // (specification, section Table port use and short packets) while posts and
  // returns join the rings of those queues.
  //
  // Eight queues, 0, 7, 14, ..., 49, two in each ring memory, get ten blocks
  // each and 2 KB buffers, two to a block, and two rounds of packets bind one
  // engine to each. Then 129 one-beat packets go to the eight queues in turn,
  // each offered as soon as the one before is taken, with the write lane always
  // ready. Every buffer is freed as its write ends, so a block comes back every
  // second packet of a queue, and 48 posts of new blocks to the eight queues in
  // turn wait back to back at the doorbell port as the packets begin. Each
  // packet is a hit, which reads no ring memory, so no append or refill read
  // waits more than the cycle of a hit, and no start may be kept out: the
  // starts must come exactly 2 cycles apart.
  //
  // Packets and posts both run through the four memories with a period of 8
  // cycles, so whether an append meets a packet of its memory depends on
  // their phase. The case runs once for each of the 8 phases, the posts
  // offered 0 to 7 cycles after the packets.
  localparam int RING_RATE_QUEUES = 8;
  localparam int RING_RATE_BLOCKS = 10;
  localparam int RING_RATE_PACKETS = 129;
  localparam int RING_RATE_POSTS = 48;
  localparam int RING_RATE_PHASES = 8;

  task automatic test_rx_ring_rate();
    real worst = 0.0;
    real each;
    if (!powered_up)
      power_up(0);
    if (test_mode || rate_sel)
      fail("bench error: ring_rate runs at the fast rate, out of test mode");
    for (int phase = 0; phase < RING_RATE_PHASES; phase++) begin
      ring_rate_case(phase, each);
      if (each > worst)
        worst = each;
    end
    $display("FIGURE ring_rate_cycles_per_packet %.3f", worst);
  endtask

  task automatic ring_rate_case(input int phase, output real cycles_each);
    int queues[$];
    int first_id;
    int last_id;
    longint span;
    int late = 0;
    longint late_first = -1;
    quiet_host_reset();
    rx_gap_percent = 0;
    wr_ready_percent = 100;
    // 2 KB buffers, max_payload 512 B
    set_control(1, 1, 3, 2, 2);
    for (int i = 0; i < RING_RATE_QUEUES; i++)
      queues.push_back(7 * i);
    prepare_queues(queues, RING_RATE_BLOCKS, FREE_EACH);
    settle();

    // two rounds to bind an engine to each queue
    for (int round = 0; round < 2; round++)
      foreach (queues[i])
        send_packet(queues[i], 64);
    settle();

    first_id = next_packet_id;
    for (int i = 0; i < RING_RATE_PACKETS; i++)
      send_packet(queues[i % RING_RATE_QUEUES], 64);
    last_id = next_packet_id - 1;
    repeat (phase)
      push_gap();
    for (int i = 0; i < RING_RATE_POSTS; i++)
      void'(post_block(queues[i % RING_RATE_QUEUES]));
    settle();

    cycles_each = 0.0;
    if (!arrival_cycle.exists(first_id) || !arrival_cycle.exists(last_id)) begin
      fail("bench error: ring_rate's packets did not all start");
      return;
    end
    for (int id = first_id + 1; id <= last_id; id++)
      if (arrival_cycle[id] - arrival_cycle[id - 1] > 2) begin
        late++;
        if (late_first < 0)
          late_first = arrival_cycle[id - 1];
      end
    span = arrival_cycle[last_id] - arrival_cycle[first_id];
    cycles_each = real'(span) / real'(RING_RATE_PACKETS - 1);
    note($sformatf("ring_rate (posts %0d cycles late): %0d packets started over %0d cycles, %.3f cycles a packet, %0d starts kept out beyond 2 cycles",
                   phase, RING_RATE_PACKETS, span, cycles_each, late));
    if (span != 2 * (RING_RATE_PACKETS - 1))
      fail($sformatf("ring_rate (posts %0d cycles late): 64-byte packets on bound queues took %.3f cycles each, not 2 (%0d starts later than 2 cycles after the one before, the first after the start in cycle %0d)",
                     phase, cycles_each, late, late_first));
    check_registers();
  endtask
