`timescale 1ns/1ps

// Self-checking top-level testbench of pdma
module pdma_tb;
  import pdma_ref_pkg::*;
  import pdma_tb_pkg::*;

  // pins
  logic clk_g5 = 0;
  logic clk_g4 = 0;
  logic cfg_clk = 0;
  logic scan_clk = 0;
  logic rate_sel = 0;
  logic clk_rst_n = 0;
  logic host_rst_n = 0;
  logic cfg_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  host_clk_north;
  wire  host_clk_south;

  logic rx_valid = 0;
  wire  rx_ready;
  logic [511:0] rx_data = '0;
  logic rx_sop = 0;
  logic rx_eop = 0;
  logic [5:0] rx_empty = '0;
  logic [5:0] rx_queue = '0;
  logic [12:0] rx_length = '0;

  wire  wr_valid;
  logic wr_ready = 0;
  wire  [511:0] wr_data;
  wire  [127:0] wr_header;
  wire  wr_sop;
  wire  wr_eop;
  wire  [5:0] wr_empty;

  wire  rd_valid;
  logic rd_ready = 0;
  wire  [127:0] rd_header;

  logic cpl_valid = 0;
  wire  cpl_ready;
  logic [511:0] cpl_data = '0;
  logic [127:0] cpl_header = '0;
  logic cpl_sop = 0;
  logic cpl_eop = 0;
  logic [5:0] cpl_empty = '0;

  logic db_valid = 0;
  wire  db_ready;
  logic [1:0] db_addr = '0;
  logic [127:0] db_data = '0;

  wire  tx_valid;
  logic tx_ready = 0;
  wire  [511:0] tx_data;
  wire  [7:0] tx_seq;
  wire  [11:0] tx_offset;
  wire  [6:0] tx_bytes;
  wire  tx_last;
  wire  tx_abort;
  logic tx_credit = 0;

  logic cfg_req = 0;
  logic cfg_write = 0;
  logic [5:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire  cfg_ack;
  wire  [31:0] cfg_rdata;

  pdma dut (
    .clk_g5(clk_g5),
    .clk_g4(clk_g4),
    .cfg_clk(cfg_clk),
    .scan_clk(scan_clk),
    .rate_sel(rate_sel),
    .clk_rst_n(clk_rst_n),
    .host_rst_n(host_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .host_clk_north(host_clk_north),
    .host_clk_south(host_clk_south),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_data(rx_data),
    .rx_sop(rx_sop),
    .rx_eop(rx_eop),
    .rx_empty(rx_empty),
    .rx_queue(rx_queue),
    .rx_length(rx_length),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data(wr_data),
    .wr_header(wr_header),
    .wr_sop(wr_sop),
    .wr_eop(wr_eop),
    .wr_empty(wr_empty),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_header(rd_header),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .cpl_header(cpl_header),
    .cpl_sop(cpl_sop),
    .cpl_eop(cpl_eop),
    .cpl_empty(cpl_empty),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .db_addr(db_addr),
    .db_data(db_data),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_data(tx_data),
    .tx_seq(tx_seq),
    .tx_offset(tx_offset),
    .tx_bytes(tx_bytes),
    .tx_last(tx_last),
    .tx_abort(tx_abort),
    .tx_credit(tx_credit),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // run settings
  string test_name = "";
  int    seed = 1;
  real   period_ns = 0.941176;
  int    g5_period_ps = 941;
  int    g4_period_ps = 1883;
  int    pulse_limit_ps = 470;

  pdma_host_memory  memory;
  pdma_ref          model;
  pdma_tb_random    random;
  pdma_tb_completer completer;

  bit     failed = 0;
  bit     verbose = 0;
  bit     checking = 0;
  bit     in_reset = 0;
  longint cycle = 0;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("error: %s", reason);
      $display("BENCH FAIL: %s (test %s, host cycle %0d, %0t)", reason, test_name, cycle, $realtime);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s", $realtime, text);
  endfunction

  // Clock monitor: every phase of both forwarded clocks, and their edges coincide
  bit      watch_phases = 0;
  int      shortest_ps = 1_000_000;
  realtime north_edge = 0;
  realtime south_edge = 0;
  realtime north_rise = 0;
  int      north_period_ps = 0;
  int      north_edges = 0;

  function automatic int phase_ps(realtime now, realtime last);
    return $rtoi((now - last) * 1000.0 + 0.5);
  endfunction

  always @(host_clk_north) begin
    realtime now;
    int phase;
    now = $realtime;
    if (watch_phases && north_edge > 0) begin
      phase = phase_ps(now, north_edge);
      if (phase < shortest_ps)
        shortest_ps = phase;
      if (phase < pulse_limit_ps)
        fail($sformatf("host_clk_north phase of %0d ps, below %0d ps", phase, pulse_limit_ps));
    end
    north_edge = now;
    north_edges++;
    if (host_clk_north) begin
      if (north_rise > 0)
        north_period_ps = phase_ps(now, north_rise);
      north_rise = now;
      cycle++;
    end
  end

  always @(host_clk_south) begin
    realtime now;
    int phase;
    now = $realtime;
    if (watch_phases && south_edge > 0) begin
      phase = phase_ps(now, south_edge);
      if (phase < shortest_ps)
        shortest_ps = phase;
      if (phase < pulse_limit_ps)
        fail($sformatf("host_clk_south phase of %0d ps, below %0d ps", phase, pulse_limit_ps));
    end
    south_edge = now;
  end

  always @(negedge host_clk_north) begin
    #0.01;
    if (watch_phases && (south_edge != north_edge || host_clk_south != host_clk_north))
      fail("host_clk_north and host_clk_south do not switch together");
  end

  // Outputs leave from registers, so none may move between host_clk edges.
  // The one exception is clk_rst_n, which sets the host hold without a clock,
  // so the ready and valid outputs may fall between edges while it is low.
  function automatic logic [1535:0] host_data_outputs();
    return {wr_sop, wr_eop, wr_empty, wr_header, wr_data,
            rd_header, tx_seq, tx_offset, tx_bytes, tx_last, tx_abort, tx_data[255:0] ^ tx_data[511:256]};
  endfunction

  function automatic logic [5:0] host_handshakes();
    return {rx_ready, db_ready, cpl_ready, wr_valid, rd_valid, tx_valid};
  endfunction

  always @(negedge host_clk_north) begin
    logic [1535:0] data_earlier;
    logic [5:0] handshakes_earlier;
    logic handshakes_moved;
    data_earlier = host_data_outputs();
    handshakes_earlier = host_handshakes();
    #0.15;
    handshakes_moved = host_handshakes() != handshakes_earlier;
    if (handshakes_moved && !clk_rst_n && (host_handshakes() & ~handshakes_earlier) == '0)
      handshakes_moved = 0;
    if (checking && (host_data_outputs() != data_earlier || handshakes_moved))
      fail("a host_clk output changed between clock edges after an input changed (path from an input to an output)");
  end

  // Packet buffer: rx source, tx sink and slot credits on host_clk_south
  typedef struct {
    int id;
    int queue;
    int length;
  } rx_packet_t;

  bit          neighbours_quiet = 1;
  // The neighbors come out of power-on reset with the block. Until then the
  // block's valid outputs may hold any value, so no transfer is taken.
  bit          powered_up = 0;
  rx_packet_t  rx_fifo[$];
  bit          rx_active = 0;
  rx_packet_t  rx_current;
  int          rx_beat = 0;
  bit          rx_taken = 0;
  int          rx_gap_percent = 0;
  int          next_packet_id = 0;
  longint      arrival_cycle[int];
  longint      rx_arrivals = 0;
  longint      rx_stalls = 0;

  int          tx_ready_percent = 100;
  bit          tx_stalled = 0;
  logic [600:0] tx_held;
  longint      last_tx_not_ready = 0;
  longint      tx_payload_bytes = 0;
  longint      tx_closed = 0;

  int          slots = 64;
  bit          seq_closed[256];
  int          release_seq = 0;
  longint      credit_due[$];
  longint      credit_last_due = 0;
  int          credit_delay_low = 2;
  int          credit_delay_high = 10;
  bit          credit_high = 0;
  bit          credits_allowed = 0;
  longint      first_credit_cycle = -1;

  function automatic logic [600:0] tx_payload();
    return {tx_seq, tx_offset, tx_bytes, tx_last, tx_abort, tx_data};
  endfunction

  function automatic void grant_slots(int count);
    for (int i = 0; i < count; i++)
      credit_due.push_back(cycle);
  endfunction

  function automatic void present_rx();
    int beats;
    int valid;
    logic [511:0] data;
    logic [511:0] noise = random.junk();
    if (!rx_active) begin
      if (rx_fifo.size() == 0 || random.chance(rx_gap_percent)) begin
        rx_valid = 0;
        return;
      end
      rx_current = rx_fifo.pop_front();
      rx_active = 1;
      rx_beat = 0;
    end
    beats = (rx_current.length + 63) / 64;
    valid = rx_current.length - rx_beat * 64 < 64 ? rx_current.length - rx_beat * 64 : 64;
    data = packet_beat(rx_current.id, rx_beat * 64, valid);
    for (int i = valid; i < 64; i++)
      data[i * 8 +: 8] = noise[i * 8 +: 8];
    rx_valid = 1;
    rx_data = data;
    rx_sop = rx_beat == 0;
    rx_eop = rx_beat == beats - 1;
    rx_empty = rx_eop ? 6'(beats * 64 - rx_current.length) : noise[5:0];
    rx_queue = rx_sop ? 6'(rx_current.queue) : noise[13:8];
    rx_length = rx_sop ? 13'(rx_current.length) : noise[28:16];
  endfunction

  function automatic void packet_closed(int seq);
    seq_closed[seq] = 1;
    while (seq_closed[release_seq]) begin
      longint due = cycle + longint'(random.range(credit_delay_low, credit_delay_high));
      seq_closed[release_seq] = 0;
      release_seq = (release_seq + 1) % 256;
      if (due < credit_last_due)
        due = credit_last_due;
      credit_last_due = due;
      credit_due.push_back(due);
      tx_closed++;
    end
  endfunction

  function automatic void south_step();
    if (neighbours_quiet) begin
      rx_valid = 0;
      rx_taken = 0;
    end else if (!rx_valid || rx_taken)
      present_rx();
    rx_taken = rx_valid && rx_ready;
    if (rx_valid && !rx_ready) begin
      rx_stalls++;
      if (verbose)
        note($sformatf("rx  cycle %0d stall at beat %0d of packet %0d", cycle, rx_beat, rx_current.id));
    end
    if (rx_taken) begin
      if (verbose && rx_sop)
        note($sformatf("rx  cycle %0d packet %0d queue %0d length %0d", cycle, rx_current.id, rx_current.queue, rx_current.length));
      if (rx_sop) begin
        model.rx.arrival(rx_current.id, rx_current.queue, rx_current.length, cycle);
        arrival_cycle[rx_current.id] = cycle;
        rx_arrivals++;
      end
      rx_beat++;
      if (rx_beat * 64 >= rx_current.length)
        rx_active = 0;
    end

    if (checking && !in_reset && tx_stalled && (!tx_valid || tx_payload() != tx_held))
      fail("tx_valid or its payload changed before the beat was accepted");
    tx_ready = random.chance(tx_ready_percent) && powered_up;
    if (!tx_ready)
      last_tx_not_ready = cycle;
    tx_stalled = tx_valid && !tx_ready;
    tx_held = tx_payload();
    if (tx_valid && tx_ready) begin
      bit closed;
      string error;
      if (verbose)
        note($sformatf("tx  cycle %0d seq %0d offset %0d bytes %0d last %0d abort %0d", cycle, tx_seq, tx_offset, tx_bytes, tx_last, tx_abort));
      error = model.tx.tx_beat(int'(tx_seq), int'(tx_offset), int'(tx_bytes), tx_last, tx_abort, tx_data, closed);
      if (error != "")
        fail(error);
      if (!tx_abort)
        tx_payload_bytes += longint'(tx_bytes);
      if (closed)
        packet_closed(int'(tx_seq));
    end

    if (!credits_allowed && rx_ready && !neighbours_quiet)
      credits_allowed = 1;
    if (credit_high || neighbours_quiet || !credits_allowed) begin
      tx_credit = 0;
      credit_high = 0;
    end else if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      tx_credit = 1;
      credit_high = 1;
      if (verbose)
        note($sformatf("credit cycle %0d", cycle));
      void'(credit_due.pop_front());
      model.tx.credit(cycle);
      if (first_credit_cycle < 0)
        first_credit_cycle = cycle;
    end else
      tx_credit = 0;
  endfunction

  // PCIe controller and host memory on host_clk_north
  typedef struct {
    int           kind;
    logic [127:0] data;
    bit           gap;
  } doorbell_t;

  doorbell_t db_fifo[$];
  doorbell_t tx_db_fifo[$];
  bit        db_taken = 0;
  bit        db_from_tx = 0;
  int        tx_db_live = 0;
  int        tx_db_limit = 15;
  longint    db_low_run = 0;
  longint    doorbell_accept_cycle = -1;

  int        wr_ready_percent = 100;
  int        rd_ready_percent = 100;
  int        cpl_gap_percent = 0;
  bit        wr_stalled = 0;
  bit        rd_stalled = 0;
  logic [661:0] wr_held;
  logic [127:0] rd_held;
  bit        cpl_taken = 0;
  bit        completion_is_batch = 0;
  longint    last_descriptor_cycle = 0;
  longint    completion_accept_cycle = -1;
  longint    ready_checks_from = 0;

  addr_t     write_address;
  int        write_left;
  addr_t     write_start;
  int        write_count;
  longint    wr_payload_bytes = 0;
  longint    first_write_cycle = -1;
  bit        first_write_pending = 0;

  int        error_piece_of[int];
  int        batch_error_piece_of[int];
  int        error_percent = 0;
  int        read_latency_low = 20;
  int        read_latency_high = 40;

  // host reset window
  bit        reset_window = 0;
  bit        window_released = 0;
  longint    window_release_cycle = 0;
  longint    window_ready_cycle = -1;
  int        window_limit = 4;

  function automatic logic [661:0] wr_payload();
    return {wr_sop, wr_eop, wr_empty, wr_header, wr_data};
  endfunction

  // The sideband flags are host_clk state, so a reset clears them along with the valids.
  function automatic void check_flags_cleared(string where);
    if ((!wr_valid && (wr_sop || wr_eop)) || (!tx_valid && (tx_last || tx_abort)))
      fail($sformatf("%s: wr_sop %0d wr_eop %0d tx_last %0d tx_abort %0d, expected all 0 after the reset",
                     where, wr_sop, wr_eop, tx_last, tx_abort));
  endfunction

  // Driver bookkeeping
  localparam int FREE_NONE = 0;
  localparam int FREE_EACH = 1;
  localparam int FREE_BLOCK = 2;
  localparam int FREE_CHUNK = 3;
  localparam int FREE_MANUAL = 4;

  addr_t next_block = 64'h8A5C_3000_0000_0000;
  addr_t next_batch = 64'h4000_0000_0000_0000;
  int    driver_buffer_bytes = 256;
  bit    number_held[QUEUES][BLOCKS];
  int    number_of[addr_t];
  int    watch[addr_t];
  bit    watching[QUEUES];
  int    free_mode[QUEUES];
  int    sent[QUEUES];
  int    received[QUEUES];
  int    rx_limit[QUEUES];
  int    unfreed[QUEUES][BLOCKS];
  int    block_seen[QUEUES][BLOCKS];
  int    chunk_target[QUEUES][BLOCKS];
  addr_t block_address[QUEUES][BLOCKS];
  longint packets_received = 0;
  longint total_rx_packets = 0;
  longint total_rx_drops = 0;
  longint total_tx_packets = 0;

  function automatic logic [127:0] junk128();
    logic [511:0] value = random.junk();
    return value[127:0];
  endfunction

  function automatic void push_doorbell(int kind, logic [127:0] data);
    db_fifo.push_back('{kind: kind, data: data, gap: 0});
  endfunction

  function automatic void push_gap();
    db_fifo.push_back('{kind: 0, data: '0, gap: 1});
  endfunction

  function automatic logic [127:0] post_data(int queue, int number, addr_t base);
    logic [127:0] data = '0;
    data[63:0] = base | addr_t'(random.below(4096));
    data[69:64] = 6'(queue);
    data[75:72] = 4'(number);
    return data;
  endfunction

  function automatic logic [127:0] free_data(int queue, int number, addr_t base, int count);
    logic [127:0] data = '0;
    data[63:0] = base | addr_t'(random.below(4096));
    data[69:64] = 6'(queue);
    data[75:72] = 4'(number);
    data[84:80] = 5'(count);
    return data;
  endfunction

  function automatic logic [127:0] transmit_data(addr_t batch, int count);
    logic [127:0] data = '0;
    data[63:6] = batch[63:6];
    data[68:64] = 5'(count);
    return data;
  endfunction

  function automatic void driver_reset();
    for (int q = 0; q < QUEUES; q++) begin
      watching[q] = 0;
      sent[q] = 0;
      received[q] = 0;
      rx_limit[q] = 0;
      for (int b = 0; b < BLOCKS; b++) begin
        number_held[q][b] = 0;
        unfreed[q][b] = 0;
        block_seen[q][b] = 0;
        chunk_target[q][b] = 1;
      end
    end
    watch.delete();
    number_of.delete();
    tx_db_live = 0;
  endfunction

  function automatic int buffers_per_block();
    return BLOCK_BYTES / driver_buffer_bytes;
  endfunction

  // Posts a fresh block, clearing byte 11 of each of its buffers first.
  function automatic int post_block(int queue);
    int number = -1;
    addr_t base;
    for (int b = BLOCKS - 1; b >= 0; b--)
      if (!number_held[queue][b])
        number = b;
    if (number < 0) begin
      fail($sformatf("bench error: queue %0d has no free block number", queue));
      return -1;
    end
    base = next_block;
    next_block += addr_t'(BLOCK_BYTES * (1 + random.below(3)));
    for (int offset = 0; offset < BLOCK_BYTES; offset += driver_buffer_bytes)
      memory.write_byte(base + addr_t'(offset + 11), 8'h00);
    number_held[queue][number] = 1;
    number_of[base] = number;
    block_address[queue][number] = base;
    push_doorbell(DB_POST, post_data(queue, number, base));
    if (!watching[queue]) begin
      watch[base] = queue;
      watching[queue] = 1;
    end
    return number;
  endfunction

  function automatic void free_buffers(int queue, int number, int count);
    unfreed[queue][number] -= count;
    push_doorbell(DB_FREE, free_data(queue, number, block_address[queue][number], count));
  endfunction

  function automatic void driver_release(int queue, addr_t buffer);
    addr_t base = buffer & ~addr_t'(4095);
    int number = number_of[base];
    bit full;
    unfreed[queue][number]++;
    block_seen[queue][number]++;
    full = block_seen[queue][number] == buffers_per_block();
    if (full)
      block_seen[queue][number] = 0;
    case (free_mode[queue])
      FREE_EACH:
        free_buffers(queue, number, 1);
      FREE_BLOCK:
        if (full)
          free_buffers(queue, number, unfreed[queue][number]);
      FREE_CHUNK:
        if (full || unfreed[queue][number] >= chunk_target[queue][number]) begin
          free_buffers(queue, number, unfreed[queue][number]);
          chunk_target[queue][number] = random.range(1, buffers_per_block());
        end
      default: ;
    endcase
  endfunction

  // The driver polls byte 11 of the buffer that each queue's chain names next.
  function automatic void driver_receive(addr_t buffer);
    int queue = watch[buffer];
    rx_written_t written;
    addr_t next;
    int length;
    logic [7:0] flags = memory.read_byte(buffer + 11);
    logic [7:0] stale = 0;
    if (!flags[0])
      return;
    if (model.rx.written[queue].size() == 0) begin
      fail($sformatf("queue %0d: link header appeared in buffer %h before its packet was checked", queue, buffer));
      return;
    end
    written = model.rx.written[queue].pop_front();
    next = memory.read_long(buffer);
    length = {memory.read_byte(buffer + 9), memory.read_byte(buffer + 8)};
    if (written.buffer != buffer || next != written.next || length != written.length ||
        memory.read_byte(buffer + 10) != 8'(queue) || memory.read_byte(buffer + 11) != 8'h01) begin
      fail($sformatf("queue %0d: host memory header at %h gives next %h length %0d, expected packet %0d in %h, next %h, length %0d",
                     queue, buffer, next, length, written.id, written.buffer, written.next, written.length));
      return;
    end
    for (int offset = 0; offset < length; offset += 64) begin
      int size = length - offset < 64 ? length - offset : 64;
      logic [511:0] seen = memory.read_bytes(buffer + 64 + addr_t'(offset), size);
      if (seen != packet_beat(written.id, offset, size)) begin
        fail($sformatf("queue %0d: packet %0d bytes %0d+ in host memory differ once its link header is seen", queue, written.id, offset));
        return;
      end
    end
    stale = memory.read_byte(next + 11);
    if (stale[0]) begin
      fail($sformatf("queue %0d: next buffer %h already shows a filled header (stale)", queue, next));
      return;
    end
    watch.delete(buffer);
    watch[next] = queue;
    memory.write_byte(buffer + 11, 8'h00);
    received[queue]++;
    packets_received++;
    driver_release(queue, buffer);
  endfunction

  function automatic void driver_look(addr_t start, int count);
    for (addr_t line = start & ~addr_t'(63); line < start + addr_t'(count); line += 64)
      if (watch.exists(line))
        driver_receive(line);
  endfunction

  function automatic void write_taken();
    int payload;
    int size;
    string error;
    if (verbose && wr_sop)
      note($sformatf("wr  cycle %0d address %h count %0d", cycle, wr_header[63:0], wr_header[76:64]));
    error = model.rx.write_beat(wr_sop, wr_eop, int'(wr_empty), wr_header, wr_data, payload);
    if (error != "") begin
      fail(error);
      return;
    end
    wr_payload_bytes += longint'(payload);
    if (wr_sop) begin
      write_address = wr_header[63:0];
      write_left = int'(wr_header[76:64]);
      write_start = write_address;
      write_count = write_left;
    end
    size = write_left < 64 ? write_left : 64;
    memory.write_bytes(write_address, wr_data, size);
    write_address += 64;
    write_left -= size;
    if (wr_eop)
      driver_look(write_start, write_count);
  endfunction

  function automatic void read_taken();
    read_info_t info;
    int error_piece = -1;
    string error;
    if (verbose)
      note($sformatf("rd  cycle %0d address %h count %0d tag %0d", cycle, rd_header[63:0], rd_header[76:64], rd_header[83:77]));
    error = model.tx.read_request(rd_header, cycle, info);
    if (error != "") begin
      fail(error);
      return;
    end
    if (info.packet != null && info.packet_issued) begin
      int count = int'(rd_header[76:64]);
      if (error_piece_of.exists(info.packet.index))
        error_piece = error_piece_of[info.packet.index] >= 0 ? error_piece_of[info.packet.index] : (count > 256 ? 1 : 0);
      else if (random.chance(error_percent))
        error_piece = random.below(count > 256 ? 2 : 1);
    end
    if (info.batch && batch_error_piece_of.exists(info.doorbell))
      error_piece = batch_error_piece_of[info.doorbell];
    if (info.batch_done)
      tx_db_live--;
    completer.latency_low = read_latency_low;
    completer.latency_high = read_latency_high;
    completer.issue(int'(rd_header[83:77]), rd_header[63:0], int'(rd_header[76:64]), cycle, error_piece);
  endfunction

  function automatic void present_completion();
    logic [511:0] noise = random.junk();
    if (!(completer.active && completer.beat < completer.beats.size()))
      if (random.chance(cpl_gap_percent) || !completer.start(cycle)) begin
        cpl_valid = 0;
        return;
      end
    cpl_valid = 1;
    cpl_sop = completer.beat == 0;
    cpl_eop = completer.beat == completer.beats.size() - 1;
    cpl_data = completer.beats[completer.beat];
    cpl_header = cpl_sop ? completer.header : noise[127:0];
    cpl_empty = cpl_eop ? 6'(completer.last_empty) : noise[133:128];
  endfunction

  function automatic void completion_taken();
    string error;
    if (verbose && cpl_sop)
      note($sformatf("cpl cycle %0d tag %0d final %0d status %0d offset %0d", cycle, cpl_header[6:0], cpl_header[7], cpl_header[10:8], cpl_header[27:16]));
    if (cpl_sop)
      completion_is_batch = model.tx.tag_outstanding(int'(cpl_header[6:0])) && model.tx.tag_batch[int'(cpl_header[6:0])];
    if (completion_is_batch)
      last_descriptor_cycle = cycle;
    if (cpl_sop)
      completion_accept_cycle = cycle;
    error = model.tx.completion_beat(cpl_header, cpl_sop, cpl_eop, int'(cpl_empty));
    if (error != "")
      fail(error);
    completer.accepted();
  endfunction

  function automatic void present_doorbell();
    doorbell_t entry;
    while (db_fifo.size() != 0 && db_fifo[0].gap) begin
      void'(db_fifo.pop_front());
      db_valid = 0;
      return;
    end
    if (db_fifo.size() != 0) begin
      entry = db_fifo[0];
      db_from_tx = 0;
    end else if (tx_db_fifo.size() != 0 && tx_db_live < tx_db_limit) begin
      entry = tx_db_fifo[0];
      db_from_tx = 1;
    end else begin
      db_valid = 0;
      return;
    end
    db_valid = 1;
    db_addr = 2'(entry.kind);
    db_data = entry.data;
  endfunction

  function automatic void doorbell_taken();
    if (verbose)
      note($sformatf("db  cycle %0d kind %0d data %h", cycle, db_addr, db_data));
    if (model.doorbell(int'(db_addr), db_data, cycle))
      tx_db_live++;
    if (db_from_tx)
      void'(tx_db_fifo.pop_front());
    else
      void'(db_fifo.pop_front());
    doorbell_accept_cycle = cycle;
  endfunction

  function automatic void north_step();
    if (checking && !in_reset && wr_stalled && (!wr_valid || wr_payload() != wr_held))
      fail("wr_valid or its payload changed before the beat was accepted");
    if (checking && !in_reset && rd_stalled && (!rd_valid || rd_header != rd_held))
      fail("rd_valid or rd_header changed before the request was accepted");
    if (first_write_pending && wr_valid) begin
      first_write_cycle = cycle;
      first_write_pending = 0;
    end

    wr_ready = random.chance(wr_ready_percent) && powered_up;
    wr_stalled = wr_valid && !wr_ready;
    wr_held = wr_payload();
    if (wr_valid && wr_ready)
      write_taken();

    rd_ready = random.chance(rd_ready_percent) && powered_up;
    rd_stalled = rd_valid && !rd_ready;
    rd_held = rd_header;
    if (rd_valid && rd_ready)
      read_taken();

    if (neighbours_quiet) begin
      cpl_valid = 0;
      cpl_taken = 0;
    end else if (!cpl_valid || cpl_taken)
      present_completion();
    cpl_taken = cpl_valid && cpl_ready;
    if (cpl_taken)
      completion_taken();
    if (checking && !reset_window && !cpl_ready && cycle > ready_checks_from &&
        cycle - last_descriptor_cycle > 8 && cycle - last_tx_not_ready > 8)
      fail("cpl_ready is low with no descriptor completion for 8 cycles and tx_ready high");

    if (neighbours_quiet) begin
      db_valid = 0;
      db_taken = 0;
    end else if (!db_valid || db_taken)
      present_doorbell();
    db_taken = db_valid && db_ready;
    if (db_taken)
      doorbell_taken();
    db_low_run = db_ready || reset_window || cycle <= ready_checks_from ? 0 : db_low_run + 1;
    if (checking && db_low_run > 16)
      fail("db_ready has been low for 16 cycles outside a reset");

    if (reset_window) begin
      if (!window_released) begin
        if (rx_ready || db_ready || cpl_ready || wr_valid || rd_valid || tx_valid)
          fail($sformatf("during the host reset: rx_ready %0d db_ready %0d cpl_ready %0d wr_valid %0d rd_valid %0d tx_valid %0d",
                         rx_ready, db_ready, cpl_ready, wr_valid, rd_valid, tx_valid));
      end else if (rx_ready && db_ready && cpl_ready) begin
        check_flags_cleared("first cycle after the reset");
        window_ready_cycle = cycle;
        reset_window = 0;
        ready_checks_from = cycle + 16;
      end else if (cycle >= window_release_cycle + window_limit)
        fail($sformatf("ready outputs still low %0d cycles after the reset ended", cycle - window_release_cycle));
    end
  endfunction

  // Traffic sources
  bit rx_traffic = 0;
  int rx_queues[$];
  int rx_length_low = 64;
  int rx_length_high = 64;
  int rx_oversize_percent = 0;
  bit tx_traffic = 0;
  int tx_length_low = 64;
  int tx_length_high = 64;
  int tx_count_low = 16;
  int tx_count_high = 16;
  bit tx_aligned = 1;
  int tx_bad_percent = 0;

  function automatic void send_packet(int queue, int length);
    rx_fifo.push_back('{id: next_packet_id, queue: queue, length: length});
    next_packet_id++;
    if (length <= driver_buffer_bytes - 64)
      sent[queue]++;
  endfunction

  function automatic void make_rx_packet();
    for (int attempt = 0; attempt < 8; attempt++) begin
      int queue = rx_queues[random.below(rx_queues.size())];
      int high = rx_length_high < driver_buffer_bytes - 64 ? rx_length_high : driver_buffer_bytes - 64;
      if (random.chance(rx_oversize_percent)) begin
        send_packet(queue, random.range(driver_buffer_bytes - 63, 4200));
        return;
      end
      if (sent[queue] - received[queue] < rx_limit[queue]) begin
        send_packet(queue, random.range(rx_length_low, high));
        return;
      end
    end
  endfunction

  function automatic addr_t packet_address(bit aligned);
    addr_t address = 64'h3000_0000_0000_0000 | (addr_t'(random.next()) & 64'h0000_00FF_FFFF_FFFF);
    return aligned ? address & ~addr_t'(63) : address;
  endfunction

  // Writes a batch of descriptors to host memory and queues its doorbell.
  function automatic void transmit(addr_t addresses[$], int lengths[$], bit raw);
    addr_t batch = next_batch + addr_t'(64 * random.below(8));
    logic [127:0] data;
    next_batch += 1024;
    foreach (lengths[i]) begin
      logic [127:0] descriptor = junk128();
      descriptor[76:0] = {13'(lengths[i]), addresses[i]};
      for (int b = 0; b < 16; b++)
        memory.write_byte(batch + addr_t'(16 * i + b), descriptor[b * 8 +: 8]);
    end
    data = transmit_data(batch, lengths.size());
    if (raw)
      push_doorbell(DB_TRANSMIT, data);
    else
      tx_db_fifo.push_back('{kind: DB_TRANSMIT, data: data, gap: 0});
  endfunction

  function automatic void make_tx_doorbell();
    addr_t addresses[$];
    int lengths[$];
    int count = random.range(tx_count_low, tx_count_high);
    for (int i = 0; i < count; i++) begin
      addresses.push_back(packet_address(tx_aligned));
      if (random.chance(tx_bad_percent))
        lengths.push_back(random.chance(50) ? 0 : random.range(4097, 8191));
      else
        lengths.push_back(random.range(tx_length_low, tx_length_high));
    end
    transmit(addresses, lengths, 0);
  endfunction

  always @(negedge host_clk_south) begin
    #0.05;
    if (rx_traffic)
      repeat (4)
        if (rx_fifo.size() < 4)
          make_rx_packet();
    south_step();
  end

  always @(negedge host_clk_north) begin
    #0.05;
    if (tx_traffic && tx_db_fifo.size() < 2)
      make_tx_doorbell();
    north_step();
  end

  // Register port on cfg_clk (scan_clk in test mode)
  wire    cfg_side_clk = test_mode ? scan_clk : cfg_clk;
  bit     cfg_waiting = 0;
  bit     cfg_checks = 0;

  always @(negedge cfg_side_clk)
    if (cfg_checks && cfg_ack && !cfg_waiting)
      fail("cfg_ack with no register access in progress, or longer than one cycle");

  // One register access at a time, run by this process for every caller
  bit        access_pending = 0;
  bit        access_write;
  int        access_index;
  bit [31:0] access_value;
  bit [31:0] access_data;
  bit        access_acked;
  int        access_timeout;
  int        access_cycles;

  always begin
    wait (access_pending);
    @(negedge cfg_side_clk);
    #0.05;
    cfg_req = 1;
    cfg_write = access_write;
    cfg_addr = 6'(access_index);
    cfg_wdata = access_value;
    cfg_waiting = 1;
    access_acked = 0;
    access_data = 0;
    access_cycles = 0;
    while (!access_acked && access_cycles < access_timeout) begin
      @(negedge cfg_side_clk);
      access_cycles++;
      if (cfg_ack) begin
        access_acked = 1;
        access_data = cfg_rdata;
      end
      #0.05;
      cfg_req = 0;
      cfg_write = random.below(2) == 1;
      cfg_addr = 6'(random.below(64));
      cfg_wdata = 32'(random.next());
    end
    cfg_waiting = 0;
    if (access_acked && access_write && access_data != 0)
      fail($sformatf("cfg_rdata is %h on the acknowledge of a write to register %0d", access_data, access_index));
    access_pending = 0;
  end

  task automatic register_access(input bit write, input int index, input bit [31:0] value,
                                 output bit [31:0] data, output bit acked, input int timeout, output int cycles);
    access_write = write;
    access_index = index;
    access_value = value;
    access_timeout = timeout;
    access_pending = 1;
    wait (!access_pending);
    data = access_data;
    acked = access_acked;
    cycles = access_cycles;
  endtask

  task automatic read_register(input int index, output bit [31:0] data);
    bit acked;
    int cycles;
    register_access(0, index, 32'(random.next()), data, acked, 64, cycles);
    if (!acked)
      fail($sformatf("no cfg_ack for a read of register %0d", index));
  endtask

  task automatic write_register(input int index, input bit [31:0] value);
    bit [31:0] data;
    bit acked;
    int cycles;
    register_access(1, index, value, data, acked, 64, cycles);
    if (!acked)
      fail($sformatf("no cfg_ack for a write of register %0d", index));
  endtask

  function automatic string register_name(int index);
    case (index)
      REG_CONTROL: return "CONTROL";
      REG_STATUS: return "STATUS";
      REG_PORT_STATUS: return "PORT_STATUS";
      REG_RX_PACKETS: return "RX_PACKETS";
      REG_RX_DROPS_LENGTH: return "RX_DROPS_LENGTH";
      REG_RX_DROPS_BUFFER: return "RX_DROPS_BUFFER";
      REG_TX_DOORBELLS_DONE: return "TX_DOORBELLS_DONE";
      REG_TX_PACKETS: return "TX_PACKETS";
      REG_TX_ABORTS: return "TX_ABORTS";
      REG_TX_CREDITS: return "TX_CREDITS";
      REG_ID: return "ID";
      default: return $sformatf("register %0d", index);
    endcase
  endfunction

  task automatic expect_register(input int index, input bit [31:0] expected);
    bit [31:0] data;
    read_register(index, data);
    if (data != expected)
      fail($sformatf("%s reads %h, expected %h", register_name(index), data, expected));
  endtask

  task automatic set_control(input bit rx_enable, input bit tx_enable, input int buffer_code, input int payload_code, input int read_code);
    bit [31:0] value = {23'h0, 3'(read_code), 2'(payload_code), 2'(buffer_code), tx_enable, rx_enable};
    // Reads may start before the acknowledge returns, so the model enables transmit first.
    if (tx_enable) begin
      model.tx.enable = 1;
      model.tx.read_bytes = read_bytes_of(read_code);
    end
    write_register(REG_CONTROL, value);
    model.write_control(value, cycle);
    driver_buffer_bytes = buffer_bytes_of(buffer_code);
    expect_register(REG_CONTROL, value);
  endtask

  task automatic check_registers();
    int names[$] = '{REG_CONTROL, REG_STATUS, REG_RX_PACKETS, REG_RX_DROPS_LENGTH, REG_RX_DROPS_BUFFER,
                     REG_TX_DOORBELLS_DONE, REG_TX_PACKETS, REG_TX_ABORTS, REG_TX_CREDITS, REG_ID};
    foreach (names[i])
      expect_register(names[i], model.register(names[i]));
  endtask

  task automatic clear_status();
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    model.clear_status(32'hFFFF_FFFF);
    expect_register(REG_STATUS, 0);
  endtask

  // Waits until every source is empty and the block has gone quiet, then settles the model.
  function automatic string pending_work(bit tx_must_finish);
    if (rx_fifo.size() != 0 || rx_active)
      return $sformatf("%0d receive packets not accepted (rx_ready %0d)", rx_fifo.size() + rx_active, rx_ready);
    if (db_fifo.size() != 0 || db_valid)
      return $sformatf("%0d doorbells not accepted (db_ready %0d)", db_fifo.size(), db_ready);
    if (tx_db_fifo.size() != 0 && tx_must_finish)
      return $sformatf("%0d transmit doorbells waiting", tx_db_fifo.size());
    if (wr_valid || rd_valid || tx_valid || cpl_valid)
      return "a stream is still busy";
    if (completer.busy())
      return $sformatf("%0d reads not completed", completer.reads.size());
    if (credit_due.size() != 0)
      return "credits still to return";
    if (tx_must_finish && !model.tx.quiet())
      return model.tx.unfinished();
    return "";
  endfunction

  bit settle_pending = 0;
  bit settle_tx;
  int settle_limit;

  always begin
    int quiet;
    longint start;
    string error;
    wait (settle_pending);
    quiet = 0;
    start = cycle;
    while (quiet < 48) begin
      @(negedge host_clk_north);
      #0.2;
      if (pending_work(settle_tx) != "")
        quiet = 0;
      else
        quiet++;
      if (cycle - start > settle_limit)
        fail($sformatf("traffic did not settle: %s", pending_work(settle_tx)));
    end
    error = model.rx.drain();
    if (error != "")
      fail(error);
    for (int q = 0; q < QUEUES; q++)
      if (model.rx.written[q].size() != 0)
        fail($sformatf("queue %0d: the driver never saw the link header of packet %0d in buffer %h",
                       q, model.rx.written[q][0].id, model.rx.written[q][0].buffer));
    model.tx.prune();
    settle_pending = 0;
  end

  task automatic settle(input bit tx_must_finish = 1, input int limit = 40000);
    settle_tx = tx_must_finish;
    settle_limit = limit;
    settle_pending = 1;
    wait (!settle_pending);
  endtask

  task automatic host_cycles(input int count);
    repeat (count) @(posedge host_clk_north);
  endtask

  task automatic wait_packets(input longint target);
    longint start = cycle;
    while (packets_received < target) begin
      @(posedge host_clk_north);
      if (cycle - start > 40000)
        fail($sformatf("only %0d of %0d receive packets reached the driver", packets_received, target));
    end
  endtask

  // Gives each queue in the list its blocks and a free policy, and the number
  // of packets that may be in flight so that its ring never runs dry.
  function automatic void prepare_queues(int queues[$], int blocks, int mode);
    foreach (queues[i]) begin
      int q = queues[i];
      int limit = buffers_per_block() * (blocks - 2) - 1 - (mode == FREE_CHUNK ? buffers_per_block() : 0);
      free_mode[q] = mode;
      rx_limit[q] = limit < 1 ? 1 : limit;
      repeat (blocks)
        void'(post_block(q));
    end
  endfunction

  function automatic void neighbours_reset();
    rx_fifo.delete();
    rx_active = 0;
    rx_taken = 0;
    tx_stalled = 0;
    for (int s = 0; s < 256; s++)
      seq_closed[s] = 0;
    release_seq = 0;
    credit_due.delete();
    credit_last_due = 0;
    credits_allowed = 0;
    first_credit_cycle = -1;
    db_fifo.delete();
    tx_db_fifo.delete();
    db_taken = 0;
    wr_stalled = 0;
    rd_stalled = 0;
    cpl_taken = 0;
    completer.flush();
    error_piece_of.delete();
    batch_error_piece_of.delete();
    total_rx_packets += model.rx.packets;
    total_rx_drops += model.rx.drops_length + model.rx.drops_buffer;
    total_tx_packets += model.tx.tx_packets;
    model.reset();
    driver_reset();
  endfunction

  // Reset sequence at power-up
  task automatic power_up(input bit slow);
    rate_sel = slow;
    clk_rst_n = 0;
    host_rst_n = 0;
    cfg_rst_n = 0;
    #35.3;
    clk_rst_n = 1;
    #40.7;
    host_rst_n = 1;
    cfg_rst_n = 1;
    powered_up = 1;
    neighbours_reset();
    grant_slots(slots);
    neighbours_quiet = 0;
    begin
      longint start = cycle;
      while (!(rx_ready && db_ready && cpl_ready)) begin
        @(negedge host_clk_north);
        if (cycle - start > 64)
          fail("ready outputs did not rise after reset");
      end
    end
    check_flags_cleared("power-up");
    ready_checks_from = cycle + 16;
    host_cycles(2);
    repeat (3)
      @(posedge cfg_clk);
    checking = 1;
    watch_phases = 1;
    cfg_checks = 1;
    begin
      bit [31:0] id;
      read_register(REG_ID, id);
      if (id[31:8] != 24'h1 || id[7:0] < 8 || id[7:0] > 32)
        fail($sformatf("ID reads %h, expected version 1 and 8 to 32 engines", id));
      model.engines = int'(id[7:0]);
    end
    expect_register(REG_CONTROL, 0);
    expect_register(REG_PORT_STATUS, 0);
  endtask

  task automatic finish_run();
    $display("FIGURE rx_packets %0d", total_rx_packets + model.rx.packets);
    $display("FIGURE rx_drops %0d", total_rx_drops + model.rx.drops_length + model.rx.drops_buffer);
    $display("FIGURE tx_packets %0d", total_tx_packets + model.tx.tx_packets);
    note($sformatf("%0d host cycles, shortest host_clk phase %0d ps, %0d packets taken either way near a ring change",
                   cycle, shortest_ps, model.rx.uncertain_accepts + model.rx.uncertain_drops));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // Measures the write-lane payload rate once received packets pass from..to.
  task automatic measure_rx(input longint from, input longint to, output real gbps);
    realtime start_time;
    longint start_bytes;
    wait_packets(from);
    start_time = $realtime;
    start_bytes = wr_payload_bytes;
    wait_packets(to);
    gbps = real'(wr_payload_bytes - start_bytes) * 8.0 / ($realtime - start_time);
  endtask

  // Shared steps of the tests

  function automatic void stop_traffic();
    rx_traffic = 0;
    tx_traffic = 0;
  endfunction

  task automatic start_traffic(input int buffer_code, input int payload_code, input int read_code, input int queue_count,
                               input int blocks, input int mode);
    int all[$];
    int queues[$];
    set_control(1, 1, buffer_code, payload_code, read_code);
    for (int q = 0; q < QUEUES; q++)
      all.push_back(q);
    for (int i = 0; i < queue_count; i++) begin
      int pick = random.below(all.size());
      queues.push_back(all[pick]);
      all.delete(pick);
    end
    prepare_queues(queues, blocks, mode);
    rx_queues = queues;
    rx_length_low = 1;
    rx_length_high = driver_buffer_bytes - 64;
    tx_length_low = 1;
    tx_length_high = 2000;
    tx_count_low = 1;
    tx_count_high = 16;
    tx_aligned = 0;
    rx_traffic = 1;
    tx_traffic = 1;
  endtask

  task automatic measure_tx(input longint from, input longint to, output real gbps);
    realtime start_time;
    longint start_bytes;
    longint start = cycle;
    while (tx_closed < from) begin
      @(posedge host_clk_north);
      if (cycle - start > 40000)
        fail($sformatf("transmit packets stopped completing: %s", pending_work(1)));
    end
    start_time = $realtime;
    start_bytes = tx_payload_bytes;
    while (tx_closed < to) begin
      @(posedge host_clk_north);
      if (cycle - start > 40000)
        fail($sformatf("transmit packets stopped completing: %s", pending_work(1)));
    end
    gbps = real'(tx_payload_bytes - start_bytes) * 8.0 / ($realtime - start_time);
  endtask

  task automatic wait_ready_outputs(input int limit);
    longint start = cycle;
    while (!(rx_ready && db_ready && cpl_ready)) begin
      @(negedge host_clk_north);
      if (cycle - start > limit)
        fail($sformatf("ready outputs did not rise within %0d cycles after the reset", limit));
    end
    check_flags_cleared("first cycle after the reset");
  endtask

  // A host reset with nothing moving, used to change the buffer size
  task automatic quiet_host_reset();
    settle();
    in_reset = 1;
    neighbours_quiet = 1;
    ready_checks_from = 64'h7FFF_FFFF_FFFF_FFFF;
    @(posedge host_clk_north);
    #0.3;
    host_rst_n = 0;
    host_cycles(4);
    neighbours_reset();
    host_cycles(8);
    host_rst_n = 1;
    grant_slots(slots);
    neighbours_quiet = 0;
    wait_ready_outputs(8);
    ready_checks_from = cycle + 16;
    in_reset = 0;
    wait_host_side();
  endtask

  // The pin falls between edges in mid-traffic. Once the block must be in
  // reset, the neighbours reset too and offer one transfer on every input port,
  // held through the reset, so that each is taken in the first cycle after it.
  task automatic host_reset_in_traffic(input bit accesses, input int held_queue, input int held_tag);
    longint assert_cycle;
    int held_id;
    bit [31:0] data;
    bit acked;
    int cycles;
    @(posedge host_clk_north);
    #(0.02 + real'(random.below(900)) / 1000.0);
    host_rst_n = 0;
    in_reset = 1;
    stop_traffic();
    neighbours_quiet = 1;
    ready_checks_from = 64'h7FFF_FFFF_FFFF_FFFF;
    assert_cycle = cycle;
    host_cycles(3);
    neighbours_reset();
    driver_buffer_bytes = 256;
    window_released = 0;
    reset_window = 1;
    held_id = next_packet_id;
    send_packet(held_queue, 64);
    void'(post_block(held_queue));
    completer.inject(held_tag, 1);
    grant_slots(slots);
    neighbours_quiet = 0;
    note($sformatf("host_rst_n asserted after host cycle %0d", assert_cycle));

    if (accesses) begin
      register_access(0, REG_ID, 0, data, acked, 64, cycles);
      if (!acked || cycles > 4 || data != 0)
        fail($sformatf("a read during the host reset gave ack %0d after %0d cycles with %h, expected 0 at once", acked, cycles, data));
      register_access(1, REG_CONTROL, 32'h1FF, data, acked, 64, cycles);
      if (!acked || cycles > 4)
        fail("a write during the host reset was not acknowledged at once");
      expect_register(REG_PORT_STATUS, 32'h3);
      write_register(REG_PORT_STATUS, 32'h1);
      expect_register(REG_PORT_STATUS, 32'h2);
    end else
      host_cycles(30);
    host_cycles(random.range(2, 12));
    #(real'(random.below(900)) / 1000.0);
    host_rst_n = 1;
    window_release_cycle = cycle;
    window_released = 1;
    while (reset_window)
      @(negedge host_clk_north);
    #0.2;
    note($sformatf("host_rst_n released after cycle %0d, ready outputs high in cycle %0d", window_release_cycle, window_ready_cycle));
    if (!arrival_cycle.exists(held_id) || arrival_cycle[held_id] != window_ready_cycle)
      fail("the receive beat offered through the host reset was not taken in the first cycle after it");
    if (doorbell_accept_cycle != window_ready_cycle)
      fail("the doorbell offered through the host reset was not taken in the first cycle after it");
    if (completion_accept_cycle != window_ready_cycle)
      fail("the completion offered through the host reset was not taken in the first cycle after it");
    if (first_credit_cycle != window_ready_cycle)
      fail("the bench sent its first credit late");
    in_reset = 0;
  endtask

  // Reads ID until the register port sees the host side out of reset. Until
  // then a read returns 0 at once.
  task automatic wait_host_side();
    bit [31:0] data = 0;
    int reads = 0;
    while (data != model.register(REG_ID)) begin
      read_register(REG_ID, data);
      reads++;
      if (data != 0 && data != model.register(REG_ID))
        fail($sformatf("ID reads %h after the host reset", data));
      if (reads > 8)
        fail("the register port still sees the host side in reset eight reads after it ended");
    end
  endtask

  // Tests

  task automatic test_workload();
    int queues[$];
    real rx_gbps;
    real tx_gbps;
    power_up(0);
    set_control(1, 1, 3, 2, 2);
    for (int q = 0; q < QUEUES; q++)
      queues.push_back(q);
    prepare_queues(queues, 4, FREE_BLOCK);
    settle();
    rx_queues = queues;
    rx_length_low = 1500;
    rx_length_high = 1500;
    tx_length_low = 1500;
    tx_length_high = 1500;
    tx_count_low = 16;
    tx_count_high = 16;
    tx_aligned = 1;
    read_latency_low = 24;
    read_latency_high = 40;
    rx_traffic = 1;
    tx_traffic = 1;
    fork
      measure_rx(packets_received + 30, packets_received + 190, rx_gbps);
      measure_tx(tx_closed + 30, tx_closed + 190, tx_gbps);
    join
    stop_traffic();
    settle();
    check_registers();
    $display("FIGURE rx_gbps %.1f", rx_gbps);
    $display("FIGURE tx_gbps %.1f", tx_gbps);
    if (rx_gbps < 504.0 || tx_gbps < 504.0)
      fail($sformatf("workload moved %.1f Gb/s receive and %.1f Gb/s transmit, below 504", rx_gbps, tx_gbps));
  endtask

  task automatic packet_latency(input int queue, input int length, output longint latency);
    int id;
    settle();
    host_cycles(20);
    id = next_packet_id;
    first_write_pending = 1;
    send_packet(queue, length);
    settle();
    if (first_write_pending)
      fail($sformatf("no write request for the packet on queue %0d", queue));
    latency = first_write_cycle - arrival_cycle[id];
  endtask

  task automatic test_latency();
    int queues[$];
    longint fresh;
    longint bound;
    longint evicted;
    longint short_packet;
    longint worst;
    int others;
    power_up(0);
    set_control(1, 0, 3, 2, 2);
    others = model.engines + 6;
    for (int q = 1; q <= others + 2; q++)
      queues.push_back(q);
    queues.push_back(63);
    prepare_queues(queues, 2, FREE_EACH);
    settle();
    packet_latency(1, 1500, fresh);
    packet_latency(1, 1500, bound);
    packet_latency(2, 64, short_packet);

    // the queue is pushed out of its engine and out of the write-back buffer
    packet_latency(63, 64, evicted);
    for (int q = 3; q < 3 + others; q++)
      send_packet(q, 64);
    packet_latency(63, 1500, evicted);
    check_registers();
    worst = fresh;
    if (bound > worst)
      worst = bound;
    if (short_packet > worst)
      worst = short_packet;
    if (evicted > worst)
      worst = evicted;
    note($sformatf("receive latency: queue never bound %0d, bound %0d, never bound 64 B %0d, evicted %0d cycles", fresh, bound, short_packet, evicted));
    $display("FIGURE rx_latency_cycles %0d", worst);
    if (worst > 7)
      fail($sformatf("receive latency of %0d cycles, above 7", worst));
  endtask

  task automatic test_rate_switch();
    int queues[$];
    longint earlier;
    power_up(0);
    set_control(1, 1, 3, 2, 2);
    for (int q = 0; q < QUEUES; q++)
      queues.push_back(q);
    prepare_queues(queues, 4, FREE_BLOCK);
    settle();
    rx_queues = queues;
    rx_length_low = 1500;
    rx_length_high = 1500;
    tx_length_low = 1500;
    tx_length_high = 1500;
    tx_count_low = 16;
    tx_count_high = 16;
    tx_aligned = 1;
    rx_traffic = 1;
    tx_traffic = 1;
    host_cycles(300);
    for (int i = 0; i < 10; i++) begin
      int expected;
      #(300.0 + real'(random.below(600_000)) / 1000.0);
      earlier = packets_received + tx_closed;
      rate_sel = ~rate_sel;
      #250;
      expected = rate_sel ? g4_period_ps : g5_period_ps;
      if (north_period_ps < expected - 2 || north_period_ps > expected + 2)
        fail($sformatf("host_clk period %0d ps after switching rate_sel to %0d, expected %0d", north_period_ps, rate_sel, expected));
      if (packets_received + tx_closed == earlier)
        fail("no packet completed in the 250 ns after a rate switch");
      note($sformatf("rate_sel %0d, host_clk period %0d ps", rate_sel, north_period_ps));
    end
    host_cycles(300);
    stop_traffic();
    settle();
    check_registers();
    $display("FIGURE host_clk_pulse_ps %0d", shortest_ps);
  endtask

  task automatic test_reset_host();
    power_up(0);
    wr_ready_percent = 90;
    tx_ready_percent = 100;
    start_traffic(3, 2, 2, 16, 6, FREE_EACH);
    host_cycles(500);

    // a completed write, then a host reset alone
    write_register(REG_CONTROL, model.control);
    host_reset_in_traffic(0, 5, 9);
    wait_host_side();
    expect_register(REG_CONTROL, 0);
    expect_register(REG_PORT_STATUS, 0);
    settle();
    check_registers();
    if (model.rx.drops_buffer != 1 || model.status_bits() != 32'h2)
      fail("bench error: the model did not drop the first receive packet or flag the completion after the reset");
    clear_status();

    // traffic again, then a reset with register accesses inside it
    start_traffic(0, 0, 0, 24, 5, FREE_CHUNK);
    host_cycles(800);
    host_reset_in_traffic(1, 6, 33);
    wait_host_side();
    expect_register(REG_CONTROL, 0);
    settle();
    check_registers();
    clear_status();
    start_traffic(2, 1, 4, 12, 6, FREE_EACH);
    host_cycles(600);
    stop_traffic();
    settle();
    check_registers();
  endtask

  task automatic test_reset_cfg();
    int late_acks;
    power_up(0);
    start_traffic(2, 2, 3, 20, 6, FREE_EACH);
    wr_ready_percent = 85;
    host_cycles(400);

    // a completed write (W1C of a clear bit), the bit set again, then a cfg reset alone
    write_register(REG_STATUS, 32'h10);
    model.clear_status(32'h10);
    push_doorbell(3, junk128());
    while (db_fifo.size() != 0)
      @(posedge host_clk_north);
    host_cycles(20);
    @(posedge cfg_clk);
    #(0.2 + real'(random.below(4000)) / 1000.0);
    cfg_rst_n = 0;
    cfg_checks = 0;
    repeat (6) @(posedge cfg_clk);
    #(real'(random.below(4000)) / 1000.0);
    cfg_rst_n = 1;
    repeat (3) @(posedge cfg_clk);
    cfg_checks = 1;
    expect_register(REG_STATUS, model.status_bits());
    if (!model.status_bits()[4])
      fail("bench error: STATUS bit 4 is not expected");
    expect_register(REG_ID, model.register(REG_ID));
    expect_register(REG_CONTROL, model.control);

    // an access in progress is lost when the port resets
    @(negedge cfg_clk);
    #0.05;
    cfg_req = 1;
    cfg_write = 0;
    cfg_addr = 6'(REG_ID);
    cfg_waiting = 1;
    @(negedge cfg_clk);
    #0.05;
    cfg_req = 0;
    #0.3;
    cfg_rst_n = 0;
    late_acks = 0;
    repeat (3) @(negedge cfg_clk);
    cfg_checks = 0;
    repeat (5) begin
      @(negedge cfg_clk);
      late_acks += cfg_ack;
    end
    #(real'(random.below(4000)) / 1000.0);
    cfg_rst_n = 1;
    repeat (3) begin
      @(negedge cfg_clk);
      late_acks += cfg_ack;
    end
    cfg_waiting = 0;
    cfg_checks = 1;
    if (late_acks != 0)
      fail("an access in progress when cfg_rst_n took effect was acknowledged");
    expect_register(REG_ID, model.register(REG_ID));
    repeat (30) begin
      @(negedge cfg_clk);
      if (cfg_ack)
        fail("the access lost in the cfg reset was acknowledged later");
    end
    expect_register(REG_CONTROL, model.control);
    host_cycles(500);
    stop_traffic();
    settle();
    check_registers();
  endtask

  // clk_rst_n low for width_ns in mid-traffic, released before host_clk stops.
  // Once the host domain is in reset it must stay there through the stop and
  // the restart. The pin passes a synchronizer, so we look for the reset from
  // the second cycle on. A receive packet is offered through the restart.
  task automatic clock_reset_pulse(input real width_ns);
    int edges;
    int held_id;
    longint fall_cycle;
    bit entered = 0;
    logic [5:0] outputs;
    @(posedge host_clk_north);
    #(0.05 + real'(random.below(800)) / 1000.0);
    clk_rst_n = 0;
    fall_cycle = cycle;
    in_reset = 1;
    stop_traffic();
    neighbours_quiet = 1;
    ready_checks_from = 64'h7FFF_FFFF_FFFF_FFFF;
    fork
      begin
        #(width_ns);
        clk_rst_n = 1;
      end
    join_none

    edges = north_edges;
    while ($realtime - north_edge < 6.0) begin
      @(negedge host_clk_north or posedge clk_g5);
      if (!host_clk_north) begin
        outputs = {rx_ready, db_ready, cpl_ready, wr_valid, rd_valid, tx_valid};
        if (outputs == 0 && cycle >= fall_cycle + 2)
          entered = 1;
        else if (entered)
          fail($sformatf("ready/valid outputs %b rose after a %.1f ns clk_rst_n pulse, before host_clk stopped", outputs, width_ns));
      end
      if (north_edges - edges > 400)
        fail("host_clk did not stop within 200 cycles of clk_rst_n");
    end
    if (!entered)
      fail("the host domain did not enter reset before host_clk stopped");
    if (!clk_rst_n)
      fail("bench error: host_clk stopped before the clk_rst_n pulse ended");
    note($sformatf("host_clk stopped %0d edges after a %.1f ns clk_rst_n pulse", north_edges - edges, width_ns));

    neighbours_reset();
    driver_buffer_bytes = 256;
    held_id = next_packet_id;
    send_packet(9, 64);
    grant_slots(slots);
    window_released = 0;
    reset_window = 1;
    neighbours_quiet = 0;
    @(posedge host_clk_north);
    @(negedge host_clk_north);
    #0.1;
    if ({rx_ready, db_ready, cpl_ready, wr_valid, rd_valid, tx_valid} != 0)
      fail("the host domain was out of reset when host_clk restarted");
    window_released = 1;
    window_release_cycle = cycle;
    window_limit = 64;
    while (reset_window)
      @(negedge host_clk_north);
    #0.2;
    window_limit = 4;
    if (!arrival_cycle.exists(held_id) || arrival_cycle[held_id] != window_ready_cycle)
      fail("the receive beat offered through the clock restart was not taken in the first cycle after the reset");
    in_reset = 0;
    wait_host_side();
  endtask

  task automatic test_reset_clk();
    bit [31:0] data;
    bit acked;
    int cycles;
    int edges;
    int held_id;
    longint restart_cycle;
    logic [5:0] last_seen;
    realtime pin_time;
    real stop_ns;
    power_up(0);
    power_cycle_stopped();
    start_traffic(3, 2, 2, 16, 6, FREE_BLOCK);
    host_cycles(500);

    // the host domain enters reset, then host_clk stops after a full phase
    @(posedge clk_g5);
    #(0.05 + real'(random.below(800)) / 1000.0);
    clk_rst_n = 0;
    pin_time = $realtime;
    in_reset = 1;
    stop_traffic();
    neighbours_quiet = 1;
    ready_checks_from = 64'h7FFF_FFFF_FFFF_FFFF;
    edges = north_edges;
    while ($realtime - north_edge < 6.0) begin
      @(negedge host_clk_north or posedge clk_g5);
      if (!host_clk_north)
        last_seen = {rx_ready, db_ready, cpl_ready, wr_valid, rd_valid, tx_valid};
      if (north_edges - edges > 400)
        fail("host_clk did not stop within 200 cycles of clk_rst_n");
    end
    stop_ns = north_edge - pin_time;
    note($sformatf("host_clk stopped %0d edges and %.1f ns after clk_rst_n", north_edges - edges, stop_ns));
    $display("FIGURE host_clk_stop_ns %.1f", stop_ns);
    if (stop_ns > 60.0)
      fail($sformatf("host_clk stopped %.1f ns after clk_rst_n, where about 45 ns is specified", stop_ns));
    if (last_seen != 0)
      fail($sformatf("ready/valid outputs %b before host_clk stopped, expected all low", last_seen));

    // register accesses complete at once while host_clk is stopped
    register_access(0, REG_CONTROL, 0, data, acked, 64, cycles);
    if (!acked || cycles > 4 || data != 0)
      fail("a read while host_clk is stopped was not answered with 0 at once");
    expect_register(REG_PORT_STATUS, 32'h2);

    // restart on clk_g4 with a transfer waiting on every input
    neighbours_reset();
    driver_buffer_bytes = 256;
    held_id = next_packet_id;
    send_packet(7, 64);
    begin
      addr_t addresses[$] = '{packet_address(0), packet_address(1)};
      int lengths[$] = '{700, 64};
      transmit(addresses, lengths, 1);
    end
    completer.inject(11, 2);
    grant_slots(slots);
    neighbours_quiet = 0;
    rate_sel = 1;
    #40.3;
    clk_rst_n = 1;
    while (north_edges == edges + 0 || $realtime - north_edge > 6.0)
      #0.5;
    restart_cycle = cycle;
    window_released = 1;
    window_release_cycle = cycle;
    window_limit = 64;
    reset_window = 1;
    host_cycles(4);
    if (north_period_ps < g4_period_ps - 2 || north_period_ps > g4_period_ps + 2)
      fail($sformatf("host_clk restarted with a period of %0d ps, expected clk_g4 (%0d)", north_period_ps, g4_period_ps));
    while (reset_window)
      @(negedge host_clk_north);
    #0.2;
    window_limit = 4;
    $display("FIGURE host_restart_cycles %0d", window_ready_cycle - restart_cycle);
    note($sformatf("host_clk restarted in cycle %0d, ready outputs high in cycle %0d", restart_cycle, window_ready_cycle));
    if (!arrival_cycle.exists(held_id) || arrival_cycle[held_id] != window_ready_cycle ||
        doorbell_accept_cycle != window_ready_cycle || completion_accept_cycle != window_ready_cycle)
      fail("a transfer offered through the clock reset was not taken in the first cycle after it");
    in_reset = 0;
    wait_host_side();
    settle(0);

    // the held doorbell is fetched once transmit is enabled, with traffic at the slow rate and then fast again
    start_traffic(1, 1, 1, 10, 6, FREE_EACH);
    host_cycles(400);
    rate_sel = 0;
    host_cycles(600);
    stop_traffic();
    settle();
    check_registers();
    if (model.tx.tx_packets < 2)
      fail("bench error: the doorbell taken after the clock reset gave no packets");

    // the shortest clk_rst_n pulse allowed, while running on clk_g4
    rate_sel = 1;
    start_traffic(1, 1, 3, 12, 6, FREE_EACH);
    host_cycles(300);
    clock_reset_pulse(30.0 + real'(random.below(1500)) / 1000.0);
    if (north_period_ps < g4_period_ps - 2 || north_period_ps > g4_period_ps + 2)
      fail($sformatf("host_clk restarted with a period of %0d ps, expected clk_g4 (%0d)", north_period_ps, g4_period_ps));
    settle(0);
    check_registers();
    start_traffic(0, 2, 2, 12, 6, FREE_EACH);
    host_cycles(300);
    rate_sel = 0;
    host_cycles(300);
    stop_traffic();
    settle();
    check_registers();

    // scan_clk on both trees and the reset synchronizers bypassed, with test_mode changed only under clk_rst_n
    in_reset = 1;
    neighbours_quiet = 1;
    ready_checks_from = 64'h7FFF_FFFF_FFFF_FFFF;
    host_rst_n = 0;
    cfg_rst_n = 0;
    host_cycles(4);
    clk_rst_n = 0;
    #80;
    watch_phases = 0;
    checking = 0;
    cfg_checks = 0;
    test_mode = 1;
    #52.5;
    neighbours_reset();
    driver_buffer_bytes = 256;
    clk_rst_n = 1;
    host_rst_n = 1;
    cfg_rst_n = 1;
    grant_slots(slots);
    neighbours_quiet = 0;
    #41;
    if (north_period_ps < 9998 || north_period_ps > 10002)
      fail($sformatf("host_clk period %0d ps in test mode, expected that of scan_clk", north_period_ps));
    wait_ready_outputs(8);
    ready_checks_from = cycle + 16;
    in_reset = 0;
    checking = 1;
    watch_phases = 1;
    cfg_checks = 1;
    expect_register(REG_ID, model.register(REG_ID));
    set_control(1, 1, 0, 0, 0);
    prepare_queues('{0, 1}, 2, FREE_EACH);
    settle();
    send_packet(0, 64);
    send_packet(1, 150);
    begin
      addr_t addresses[$] = '{packet_address(0)};
      int lengths[$] = '{300};
      transmit(addresses, lengths, 0);
    end
    settle();
    check_registers();
    $display("FIGURE host_clk_pulse_ps %0d", shortest_ps);
  endtask

  task automatic test_rx_drops();
    longint stalls;
    int overflow_queue = 20;
    power_up(0);

    // register map
    expect_register(11, 0);
    expect_register(40, 0);
    write_register(63, 32'hFFFF_FFFF);
    expect_register(63, 0);
    write_register(REG_RX_PACKETS, 32'h5);
    expect_register(REG_RX_PACKETS, 0);
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, model.register(REG_ID));
    write_register(REG_PORT_STATUS, 32'h3);
    expect_register(REG_PORT_STATUS, 0);

    // a cfg_req while an access is in progress is ignored
    begin
      int acks = 0;
      bit [31:0] data_seen = 0;
      bit early = 0;
      @(negedge cfg_clk);
      #0.05;
      cfg_req = 1;
      cfg_write = 0;
      cfg_addr = 6'(REG_ID);
      cfg_waiting = 1;
      @(negedge cfg_clk);
      early = cfg_ack;
      #0.05;
      cfg_req = 0;
      @(negedge cfg_clk);
      early |= cfg_ack;
      #0.05;
      cfg_req = 1;
      cfg_write = 1;
      cfg_addr = 6'(REG_CONTROL);
      cfg_wdata = 32'h1FF;
      repeat (40) begin
        @(negedge cfg_clk);
        if (cfg_ack) begin
          acks++;
          data_seen = cfg_rdata;
        end
        #0.05;
        cfg_req = 0;
      end
      cfg_waiting = 0;
      if (early)
        fail("bench error: the register read finished before the second request");
      if (acks != 1 || data_seen != model.register(REG_ID))
        fail($sformatf("a cfg_req during an access: %0d acknowledges, data %h; expected one, with ID", acks, data_seen));
      expect_register(REG_CONTROL, model.control);
    end

    set_control(1, 1, 2, 1, 0);
    prepare_queues('{1, 2, 3, 4}, 2, FREE_EACH);
    settle();

    // oversize packets are dropped before anything is written
    send_packet(1, 960);
    send_packet(1, 961);
    send_packet(1, 2100);
    send_packet(1, 8191);
    send_packet(1, 1);
    send_packet(1, 65);
    settle();
    expect_register(REG_RX_DROPS_LENGTH, 3);
    expect_register(REG_RX_PACKETS, 3);
    check_registers();

    // a ring that runs dry: one block of four buffers
    free_mode[11] = FREE_NONE;
    void'(post_block(11));
    settle();
    repeat (5)
      send_packet(11, 300);
    settle();
    expect_register(REG_RX_DROPS_BUFFER, 2);
    void'(post_block(11));
    settle();
    host_cycles(100);
    send_packet(11, 300);
    send_packet(11, 200);
    settle();
    check_registers();
    if (model.rx.packets != 8)
      fail("bench error: the model did not accept the expected packets");

    // receive disabled
    set_control(0, 1, 2, 1, 0);
    repeat (3)
      send_packet(3, 100);
    settle();
    set_control(1, 1, 2, 1, 0);
    send_packet(3, 100);
    settle();
    expect_register(REG_RX_DROPS_BUFFER, 5);
    check_registers();

    // a post to a full ring
    prepare_queues('{overflow_queue}, 16, FREE_NONE);
    settle();
    push_doorbell(DB_POST, post_data(overflow_queue, 0, next_block));
    next_block += 4096;
    settle();
    expect_register(REG_STATUS, 32'h8);
    repeat (3)
      send_packet(overflow_queue, 700);
    settle();
    check_registers();

    // doorbells that are dropped: kind 3, a free of no buffers, transmit counts 0 and 17
    push_doorbell(3, junk128());
    settle();
    expect_register(REG_STATUS, 32'h18);
    write_register(REG_STATUS, 32'h8);
    model.clear_status(32'h8);
    expect_register(REG_STATUS, 32'h10);
    clear_status();
    push_doorbell(DB_FREE, free_data(1, 0, block_address[1][0], 0));
    settle();
    expect_register(REG_STATUS, 32'h10);
    clear_status();
    push_doorbell(DB_TRANSMIT, transmit_data(next_batch, 0));
    settle();
    expect_register(REG_STATUS, 32'h10);
    clear_status();
    begin
      addr_t addresses[$];
      int lengths[$];
      repeat (17) begin
        addresses.push_back(packet_address(1));
        lengths.push_back(100);
      end
      transmit(addresses, lengths, 1);
    end
    settle();
    expect_register(REG_STATUS, 32'h10);
    clear_status();
    send_packet(1, 500);
    settle();
    check_registers();

    // Dropped packets move at full rate, whether too long or for a queue
    // with no buffers. The write lane is idle, so rx_ready has no reason to fall.
    stalls = rx_stalls;
    repeat (12)
      send_packet(2, 1500);
    settle();
    if (rx_stalls - stalls > 2)
      fail($sformatf("rx_ready fell for %0d cycles under 12 oversize packets with the write lane idle", rx_stalls - stalls));
    stalls = rx_stalls;
    repeat (8)
      send_packet(10, 900);
    settle();
    if (rx_stalls - stalls > 2)
      fail($sformatf("rx_ready fell for %0d cycles under 8 packets for a queue with no buffers, with the write lane idle", rx_stalls - stalls));
    expect_register(REG_RX_DROPS_LENGTH, 15);
    expect_register(REG_RX_DROPS_BUFFER, 13);
    check_registers();
  endtask

  task automatic test_rx_chain();
    int first[$];
    power_up(0);
    set_control(1, 0, 0, 0, 0);
    for (int q = 0; q < model.engines + 8; q++)
      first.push_back(q);
    prepare_queues(first, 5, FREE_EACH);
    settle();

    // 64-byte packets over one queue more than there are engines, so each packet evicts the queue that comes next
    begin
      int spans[5] = '{1, 2, 4, 5, 8};
      int rounds[5] = '{12, 4, 4, 4, 4};
      for (int span = 0; span < 5; span++)
        for (int r = 0; r < rounds[span]; r++)
          for (int q = 0; q < model.engines + spans[span]; q++)
            send_packet(q, 64);
    end
    settle();
    expect_register(REG_RX_DROPS_BUFFER, 0);
    check_registers();

    // two frees of one block back to back
    prepare_queues('{50}, 3, FREE_MANUAL);
    settle();
    repeat (16)
      send_packet(50, 100);
    settle();
    free_buffers(50, 0, 9);
    free_buffers(50, 0, 7);
    free_mode[50] = FREE_EACH;
    settle();
    repeat (40)
      send_packet(50, 100);
    settle();

    // a post and a block return reaching one ring together, in both orders
    prepare_queues('{51, 52, 53, 54}, 2, FREE_MANUAL);
    settle();
    for (int q = 51; q <= 54; q++)
      repeat (16)
        send_packet(q, 100);
    settle();
    free_buffers(51, 0, 16);
    void'(post_block(51));
    void'(post_block(52));
    free_buffers(52, 0, 16);
    free_buffers(53, 0, 16);
    push_gap();
    void'(post_block(53));
    void'(post_block(54));
    push_gap();
    free_buffers(54, 0, 16);
    settle();
    for (int q = 51; q <= 54; q++) begin
      free_mode[q] = FREE_EACH;
      repeat (40)
        send_packet(q, 100);
    end
    settle();

    // a free of a block that the queue still allocates from
    prepare_queues('{55}, 2, FREE_MANUAL);
    settle();
    repeat (5)
      send_packet(55, 100);
    settle();
    free_buffers(55, 0, 5);
    settle();
    repeat (11)
      send_packet(55, 100);
    settle();
    free_buffers(55, 0, 11);
    free_mode[55] = FREE_EACH;
    settle();
    repeat (20)
      send_packet(55, 100);
    settle();
    expect_register(REG_RX_DROPS_BUFFER, 0);

    // blocks used over several passes, headers of the last pass still in them
    prepare_queues('{56}, 2, FREE_EACH);
    settle();
    repeat (6) begin
      repeat (12)
        send_packet(56, random.range(1, 192));
      settle();
    end
    check_registers();

    // 2 KB buffers: bursts of short packets, a block used every two packets
    quiet_host_reset();
    set_control(1, 0, 3, 3, 0);
    prepare_queues('{0, 1, 2, 3}, 16, FREE_EACH);
    settle();
    repeat (2) begin
      for (int q = 0; q < 4; q++)
        repeat (24)
          send_packet(q, 64);
      settle();
    end
    repeat (8)
      send_packet(0, 1984);
    settle();
    expect_register(REG_RX_DROPS_BUFFER, 0);
    check_registers();

    // A burst on a new queue right behind the first packets of two other new
    // queues, one of them in the same ring memory. Their refills hold the ring
    // read request while the burst pops twice, so its read-ahead window empties
    // with blocks still in the ring.
    prepare_queues('{4, 5, 8}, 16, FREE_EACH);
    settle();
    send_packet(8, 64);
    send_packet(5, 64);
    repeat (12)
      send_packet(4, 64);
    settle();
    expect_register(REG_RX_DROPS_BUFFER, 0);
    check_registers();
  endtask

  // Queues 5 and 8 bind ahead of queue 4, and queue 8's engine is granted the
  // one ring read request in the decision cycle of queue 4's first packet. A post
  // to queue 12 and the binding reads of queue 20 then keep ring memory 0 from
  // serving it. Queue 4's engine, favoured while its next packet is in flight,
  // must take the request over that held read, which the rings drop and answer
  // without a block, or it pops twice with nothing asked for. The posts move over
  // a few cycles, because the case needs them in exact cycles.
  task automatic refill_behind_held_read(input int post_delay, input int post_spacing, input int burst);
    quiet_host_reset();
    set_control(1, 0, 3, 3, 0);
    prepare_queues('{5, 8, 4, 20}, 16, FREE_EACH);
    prepare_queues('{9, 12}, 2, FREE_EACH);
    settle();

    // leading packets, queue 4's first two and queue 20's
    send_packet(5, 64);
    send_packet(8, 64);
    send_packet(4, 64);
    send_packet(4, 64);
    send_packet(20, 64);
    repeat (burst)
      send_packet(4, 64);

    // appends to ring memories 1 and 0
    repeat (post_delay)
      push_gap();
    void'(post_block(9));
    repeat (post_spacing)
      push_gap();
    void'(post_block(12));
    settle();
    expect_register(REG_RX_DROPS_BUFFER, 0);
  endtask

  // The queue's next packets come after its refill has landed.
  task automatic test_rx_refill();
    if (!powered_up)
      power_up(0);
    for (int post_delay = 0; post_delay < 5; post_delay++)
      for (int post_spacing = 0; post_spacing < 3; post_spacing++) begin
        refill_behind_held_read(post_delay, post_spacing, 0);
        repeat (24)
          send_packet(4, 64);
        settle();
        expect_register(REG_RX_DROPS_BUFFER, 0);
      end
    check_registers();
  endtask

  // The burst goes on at one packet every two cycles, so its fourth packet names
  // the third block eight cycles after the first packet decides, with queue 20's
  // packet among them.
  task automatic test_rx_burst();
    if (!powered_up)
      power_up(0);
    for (int post_delay = 0; post_delay < 5; post_delay++)
      for (int post_spacing = 0; post_spacing < 3; post_spacing++)
        refill_behind_held_read(post_delay, post_spacing, 10);
    check_registers();
  endtask

  // Sends rounds of one packet size over all 64 queues in turn and measures the
  // write-lane payload rate over the middle rounds.
  task automatic rotate(input int length, input int rounds, output real gbps);
    longint start = packets_received;
    repeat (rounds)
      for (int q = 0; q < QUEUES; q++)
        send_packet(q, length);
    measure_rx(start + 64, start + 64 * (rounds - 1), gbps);
    settle();
  endtask

  task automatic test_rx_rotate();
    int queues[$];
    real gbps;
    real bound;
    power_up(0);
    set_control(1, 0, 1, 2, 0);
    for (int q = 0; q < QUEUES; q++)
      queues.push_back(q);
    prepare_queues(queues, 2, FREE_NONE);
    settle();

    // three data beats and the header: the table port's four cycles fit in the write lane's four
    rotate(192, 5, gbps);
    bound = 192.0 * 8.0 / (4.0 * real'(g5_period_ps) / 1000.0);
    $display("FIGURE rx_rotate_gbps %.1f", gbps);
    note($sformatf("rotating 192-byte packets: %.1f Gb/s, write lane bound %.1f Gb/s", gbps, bound));
    if (gbps < 0.98 * bound)
      fail($sformatf("192-byte packets over 64 queues moved %.1f Gb/s, below the write-lane rate of %.1f", gbps, bound));
    rotate(129, 4, gbps);
    bound = 129.0 * 8.0 / (4.0 * real'(g5_period_ps) / 1000.0);
    $display("FIGURE rx_rotate_129b_gbps %.1f", gbps);
    if (gbps < 0.98 * bound)
      fail($sformatf("129-byte packets over 64 queues moved %.1f Gb/s, below the write-lane rate of %.1f", gbps, bound));

    // two data beats, which the table port holds to one packet in four cycles
    rotate(100, 4, gbps);
    $display("FIGURE rx_rotate_100b_gbps %.1f", gbps);
    check_registers();

    // Every ring runs dry. Two blocks hold 16 buffers, so a queue accepts 15
    // packets and drops the 16th, which has no next buffer.
    repeat (3)
      for (int q = 0; q < QUEUES; q++)
        send_packet(q, 64);
    settle();
    expect_register(REG_RX_DROPS_BUFFER, QUEUES);
    for (int q = 0; q < QUEUES; q++)
      void'(post_block(q));
    settle();
    repeat (2)
      for (int q = 0; q < QUEUES; q++)
        send_packet(q, 64);
    settle();
    expect_register(REG_RX_DROPS_BUFFER, QUEUES);
    check_registers();

    // every ring full, a post to each dropped, and blocks returned as they are used
    quiet_host_reset();
    set_control(1, 0, 3, 0, 0);
    prepare_queues(queues, 16, FREE_EACH);
    settle();
    for (int q = 0; q < QUEUES; q++) begin
      push_doorbell(DB_POST, post_data(q, 0, next_block));
      next_block += addr_t'(BLOCK_BYTES);
    end
    settle();
    expect_register(REG_STATUS, 32'h8);
    clear_status();
    repeat (24)
      for (int q = 0; q < QUEUES; q++)
        send_packet(q, 64);
    settle();
    expect_register(REG_RX_DROPS_BUFFER, 0);
    check_registers();
  endtask

  task automatic test_tx_cases();
    int base;
    slots = 3;
    power_up(0);

    // 17 doorbells while transmit is disabled: the last is dropped, and db_ready never waits
    set_control(0, 0, 0, 0, 0);
    begin
      longint low = 0;
      for (int i = 0; i < 17; i++) begin
        addr_t addresses[$] = '{packet_address(i % 2), packet_address(0)};
        int lengths[$] = '{200, 1 + i * 37};
        transmit(addresses, lengths, 1);
      end
      while (db_fifo.size() != 0) begin
        @(negedge host_clk_north);
        #0.2;
        low += db_valid && !db_ready;
      end
      if (low > 2)
        fail($sformatf("db_ready was low for %0d cycles while doorbells queued", low));
    end
    settle(0);
    expect_register(REG_STATUS, 32'h4);
    expect_register(REG_TX_DOORBELLS_DONE, 0);
    clear_status();
    set_control(0, 1, 0, 0, 0);
    settle();
    expect_register(REG_TX_DOORBELLS_DONE, 16);
    expect_register(REG_TX_PACKETS, 32);
    check_registers();

    // doorbells keep flowing while the read lane is blocked
    rd_ready_percent = 0;
    begin
      longint low = 0;
      repeat (10)
        make_tx_doorbell_sized(64, 128, 2);
      while (tx_db_fifo.size() != 0) begin
        @(negedge host_clk_north);
        #0.2;
        low += db_valid && !db_ready;
      end
      host_cycles(200);
      if (low > 2)
        fail($sformatf("db_ready was low for %0d cycles while the read lane was blocked", low));
    end

    // The read waiting on rd_ was never accepted, so its tag has no read
    // outstanding yet, and a completion for it is dropped.
    if (!rd_valid)
      fail("bench error: no read waits on the blocked read lane");
    completer.inject(int'(rd_header[83:77]), 2);
    while (completer.busy())
      @(negedge host_clk_north);
    host_cycles(8);
    rd_ready_percent = 100;
    settle();
    expect_register(REG_STATUS, 32'h2);
    clear_status();
    check_registers();

    // completions for tags with no read outstanding
    completer.inject(77, 1);
    completer.inject(5, 3);
    settle();
    expect_register(REG_STATUS, 32'h2);
    clear_status();

    // reads split at max_read and at 4 KB boundaries
    grant_slots(61);
    slots = 64;
    set_control(0, 1, 0, 0, 5);
    transmit('{64'h3000_0012_3456_7F80, 64'h3000_0012_3457_0010, 64'h3000_0012_3458_0000, 64'h3000_0012_3459_0FFF},
             '{300, 4096, 4096, 2}, 0);
    settle();
    set_control(0, 1, 0, 0, 1);
    transmit('{64'h3000_0022_0000_0030, packet_address(0), packet_address(0), packet_address(1)}, '{1000, 4096, 257, 1}, 0);
    settle();
    for (int code = 2; code <= 7; code++) begin
      set_control(0, 1, 0, 0, code);
      repeat (2)
        make_tx_doorbell_sized(1, 4096, 0);
      settle();
    end
    set_control(0, 1, 0, 0, 0);
    repeat (3)
      make_tx_doorbell_sized(1, 300, 16);
    settle();
    check_registers();

    // descriptors of length 0 or over 4096 are skipped and take no sequence number
    transmit('{packet_address(0), packet_address(0), packet_address(0), packet_address(0), packet_address(0), packet_address(0)},
             '{100, 0, 300, 4097, 8191, 50}, 0);
    settle();
    expect_register(REG_STATUS, 32'h20);
    clear_status();
    check_registers();

    // one error completion with tx always ready, so that nothing stalls behind it
    set_control(0, 1, 0, 0, 1);
    tx_ready_percent = 100;
    base = model.tx.next_index;
    error_piece_of[base] = 0;
    transmit('{packet_address(0)}, '{1000}, 0);
    settle();
    expect_register(REG_TX_ABORTS, 1);
    expect_register(REG_STATUS, 32'h1);
    clear_status();

    // The abort beat was the last one on tx, so a host reset now shows whether tx_abort clears.
    quiet_host_reset();
    set_control(0, 1, 0, 0, 1);

    // error completions: mid-packet, as a packet's only completion, and on a part whose packet still has data coming
    tx_ready_percent = 80;
    base = model.tx.next_index;
    error_piece_of[base + 9] = -1;
    error_piece_of[base + 14] = 0;
    error_piece_of[base + 20] = 0;
    begin
      addr_t addresses[$];
      int lengths[$];
      for (int i = 0; i < 12; i++) begin
        addresses.push_back(packet_address(0));
        lengths.push_back(1000);
      end
      transmit(addresses, lengths, 0);
      for (int i = 0; i < 12; i++)
        lengths[i] = i == 8 ? 100 : 1000;
      transmit(addresses, lengths, 0);
    end
    settle();
    expect_register(REG_TX_ABORTS, 3);
    expect_register(REG_STATUS, 32'h1);
    clear_status();
    check_registers();

    // Batch read errors in 64-byte completions: on the first, so the whole batch is lost, on
    // the third, which arrives once the words of the first two have been read out, and on the
    // second of a batch of seven. The packets after them take the next sequence numbers.
    set_control(0, 1, 0, 0, 5);
    tx_ready_percent = 100;
    completer.piece_units = 1;
    completer.error_delay = 60;
    base = model.tx.doorbells;
    batch_error_piece_of[base] = 0;
    batch_error_piece_of[base + 1] = 2;
    batch_error_piece_of[base + 3] = 1;
    repeat (3)
      make_tx_doorbell_sized(64, 300, 16);
    make_tx_doorbell_sized(64, 300, 7);
    repeat (4)
      make_tx_doorbell_sized(64, 300, 16);
    settle();
    if (model.tx.skipped != 16 + 8 + 3)
      fail($sformatf("bench error: the model skipped %0d descriptors after batch read errors, expected 27", model.tx.skipped));
    expect_register(REG_STATUS, 32'h1);
    clear_status();
    check_registers();
    completer.piece_units = 4;
    completer.error_delay = 0;

    // A host reset empties the descriptor store, so the cases below start from clear word flags
    // whatever the errors left behind.
    quiet_host_reset();

    // back-to-back descriptor batches under transmit load
    tx_ready_percent = 70;
    completer.random_pieces = 1;
    read_latency_low = 8;
    read_latency_high = 60;
    set_control(0, 1, 0, 0, 2);
    repeat (16)
      make_tx_doorbell_sized(64, 256, 16);
    repeat (4)
      make_tx_doorbell_sized(64, 1500, 16);
    settle();
    check_registers();

    // up to 64 packets in flight behind slow reads
    grant_slots(191);
    slots = 255;
    tx_ready_percent = 100;
    read_latency_low = 300;
    read_latency_high = 400;
    repeat (7)
      make_tx_doorbell_sized(64, 64, 16);
    settle();
    check_registers();
    $display("FIGURE tx_max_in_flight %0d", model.tx.max_in_flight);

    // A batch read error once the first four words of the part have been read out, then
    // batches one at a time, so that the reader waits at the start of each, until the store
    // comes round to those four words.
    quiet_host_reset();
    set_control(0, 1, 0, 0, 5);
    completer.piece_units = 1;
    completer.error_delay = 60;
    batch_error_piece_of[model.tx.doorbells] = 2;
    repeat (9) begin
      make_tx_doorbell_sized(64, 300, 16);
      settle();
    end
    if (model.tx.skipped != 8)
      fail($sformatf("bench error: the model skipped %0d descriptors after a batch read error, expected 8", model.tx.skipped));
    expect_register(REG_STATUS, 32'h1);
    clear_status();
    check_registers();
  endtask

  function automatic void make_tx_doorbell_sized(int low, int high, int count);
    addr_t addresses[$];
    int lengths[$];
    int total = count > 0 ? count : random.range(1, 16);
    for (int i = 0; i < total; i++) begin
      addresses.push_back(packet_address(random.chance(50)));
      lengths.push_back(random.range(low, high));
    end
    transmit(addresses, lengths, 0);
  endfunction

  task automatic test_random();
    int buffer_code = seed % 4;
    int payload_code = (seed / 4) % 4;
    int read_code = (seed * 3) % 8;
    power_up(seed % 2 == 0);
    wr_ready_percent = 70;
    rd_ready_percent = 60;
    tx_ready_percent = 70;
    cpl_gap_percent = 10;
    rx_gap_percent = 10;
    completer.random_pieces = 1;
    read_latency_low = 5;
    read_latency_high = 80;
    error_percent = 5;
    tx_bad_percent = 3;
    rx_oversize_percent = 3;
    note($sformatf("buffer code %0d, payload code %0d, read code %0d, rate_sel %0d", buffer_code, payload_code, read_code, rate_sel));
    start_traffic(buffer_code, payload_code, read_code, random.range(2, 40), 6, FREE_CHUNK);
    host_cycles(seed % 2 == 0 ? 3000 : 5000);
    stop_traffic();
    settle();
    check_registers();
  endtask

  // At power-up the host_clk mux can stay stopped for all of clk_rst_n, and the
  // host domain then starts from whatever state it powered up in. The bench
  // reaches such a state from the pins: clk_g4 stops, and a switch to it stops
  // host_clk with the host domain running. clk_rst_n and host_rst_n then fall
  // as at power-up, and clk_g4 returns while clk_rst_n is still low, after
  // clk_g5's side has stopped, so that neither gate opens before clk_rst_n rises.
  // It needs the token as power-up leaves it, or clk_g4's side would take it
  // when its clock returns. The buffer size changes only in a host reset, so
  // the traffic before the stop keeps size code 0, that of power-up, and none
  // follows the reset. Ends on clk_g5.
  task automatic power_cycle_stopped();
    int edges;
    int held_id;
    logic [5:0] outputs;
    rate_sel = 0;
    start_traffic(0, 2, 2, 16, 6, FREE_EACH);
    host_cycles(400);

    // host_clk stops at a switch to the stopped clk_g4
    @(negedge clk_g4);
    force clk_g4 = 0;
    rate_sel = 1;
    edges = north_edges;
    while ($realtime - north_edge < 10.0) begin
      @(negedge host_clk_north or posedge clk_g5);
      if (north_edges - edges > 100)
        fail("host_clk did not stop at the switch to the stopped clk_g4");
    end
    in_reset = 1;
    stop_traffic();
    neighbours_quiet = 1;
    ready_checks_from = 64'h7FFF_FFFF_FFFF_FFFF;
    outputs = {rx_ready, db_ready, cpl_ready, wr_valid, rd_valid, tx_valid};
    note($sformatf("host_clk stopped after host cycle %0d, ready/valid outputs %b", cycle, outputs));

    // power-up resets with host_clk stopped
    clk_rst_n = 0;
    host_rst_n = 0;
    #2;
    outputs = {rx_ready, db_ready, cpl_ready, wr_valid, rd_valid, tx_valid};
    if (outputs != 0)
      fail($sformatf("ready/valid outputs %b with clk_rst_n low and host_clk stopped, expected all low", outputs));
    neighbours_reset();
    driver_buffer_bytes = 256;
    held_id = next_packet_id;
    send_packet(4, 64);
    void'(post_block(4));
    completer.inject(21, 1);
    grant_slots(slots);
    window_released = 0;
    reset_window = 1;
    edges = north_edges;
    #60.3;
    release clk_g4;
    #45.2;
    clk_rst_n = 1;
    if (north_edges != edges)
      fail("bench error: host_clk ran while clk_rst_n was low");

    // host_clk starts on clk_g4 with host_rst_n still low. The inputs held
    // from before the stop are dropped at the first edge, then a transfer is
    // offered on every input port.
    while (north_edges == edges) begin
      #1;
      if ($realtime - north_edge > 400.0)
        fail("host_clk did not start within 400 ns of clk_rst_n");
    end
    @(negedge host_clk_north);
    #0.1;
    neighbours_quiet = 0;
    host_cycles(12);
    if (north_period_ps < g4_period_ps - 2 || north_period_ps > g4_period_ps + 2)
      fail($sformatf("host_clk started with a period of %0d ps, expected clk_g4 (%0d)", north_period_ps, g4_period_ps));
    #(real'(random.below(1800)) / 1000.0);
    host_rst_n = 1;
    window_release_cycle = cycle;
    window_released = 1;
    while (reset_window)
      @(negedge host_clk_north);
    #0.2;
    note($sformatf("host_rst_n released after cycle %0d, ready outputs high in cycle %0d", window_release_cycle, window_ready_cycle));
    if (!arrival_cycle.exists(held_id) || arrival_cycle[held_id] != window_ready_cycle ||
        doorbell_accept_cycle != window_ready_cycle || completion_accept_cycle != window_ready_cycle)
      fail("a transfer offered through the power-up reset was not taken in the first cycle after it");
    in_reset = 0;
    wait_host_side();
    expect_register(REG_CONTROL, 0);
    settle();
    check_registers();
    clear_status();
    rate_sel = 0;
    host_cycles(100);
  endtask

  task automatic test_power_cycle();
    power_up(0);
    power_cycle_stopped();

    // traffic on clk_g5, then on clk_g4
    start_traffic(1, 1, 1, 12, 6, FREE_EACH);
    host_cycles(300);
    rate_sel = 1;
    host_cycles(500);
    stop_traffic();
    settle();
    check_registers();
  endtask

  // A rate clock stops low after its current cycle while its flag is set.
  bit g5_stopped = 0;
  bit g4_stopped = 0;

  // tests of the functional ECO
`include "pdma_tb_eco1.svh"

  // tests of the register, read size and power-up fixes
