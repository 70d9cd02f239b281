// Receive allocator: engine array, write-back buffer, address table and decision
//
// A packet start is compared with every engine and the write-back buffer in the
// cycle after its first beat, while the table reads the queue's current address. A
// queue with no engine binds the least recently used one, evicts that engine's
// context to the write-back buffer, and loads its own from that buffer or from the
// table, whose allocation pointer word is read in the next cycle. The engine advances
// and the packet is accepted or dropped three cycles after its first beat. The stages
// never stall, since packet starts are at least two cycles apart.
module pdma_rx_alloc #(
  parameter int NUM_ENGINES = 16
) (
  input  logic clk,
  input  logic rst,

  // packet starts
  input  logic start,
  input  logic [5:0] start_queue,
  input  logic [12:0] start_length,
  input  logic rx_enable,
  input  logic [1:0] buffer_size,

  // ring side
  output logic stage1_valid,
  output logic [5:0] stage1_queue,
  output logic stage1_miss,
  input  logic [3:0] lookup_head,
  input  logic [4:0] lookup_count,
  input  logic bind_read_valid,
  input  logic [5:0] bind_read_queue,
  input  logic [3:0] bind_read_slot,
  input  logic [51:0] bind_read_block,
  input  logic request_ready,
  input  logic [5:0] request_held_queue,
  output logic request_valid,
  output logic [5:0] request_queue,
  output logic [3:0] request_slot,
  input  logic read_valid,
  input  logic read_block_valid,
  input  logic [5:0] read_queue,
  input  logic [3:0] read_slot,
  input  logic [51:0] read_block,
  input  logic append_valid,
  input  logic [5:0] append_queue,
  input  logic [3:0] append_slot,
  input  logic [51:0] append_block,
  output logic pop_valid,
  output logic [5:0] pop_queue,
  output logic [3:0] pop_slot,

  // packet decisions
  output logic packet_valid,
  output logic packet_accept,
  output logic [55:0] packet_buffer,
  output logic [55:0] packet_next,
  output logic [12:0] packet_length,
  output logic [5:0] packet_queue,
  output logic ev_rx_packet,
  output logic ev_drop_length,
  output logic ev_drop_buffer,

  // flow control
  output logic writeback_full,
  output logic [1:0] packets_in_stages
);

  logic [3:0] step;
  logic [12:0] length_limit;

  // stage registers
  logic [12:0] stage1_length;
  logic stage1_enable;
  logic stage2_valid;
  logic [5:0] stage2_queue;
  logic [12:0] stage2_length;
  logic stage2_length_bad;
  logic stage2_enable;
  logic stage2_table_miss;
  logic stage2_init;
  logic [NUM_ENGINES-1:0] stage2_target;
  logic stage3_valid;
  logic [5:0] stage3_queue;
  logic [12:0] stage3_length;
  logic stage3_length_bad;
  logic stage3_enable;
  logic stage3_table_miss;
  logic stage3_init;
  logic [NUM_ENGINES-1:0] stage3_target;

  // compare
  logic [NUM_ENGINES-1:0] engine_hit;
  logic [NUM_ENGINES-1:0] oldest;
  logic [NUM_ENGINES-1:0] target;
  logic [NUM_ENGINES-1:0] bind_engine;
  logic engine_found;
  logic writeback_hit;
  logic [56:0] writeback_current;
  logic [56:0] writeback_pointer;
  logic table_miss;
  logic evict;
  logic [5:0] evict_queue;
  logic [56:0] evict_current;
  logic [56:0] evict_pointer;
  logic [56:0] bind_current;
  logic [56:0] bind_pointer;
  logic stage1_length_bad;
  logic [63:0] table_init;

  // address table port
  logic table_ce;
  logic table_we;
  logic [6:0] table_address;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;
  logic [56:0] table_word;
  logic drain_valid;
  logic [6:0] drain_address;
  logic [63:0] drain_data;
  logic drain_go;

  // engine array
  logic [NUM_ENGINES-1:0] engine_valid;
  logic [5:0] engine_queue [NUM_ENGINES];
  logic [NUM_ENGINES-1:0][5:0] compare_queue;
  logic [5:0] writeback_queue;
  logic [56:0] engine_current [NUM_ENGINES];
  logic [56:0] engine_pointer [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] engine_accept;
  logic [NUM_ENGINES-1:0] engine_popped;
  logic [3:0] engine_head [NUM_ENGINES];
  logic [55:0] engine_buffer [NUM_ENGINES];
  logic [55:0] engine_next [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] engine_need;
  logic [3:0] engine_need_slot [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] favoured;
  logic [5:0] favoured_queue;
  logic [NUM_ENGINES-1:0] preferred;
  logic [NUM_ENGINES-1:0] eligible;
  logic [NUM_ENGINES-1:0] grant;
  logic [NUM_ENGINES-1:0] current_load;
  logic [NUM_ENGINES-1:0] advance;
  logic [NUM_ENGINES-1:0] pointer_load;
  logic packet_ok;
  logic accept_any;
  logic [55:0] accept_buffer;
  logic [55:0] accept_next;

  // buffer geometry, from a static setting
  always_ff @(posedge clk) begin
    step <= 4'd1 << buffer_size;
    length_limit <= (13'd256 << buffer_size) - 13'd64;
  end

  // Queue copies for the compare
  // Each engine and the write-back buffer compare against a copy of the
  // packet's queue of their own, loaded with stage1_queue. One register would
  // drive every engine across the array through a buffer tree in the compare
  // cycle. The copies are packed and kept, so that synthesis neither maps them
  // as a memory nor merges them.
  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_compare_queue
    (* keep *)
    always_ff @(posedge clk) begin
      if (start) begin
        compare_queue[engine] <= start_queue;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (start) begin
      writeback_queue <= start_queue;
    end
  end

  // stage 1: compare with the engines and the write-back buffer
  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      engine_hit[engine] = engine_valid[engine] & (engine_queue[engine] == compare_queue[engine]);
    end
  end

  assign engine_found = |engine_hit;
  assign stage1_miss = stage1_valid & ~engine_found;
  assign table_miss = stage1_miss & ~writeback_hit;
  assign target = engine_found ? engine_hit : oldest;
  assign bind_engine = stage1_miss ? oldest : '0;
  assign evict = stage1_miss & |(oldest & engine_valid);
  assign stage1_length_bad = (stage1_length == 13'd0) | (stage1_length > length_limit);

  always_comb begin
    evict_queue = '0;
    evict_current = '0;
    evict_pointer = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (oldest[engine]) begin
        evict_queue = evict_queue | engine_queue[engine];
        evict_current = evict_current | engine_current[engine];
        evict_pointer = evict_pointer | engine_pointer[engine];
      end
    end
  end

  assign bind_current = writeback_hit ? writeback_current : '0;
  assign bind_pointer = writeback_hit ? writeback_pointer : '0;

  pdma_rx_lru #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_lru (
    .clk(clk),
    .rst(rst),
    .touch(stage1_valid),
    .touch_engine(target),
    .oldest(oldest)
  );

  pdma_rx_writeback u_writeback (
    .clk(clk),
    .rst(rst),
    .lookup_queue(writeback_queue),
    .hit(writeback_hit),
    .hit_current(writeback_current),
    .hit_pointer(writeback_pointer),
    .take(stage1_valid),
    .insert(evict),
    .insert_queue(evict_queue),
    .insert_current(evict_current),
    .insert_pointer(evict_pointer),
    .drain_valid(drain_valid),
    .drain_address(drain_address),
    .drain_data(drain_data),
    .drain_go(drain_go),
    .full_next(writeback_full)
  );

  // The table holds nothing for a queue until its first eviction.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_init <= '0;
    end else if (evict) begin
      table_init[evict_queue] <= 1'b1;
    end
  end

  // address table port: packet start read, pointer read, then write-back
  assign drain_go = drain_valid & ~start & ~table_miss;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_ce <= 1'b0;
      table_we <= 1'b0;
    end else begin
      table_ce <= start | table_miss | drain_valid;
      table_we <= drain_go;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      table_address <= {1'b0, start_queue};
    end else if (table_miss) begin
      table_address <= {1'b1, stage1_queue};
    end else begin
      table_address <= drain_address;
    end
    table_wdata <= drain_data;
  end

  pdma_ram_128x64 u_table (
    .clk(clk),
    .ce(table_ce),
    .we(table_we),
    .addr(table_address),
    .wdata(table_wdata),
    .rdata(table_rdata)
  );

  assign table_word = table_rdata[56:0];

  // stage registers
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= start;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stage1_queue <= start_queue;
      stage1_length <= start_length;
      stage1_enable <= rx_enable;
    end
    stage2_queue <= stage1_queue;
    stage2_length <= stage1_length;
    stage2_length_bad <= stage1_length_bad;
    stage2_enable <= stage1_enable;
    stage2_table_miss <= table_miss;
    stage2_init <= table_init[stage1_queue];
    stage2_target <= target;
    stage3_queue <= stage2_queue;
    stage3_length <= stage2_length;
    stage3_length_bad <= stage2_length_bad;
    stage3_enable <= stage2_enable;
    stage3_table_miss <= stage2_table_miss;
    stage3_init <= stage2_init;
    stage3_target <= stage2_target;
  end

  assign packets_in_stages = 2'(stage1_valid) + 2'(stage2_valid) + 2'(stage3_valid);

  // stage 2 loads the current address, stage 3 the pointer and decides
  assign current_load = (stage2_valid & stage2_table_miss) ? stage2_target : '0;
  assign advance = stage3_valid ? stage3_target : '0;
  assign pointer_load = stage3_table_miss ? advance : '0;
  assign packet_ok = stage3_enable & ~stage3_length_bad;

  // Engine reads go to the engines of packets in cycles 2 and 3 first, then to
  // the lowest engine, one request held at the rings. A burst that has just
  // bound its queue can need a third block six cycles after its first decision,
  // and a refill takes four, so an idle queue's refill must not hold the request
  // ahead of it.
  assign favoured = (stage2_valid ? stage2_target : '0) | (stage3_valid ? stage3_target : '0);
  assign favoured_queue = stage2_valid ? stage2_queue : stage3_queue;
  assign preferred = engine_need & favoured;

  // A read granted before the burst's first pop can wait at a ring memory taken
  // by binding reads and appends, so a favoured engine also goes ahead of a held
  // read of another queue. A held read of its own queue stays, so that its slots
  // are read in ring order. Starts two cycles apart leave one favoured engine.
  always_comb begin
    if (request_ready) begin
      eligible = |preferred ? preferred : engine_need;
    end else if (favoured_queue != request_held_queue) begin
      eligible = preferred;
    end else begin
      eligible = '0;
    end
  end

  always_comb begin
    grant = '0;
    for (int engine = NUM_ENGINES - 1; engine >= 0; engine--) begin
      if (eligible[engine]) begin
        grant = '0;
        grant[engine] = 1'b1;
      end
    end
  end

  always_comb begin
    request_queue = '0;
    request_slot = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (grant[engine]) begin
        request_queue = request_queue | engine_queue[engine];
        request_slot = request_slot | engine_need_slot[engine];
      end
    end
  end

  assign request_valid = |eligible;

  // engines
  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    pdma_rx_engine u_engine (
      .clk(clk),
      .rst(rst),
      .bind_now(bind_engine[engine]),
      .bind_queue(compare_queue[engine]),
      .bind_head(lookup_head),
      .bind_count(lookup_count),
      .bind_current(bind_current),
      .bind_pointer(bind_pointer),
      .current_load(current_load[engine]),
      .table_current(stage2_init ? table_word : 57'd0),
      .advance(advance[engine]),
      .packet_ok(packet_ok),
      .pointer_load(pointer_load[engine]),
      .table_pointer(stage3_init ? table_word : 57'd0),
      .step(step),
      .accept(engine_accept[engine]),
      .popped(engine_popped[engine]),
      .head_slot(engine_head[engine]),
      .buffer(engine_buffer[engine]),
      .next(engine_next[engine]),
      .bind_read_valid(bind_read_valid),
      .bind_read_queue(bind_read_queue),
      .bind_read_slot(bind_read_slot),
      .bind_read_block(bind_read_block),
      .read_valid(read_valid),
      .read_block_valid(read_block_valid),
      .read_queue(read_queue),
      .read_slot(read_slot),
      .read_block(read_block),
      .append_valid(append_valid),
      .append_queue(append_queue),
      .append_slot(append_slot),
      .append_block(append_block),
      .need(engine_need[engine]),
      .need_slot(engine_need_slot[engine]),
      .grant(grant[engine]),
      .valid(engine_valid[engine]),
      .queue(engine_queue[engine]),
      .current(engine_current[engine]),
      .pointer(engine_pointer[engine])
    );
  end

  // decision
  always_comb begin
    accept_buffer = '0;
    accept_next = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      accept_buffer = accept_buffer | engine_buffer[engine];
      accept_next = accept_next | engine_next[engine];
    end
  end

  assign accept_any = |engine_accept;

  // a pop reaches the ring head one cycle after the decision
  assign pop_valid = |engine_popped;

  always_ff @(posedge clk) begin
    pop_queue <= stage3_queue;
  end

  // the popped slot is the popping engine's ring head
  always_comb begin
    pop_slot = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (engine_popped[engine]) begin
        pop_slot = pop_slot | engine_head[engine];
      end
    end
  end

  // the decision goes straight into the write builder's packet queue
  assign packet_valid = stage3_valid;
  assign packet_accept = accept_any;
  assign packet_buffer = accept_buffer;
  assign packet_next = accept_next;
  assign packet_length = stage3_length;
  assign packet_queue = stage3_queue;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_rx_packet <= 1'b0;
      ev_drop_length <= 1'b0;
      ev_drop_buffer <= 1'b0;
    end else begin
      ev_rx_packet <= accept_any;
      ev_drop_length <= stage3_valid & stage3_length_bad;
      ev_drop_buffer <= stage3_valid & ~stage3_length_bad & ~accept_any;
    end
  end

endmodule
