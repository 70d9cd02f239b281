  // max_payload written while a 1,256-byte packet of queue 9 is between the
  // first and last beat of a request. That request's header carries the old size,
  // so only a split at the old size tiles the packet. CONTROL is written past
  // the model, which keeps the old size and checks every request's beats,
  // wr_eop, wr_empty and header against it. The model takes the new size once
  // the packet is written, and a second packet is split at it.

  function automatic bit [31:0] payload_change_control(input int payload_code);
    return {26'd0, 2'(payload_code), 4'hD};
  endfunction

  // The packet buffer gives the first beats of packet id and then withdraws
  // rx_valid until the test clears neighbours_quiet. No doorbell or completion
  // is pending then, so nothing else is held.
  task automatic payload_change_hold(input int id, input int beats);
    do begin
      @(negedge host_clk_south);
      #0.1;
    end while (!(rx_active && rx_current.id == id && rx_beat >= beats));
    if (rx_beat != beats)
      fail($sformatf("bench error: packet %0d passed beat %0d before rx was held", id, beats));
    neighbours_quiet = 1;
  endtask

  task automatic payload_change_follow(input int payload_code);
    settle();
    set_control(1, 0, 3, payload_code, 0);
    send_packet(9, 1256);
    settle();
  endtask

  task automatic test_wr_payload_change();
    int id;
    longint start;
    longint bytes_before;
    int from_codes[2] = '{2, 0};
    int to_codes[2] = '{0, 2};
    int held_beats[2] = '{3, 1};
    if (!powered_up)
      power_up(0);
    else
      quiet_host_reset();
    rx_gap_percent = 0;
    rd_ready_percent = 100;
    set_control(1, 0, 3, 0, 0);
    prepare_queues('{9}, 2, FREE_EACH);
    settle();

    // wr_ready low: the first request waits at the port with its 128-byte
    // header while CONTROL changes to 512 B, then the lane runs
    wr_ready_percent = 0;
    id = next_packet_id;
    send_packet(9, 1256);
    start = cycle;
    while (!(wr_valid && wr_sop)) begin
      @(negedge host_clk_north);
      if (cycle - start > 64)
        fail("no write request for the packet with wr_ready low");
    end
    if (wr_header[76:64] != 128)
      fail($sformatf("bench error: the first request has %0d bytes before max_payload changes", wr_header[76:64]));
    note($sformatf("packet %0d: first beat at rx in host cycle %0d, first request waiting at wr in cycle %0d",
                   id, arrival_cycle[id], cycle));
    write_register(REG_CONTROL, payload_change_control(2));
    note($sformatf("CONTROL %h acknowledged in host cycle %0d, wr_ready rises", payload_change_control(2), cycle));
    wr_ready_percent = 100;
    payload_change_follow(2);

    // wr_ready high: rx holds the rest of the packet back once the lane has sent
    // part of the first request, and CONTROL changes in the gap
    for (int i = 0; i < 2; i++) begin
      id = next_packet_id;
      bytes_before = wr_payload_bytes;
      send_packet(9, 1256);
      payload_change_hold(id, held_beats[i]);
      host_cycles(12);
      if (wr_valid || wr_payload_bytes - bytes_before != 64 * held_beats[i])
        fail($sformatf("bench error: the lane sent %0d bytes of packet %0d, expected %0d and then a gap",
                       wr_payload_bytes - bytes_before, id, 64 * held_beats[i]));
      write_register(REG_CONTROL, payload_change_control(to_codes[i]));
      note($sformatf("packet %0d: max_payload %0d B to %0d B while its first request waits for beat %0d, host cycle %0d",
                     id, payload_bytes_of(from_codes[i]), payload_bytes_of(to_codes[i]), held_beats[i], cycle));
      neighbours_quiet = 0;
      payload_change_follow(to_codes[i]);
    end
    expect_register(REG_RX_DROPS_BUFFER, 0);
    check_registers();
  endtask