`include "pdma_tb_fixes.svh"

  // Each test runs in its own process, which keeps Verilator's generated code small.
  bit running = 0;
  bit finished = 0;

  // Sign-off allows twelve runs, so a run may name a second test with +then=NAME.
  string then_name = "";
  bit    then_finished = 0;

  initial begin
    wait (finished);
    if (then_name != "")
      test_name = then_name;
    if (then_name == "rx_refill")
      test_rx_refill();
    else if (then_name == "rx_burst")
      test_rx_burst();
    else if (eco1_test(then_name))
      eco1_run(then_name);
    else if (fix_test(then_name))
      fix_run(then_name);
    else if (then_name != "")
      fail($sformatf("unknown test %s", then_name));
    then_finished = 1;
  end

  // a third test with +then2=NAME
  string then2_name = "";
  bit    then2_finished = 0;

  initial begin
    wait (then_finished);
    if (then2_name != "")
      test_name = then2_name;
    if (fix_test(then2_name))
      fix_run(then2_name);
    else if (then2_name != "")
      fail($sformatf("unknown test %s", then2_name));
    then2_finished = 1;
  end

  initial begin wait (running); if (test_name == "workload") begin test_workload(); finished = 1; end end
  initial begin wait (running); if (test_name == "latency") begin test_latency(); finished = 1; end end
  initial begin wait (running); if (test_name == "rate_switch") begin test_rate_switch(); finished = 1; end end
  initial begin wait (running); if (test_name == "reset_host") begin test_reset_host(); finished = 1; end end
  initial begin wait (running); if (test_name == "reset_cfg") begin test_reset_cfg(); finished = 1; end end
  initial begin wait (running); if (test_name == "reset_clk") begin test_reset_clk(); finished = 1; end end
  initial begin wait (running); if (test_name == "rx_drops") begin test_rx_drops(); finished = 1; end end
  initial begin wait (running); if (test_name == "rx_chain") begin test_rx_chain(); finished = 1; end end
  initial begin wait (running); if (test_name == "rx_refill") begin test_rx_refill(); finished = 1; end end
  initial begin wait (running); if (test_name == "rx_burst") begin test_rx_burst(); finished = 1; end end
  initial begin wait (running); if (test_name == "rx_rotate") begin test_rx_rotate(); finished = 1; end end
  initial begin wait (running); if (test_name == "tx_cases") begin test_tx_cases(); finished = 1; end end
  initial begin wait (running); if (test_name == "random") begin test_random(); finished = 1; end end
  initial begin wait (running); if (test_name == "power_cycle") begin test_power_cycle(); finished = 1; end end

  initial begin
    int g5_high_ps;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("then2=%s", then2_name));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("period_ns=%f", period_ns));
    g5_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    g5_high_ps = (g5_period_ps + 1) / 2;
    pulse_limit_ps = g5_period_ps - g5_high_ps;
    memory = new;
    random = new(longint'(seed) * 1000 + longint'(test_name.len()) * 7 + longint'(test_name.getc(0)));
    model = new(memory);
    completer = new(memory, random);
    driver_reset();
    for (int q = 0; q < QUEUES; q++)
      free_mode[q] = FREE_EACH;

    fork
      forever begin
        if (g5_stopped)
          wait (!g5_stopped);
        clk_g5 = 1;
        #(real'(g5_high_ps) / 1000.0);
        clk_g5 = 0;
        #(real'(g5_period_ps - g5_high_ps) / 1000.0);
      end
      // clk_g4 runs 0.05% slow against twice the clk_g5 period, so the two drift through every phase
      begin
        #(0.1 + real'(random.below(1800)) / 1000.0);
        forever begin
          if (g4_stopped)
            wait (!g4_stopped);
          clk_g4 = 1;
          #0.941;
          clk_g4 = 0;
          #0.942;
        end
      end
      begin
        #(0.3 + real'(random.below(4000)) / 1000.0);
        forever begin
          cfg_clk = ~cfg_clk;
          #2.5;
        end
      end
      forever begin
        scan_clk = ~scan_clk;
        #5;
      end
      begin
        #60000;
        fail("watchdog: the run passed 60 us of simulated time");
      end
    join_none

    note($sformatf("test %s, seed %0d, clk_g5 period %0d ps", test_name, seed, g5_period_ps));
    if (!(test_name inside {"workload", "latency", "rate_switch", "reset_host", "reset_cfg", "reset_clk",
                            "rx_drops", "rx_chain", "rx_refill", "rx_burst", "rx_rotate", "tx_cases", "random",
                            "power_cycle"}) && !eco1_test(test_name) && !fix_test(test_name))
      fail($sformatf("unknown test %s", test_name));
    running = 1;
    wait (finished);
    wait (then_finished);
    wait (then2_finished);
    finish_run();
  end

endmodule
