  // max_read written while reads are in flight. A read measured before the
  // write may be split at either size, so in a change window the read check
  // gives each batch and packet read the sizes that its parts so far fit, and
  // sets the model's split from the part seen. Every part must still start where
  // the one before ended, end at a multiple of one size or at the end of the
  // read, and stay within 4 KB.
  bit       size_change_window = 0;
  int       size_change_bytes[2];
  pdma_tx_batch  size_change_batch;
  pdma_tx_packet size_change_packet;
  bit [1:0] size_change_batch_fits;
  bit [1:0] size_change_packet_fits;
  int       size_change_reads;

  // Returns 0 when the part continues the read at none of the sizes left, and
  // otherwise the model's parts from this one on.
  function automatic bit size_change_part(addr_t start, int length, inout bit [1:0] fits,
                                          input addr_t address, input int count, output part_t rest[$]);
    int left = int'(start + addr_t'(length) - address);
    part_t parts[$];
    for (int i = 0; i < 2; i++) begin
      int room = size_change_bytes[i] - int'(address % addr_t'(size_change_bytes[i]));
      if (count != (left < room ? left : room))
        fits[i] = 0;
    end
    if (fits == 2'b00)
      return 0;
    model.tx.read_bytes = fits[0] ? size_change_bytes[0] : size_change_bytes[1];
    model.tx.split(address, left, parts);
    foreach (parts[i])
      rest.push_back('{address: parts[i].address, count: parts[i].count, offset: parts[i].offset + int'(address - start)});
    return 1;
  endfunction

  function automatic string size_change_sizes(bit [1:0] fits);
    if (fits == 2'b11)
      return $sformatf("%0d or %0d", size_change_bytes[0], size_change_bytes[1]);
    return $sformatf("%0d", fits[0] ? size_change_bytes[0] : size_change_bytes[1]);
  endfunction

  // The model splits a read at its first part, so a later part replaces the
  // parts after it. A read the model expects as neither head is left to the
  // model's own check.
  function automatic void size_change_read(addr_t address, int count);
    part_t rest[$];
    size_change_reads++;
    if ((address & 4095) + addr_t'(count) > 4096) begin
      fail($sformatf("read at %h of %0d bytes crosses a 4 KB boundary", address, count));
      return;
    end
    if (model.tx.batches.size() != 0) begin
      pdma_tx_batch batch = model.tx.batches[0];
      addr_t next = batch.issued == 0 ? batch.address : batch.parts[batch.issued].address;
      bit [1:0] fitted;
      if (batch != size_change_batch) begin
        size_change_batch = batch;
        size_change_batch_fits = 2'b11;
      end
      fitted = size_change_batch_fits;
      if (next == address) begin
        if (!size_change_part(batch.address, batch.count, size_change_batch_fits, address, count, rest))
          fail($sformatf("batch read at %h of %0d bytes is not the next part of doorbell %0d's batch (%0d bytes at %h) split at %s bytes",
                         address, count, batch.doorbell, batch.count, batch.address, size_change_sizes(fitted)));
        else if (batch.issued != 0) begin
          while (batch.parts.size() > batch.issued)
            void'(batch.parts.pop_back());
          foreach (rest[i])
            batch.parts.push_back(rest[i]);
        end
        return;
      end
    end
    if (model.tx.waiting.size() != 0) begin
      pdma_tx_packet packet = model.tx.waiting[0];
      addr_t next = packet.issued == 0 ? packet.address : packet.parts[packet.issued].address;
      bit [1:0] fitted;
      if (packet != size_change_packet) begin
        size_change_packet = packet;
        size_change_packet_fits = 2'b11;
      end
      fitted = size_change_packet_fits;
      if (next != address)
        return;
      if (!size_change_part(packet.address, packet.length, size_change_packet_fits, address, count, rest))
        fail($sformatf("packet read at %h of %0d bytes is not the next part of packet seq %0d (%0d bytes at %h) split at %s bytes",
                       address, count, packet.issued == 0 ? model.tx.next_seq : packet.seq, packet.length, packet.address,
                       size_change_sizes(fitted)));
      else if (packet.issued != 0) begin
        while (packet.parts.size() > packet.issued)
          void'(packet.parts.pop_back());
        foreach (rest[i])
          packet.parts.push_back(rest[i]);
      end
    end
  endfunction

  // Runs just before the host side's step. The read lane is always or never
  // ready in this test, so a valid read is taken in this cycle when it is ready.
  always @(negedge host_clk_north) begin
    #0.04;
    if (size_change_window && rd_valid && rd_ready_percent == 100 && powered_up)
      size_change_read(rd_header[63:0], int'(rd_header[76:64]));
  end

  task automatic size_change_open(input int before_code, input int after_code);
    size_change_bytes[0] = read_bytes_of(before_code);
    size_change_bytes[1] = read_bytes_of(after_code);
    size_change_batch = null;
    size_change_packet = null;
    size_change_reads = 0;
    size_change_window = 1;
  endtask

  task automatic size_change_close();
    size_change_window = 0;
    note($sformatf("%0d reads checked against splits at %0d or %0d bytes", size_change_reads, size_change_bytes[0], size_change_bytes[1]));
    model.tx.read_bytes = read_bytes_of(int'(model.control[8:6]));
  endtask

  // CONTROL takes the new max_read with its other fields unchanged.
  task automatic size_change_write(input int read_code);
    bit [31:0] value = model.control;
    value[8:6] = 3'(read_code);
    write_register(REG_CONTROL, value);
    model.write_control(value, cycle);
    note($sformatf("CONTROL written with max_read %0d B by host cycle %0d", read_bytes_of(read_code), cycle));
    host_cycles(4);
  endtask

  function automatic void size_change_doorbell(addr_t batch, addr_t addresses[$], int lengths[$]);
    foreach (lengths[i]) begin
      logic [127:0] descriptor = junk128();
      descriptor[76:0] = {13'(lengths[i]), addresses[i]};
      for (int b = 0; b < 16; b++)
        memory.write_byte(batch + addr_t'(16 * i + b), descriptor[b * 8 +: 8]);
    end
    push_doorbell(DB_TRANSMIT, transmit_data(batch, lengths.size()));
  endfunction

  task automatic size_change_wait_read(input addr_t address);
    longint start = cycle;
    while (!(rd_valid && rd_header[63:0] == address)) begin
      @(negedge host_clk_north);
      if (cycle - start > 400)
        fail($sformatf("bench error: no read at %h on rd", address));
    end
  endtask

  // Waits until the doorbells are taken, all but the given number of batches
  // are read, and every read has completed.
  task automatic size_change_wait_batches(input int left);
    while (db_fifo.size() != 0 || db_valid || model.tx.batches.size() > left || completer.busy())
      @(negedge host_clk_north);
  endtask

  task automatic size_change_settings();
    rd_ready_percent = 100;
    tx_ready_percent = 100;
    cpl_gap_percent = 0;
    error_percent = 0;
    completer.piece_units = 4;
    completer.random_pieces = 0;
    completer.error_delay = 0;
    read_latency_low = 5;
    read_latency_high = 40;
  endtask

  task automatic size_change_control(input int read_code);
    set_control(model.control[0], 1, int'(model.control[3:2]), int'(model.control[5:4]), read_code);
  endtask

  // A 2,363-byte packet at 0x124900, read at 4 KB as 1,792 bytes up to the
  // 4 KB boundary and 571 after it, with CONTROL written to 256 B. The rest is
  // sized as the first part enters the read lane, so the first run holds the
  // packet's slot back until the write has landed. The second writes CONTROL
  // once the first part is on rd.
  task automatic size_change_packet_run();
    addr_t address = 64'h0000_0000_0012_4900;
    longint packets = model.tx.tx_packets;

    // slot held back
    size_change_control(5);
    size_change_open(5, 1);
    size_change_doorbell(next_batch, '{address}, '{2363});
    next_batch += 1024;
    size_change_wait_batches(0);
    host_cycles(20);
    if (model.tx.waiting.size() != 1 || model.tx.waiting[0].issued != 0)
      fail("bench error: the 2,363-byte packet was read before its slot was given");
    size_change_write(1);
    grant_slots(64);
    slots = 64;
    settle();
    size_change_close();

    // first part on rd
    size_change_control(5);
    size_change_open(5, 1);
    size_change_doorbell(next_batch, '{address}, '{2363});
    next_batch += 1024;
    size_change_wait_read(address);
    size_change_write(1);
    settle();
    size_change_close();
    if (model.tx.tx_packets != packets + 2)
      fail("bench error: the 2,363-byte packets were not counted as sent");
  endtask

  // A batch read at 128 B that is loaded behind a packet read while the read
  // lane is stalled, with CONTROL written to 4 KB before the lane moves. The
  // packet is 600 bytes in six parts, two of them in the lane. The batch is 256
  // bytes at 64 past a 128-byte boundary, read in parts of 64, 128 and 64, and
  // its packets cross 128-byte and 4 KB boundaries.
  task automatic size_change_batch_run();
    addr_t batch;
    addr_t addresses[$];
    int lengths[$];
    int done = model.tx.doorbells_done;
    size_change_control(0);
    size_change_open(0, 5);
    size_change_doorbell(next_batch, '{64'h3000_0077_0000_0040}, '{600});
    next_batch += 1024;
    while (model.tx.doorbells_done == done)
      @(negedge host_clk_north);
    rd_ready_percent = 0;
    size_change_wait_read(64'h3000_0077_0000_0040);

    // batch behind the stalled lane
    batch = next_batch + 64;
    next_batch += 1024;
    for (int i = 0; i < 16; i++) begin
      addresses.push_back(64'h3000_0055_0000_0F00 + addr_t'(i) * 64'h1_0000 + addr_t'(random.below(256)));
      lengths.push_back(random.range(100, 700));
    end
    size_change_doorbell(batch, addresses, lengths);
    while (db_fifo.size() != 0 || db_valid)
      @(negedge host_clk_north);
    host_cycles(8);
    size_change_write(5);
    rd_ready_percent = 100;
    settle();
    size_change_close();
    check_registers();
  endtask

  // The descriptor store fills with no packet slots, so that the first packet
  // waits planned at 128 B, the second waits measured behind it, and a ninth
  // batch waits measured for store words. CONTROL is written to 4 KB, and the
  // slots come after it. The first packet crosses a 4 KB boundary.
  task automatic size_change_store_run();
    addr_t addresses[$];
    int lengths[$];
    longint packets;
    slots = 0;
    quiet_host_reset();
    size_change_control(0);
    size_change_open(0, 5);
    packets = model.tx.tx_packets;

    // nine batches of 16
    for (int number = 0; number < 9; number++) begin
      addresses.delete();
      lengths.delete();
      for (int i = 0; i < 16; i++) begin
        addresses.push_back(packet_address(0));
        lengths.push_back(random.range(1, 160));
      end
      if (number == 0) begin
        addresses[0] = 64'h3000_0066_0000_0F40;
        lengths[0] = 600;
        addresses[1] = 64'h3000_0066_0001_00A0;
        lengths[1] = 700;
      end
      size_change_doorbell(next_batch + 64 * (number % 2), addresses, lengths);
      next_batch += 1024;
    end

    // store full, slots after the write
    size_change_wait_batches(1);
    host_cycles(40);
    if (model.tx.batches.size() != 1 || model.tx.batches[0].issued != 0)
      fail("bench error: the ninth batch read did not wait for store words");
    size_change_write(5);
    grant_slots(64);
    slots = 64;
    settle();
    size_change_close();
    if (model.tx.tx_packets != packets + 144)
      fail($sformatf("bench error: %0d of 144 packets sent after the store filled", model.tx.tx_packets - packets));
    check_registers();
  endtask

  task automatic test_tx_read_size_change();
    if (!powered_up)
      power_up(0);
    size_change_settings();
    slots = 0;
    quiet_host_reset();
    size_change_packet_run();
    size_change_batch_run();
    size_change_store_run();
  endtask
