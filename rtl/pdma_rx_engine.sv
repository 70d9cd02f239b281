// Receive allocation engine
//
// An engine holds one queue's context: its current buffer, the allocation pointer
// (the buffer after it), a copy of the ring head and count, and the two blocks at
// the ring head. When the queue's packet decides, the engine advances in one cycle,
// and a pointer that runs off its block moves into the first read-ahead block,
// which pops the ring. Ring data comes tagged with queue and slot, so a read that
// returns after a pop or an eviction lands in the right place or is ignored, and a
// read that the rings gave up returns without a block so that the engine asks
// again. The window shifts a cycle after the pop, since an engine never advances
// in two consecutive cycles.
module pdma_rx_engine (
  input  logic clk,
  input  logic rst,

  // binding at the compare stage
  input  logic bind_now,
  input  logic [5:0] bind_queue,
  input  logic [3:0] bind_head,
  input  logic [4:0] bind_count,
  input  logic [56:0] bind_current,
  input  logic [56:0] bind_pointer,

  // current address from the table, one cycle after binding
  input  logic current_load,
  input  logic [56:0] table_current,

  // decision stage
  input  logic advance,
  input  logic packet_ok,
  input  logic pointer_load,
  input  logic [56:0] table_pointer,
  input  logic [3:0] step,
  output logic accept,
  output logic popped,
  output logic [3:0] head_slot,
  output logic [55:0] buffer,
  output logic [55:0] next,

  // ring traffic
  input  logic bind_read_valid,
  input  logic [5:0] bind_read_queue,
  input  logic [3:0] bind_read_slot,
  input  logic [51:0] bind_read_block,
  input  logic read_valid,
  input  logic read_block_valid,
  input  logic [5:0] read_queue,
  input  logic [3:0] read_slot,
  input  logic [51:0] read_block,
  input  logic append_valid,
  input  logic [5:0] append_queue,
  input  logic [3:0] append_slot,
  input  logic [51:0] append_block,
  output logic need,
  output logic [3:0] need_slot,
  input  logic grant,

  // context for the compare and for eviction
  output logic valid,
  output logic [5:0] queue,
  output logic [56:0] current,
  output logic [56:0] pointer
);

  logic current_valid;
  logic [55:0] current_address;
  logic pointer_valid;
  logic [55:0] pointer_address;
  logic [3:0] head;
  logic [4:0] count;
  logic first_valid;
  logic [51:0] first_block;
  logic first_pending;
  logic second_valid;
  logic [51:0] second_block;
  logic second_pending;

  logic [3:0] head_plus_one;
  logic [3:0] head_plus_two;
  logic bind_match;
  logic bind_first;
  logic bind_second;
  logic read_match;
  logic read_first;
  logic read_second;
  logic arrive_first;
  logic arrive_second;
  logic answer_first;
  logic answer_second;
  logic first_ready;
  logic [51:0] first_now;
  logic first_known;
  logic [51:0] first_held;
  logic second_known;
  logic [51:0] second_held;
  logic need_first;
  logic need_second;
  logic granted_first;
  logic granted_second;

  logic source_pointer_valid;
  logic [51:0] source_block;
  logic [3:0] source_offset;
  logic [51:0] next_block;
  logic [3:0] next_offset;
  logic block_end;
  logic [3:0] after_offset;
  logic after_valid;
  logic [55:0] after_address;
  logic [55:0] buffer_address;

  logic pop;
  logic window_first_valid;
  logic [51:0] window_first;
  logic window_first_pending;
  logic window_second_valid;
  logic [51:0] window_second;
  logic window_second_pending;
  logic append_match;
  logic append_first;
  logic append_second;

  assign current = {current_valid, current_address};
  assign pointer = {pointer_valid, pointer_address};
  assign head_slot = head;
  assign head_plus_one = head + 4'd1;
  assign head_plus_two = head + 4'd2;

  // ring data arriving this cycle
  assign bind_match = bind_read_valid & valid & (bind_read_queue == queue);
  assign bind_first = bind_match & (bind_read_slot == head);
  assign bind_second = bind_match & (bind_read_slot == head_plus_one);
  assign read_match = read_valid & valid & (read_queue == queue);
  assign read_first = read_match & (read_slot == head);
  assign read_second = read_match & (read_slot == head_plus_one);
  assign arrive_first = bind_first | (read_first & read_block_valid);
  assign arrive_second = bind_second | (read_second & read_block_valid);
  assign answer_first = bind_first | read_first;
  assign answer_second = bind_second | read_second;

  // only a binding read feeds the advance in its own cycle
  assign first_ready = first_valid | bind_first;
  assign first_now = first_valid ? first_block : bind_read_block;

  // window before a pop
  assign first_known = first_valid | arrive_first;
  assign second_known = second_valid | arrive_second;

  always_comb begin
    if (first_valid) begin
      first_held = first_block;
    end else if (bind_first) begin
      first_held = bind_read_block;
    end else begin
      first_held = read_block;
    end
  end

  always_comb begin
    if (second_valid) begin
      second_held = second_block;
    end else if (bind_second) begin
      second_held = bind_read_block;
    end else begin
      second_held = read_block;
    end
  end

  // Read requests are made for the window as it will stand after a due shift,
  // so that a queue that pops twice in a row asks for its third block a cycle
  // sooner. The count still includes the popped block in that cycle.
  always_comb begin
    if (popped) begin
      need_first = valid & ~second_valid & ~second_pending & (count > 5'd1);
      need_second = valid & (count > 5'd2);
      need_slot = need_first ? head_plus_one : head_plus_two;
    end else begin
      need_first = valid & ~first_valid & ~first_pending & (count != 5'd0);
      need_second = valid & ~second_valid & ~second_pending & (count > 5'd1);
      need_slot = need_first ? head : head_plus_one;
    end
  end

  assign need = need_first | need_second;
  assign granted_first = grant & need_first;
  assign granted_second = grant & ~need_first;

  // one-cycle advance
  assign source_pointer_valid = pointer_load ? table_pointer[56] : pointer_valid;
  assign source_block = pointer_load ? table_pointer[55:4] : pointer_address[55:4];
  assign source_offset = pointer_load ? table_pointer[3:0] : pointer_address[3:0];
  assign accept = advance & packet_ok & (source_pointer_valid | first_ready);

  // With no pointer the next buffer comes from the first read-ahead block, and
  // a context that never had a buffer takes the first two buffers of that block.
  always_comb begin
    if (source_pointer_valid) begin
      next_block = source_block;
      next_offset = source_offset;
    end else if (current_valid) begin
      next_block = first_now;
      next_offset = 4'd0;
    end else begin
      next_block = first_now;
      next_offset = step;
    end
  end

  assign buffer_address = current_valid ? current_address : {first_now, 4'd0};
  assign {block_end, after_offset} = {1'b0, next_offset} + {1'b0, step};
  assign pop = accept & (~source_pointer_valid | (block_end & first_ready));

  // A pointer that leaves the first read-ahead block in the same advance becomes
  // unknown rather than taking the second block, so an advance pops only once.
  always_comb begin
    if (~block_end) begin
      after_valid = 1'b1;
      after_address = {next_block, after_offset};
    end else if (source_pointer_valid & first_ready) begin
      after_valid = 1'b1;
      after_address = {first_now, 4'd0};
    end else begin
      after_valid = 1'b0;
      after_address = {next_block, after_offset};
    end
  end

  assign buffer = advance ? buffer_address : 56'd0;
  assign next = advance ? {next_block, next_offset} : 56'd0;

  // read-ahead window, shifted a cycle after a pop
  always_comb begin
    if (popped) begin
      window_first_valid = second_known;
      window_first = second_held;
      window_first_pending = (second_pending | granted_first) & ~answer_second;
      window_second_valid = 1'b0;
      window_second = second_held;
      window_second_pending = granted_second;
    end else begin
      window_first_valid = first_known;
      window_first = first_held;
      window_first_pending = (first_pending | granted_first) & ~answer_first;
      window_second_valid = second_known;
      window_second = second_held;
      window_second_pending = (second_pending | granted_second) & ~answer_second;
    end
  end

  // blocks appended to the ring
  assign append_match = append_valid & valid & (append_queue == queue);
  assign append_first = append_match & (append_slot == (popped ? head_plus_one : head));
  assign append_second = append_match & (append_slot == (popped ? head_plus_two : head_plus_one));

  // control state
  always_ff @(posedge clk) begin
    if (rst) begin
      popped <= 1'b0;
    end else begin
      popped <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      current_valid <= 1'b0;
      pointer_valid <= 1'b0;
      count <= 5'd0;
      first_valid <= 1'b0;
      first_pending <= 1'b0;
      second_valid <= 1'b0;
      second_pending <= 1'b0;
    end else if (bind_now) begin
      valid <= 1'b1;
      current_valid <= bind_current[56];
      pointer_valid <= bind_pointer[56];
      count <= bind_count;
      first_valid <= 1'b0;
      first_pending <= bind_count != 5'd0;
      second_valid <= 1'b0;
      second_pending <= bind_count > 5'd1;
    end else begin
      if (current_load) begin
        current_valid <= table_current[56];
      end else if (accept) begin
        current_valid <= 1'b1;
      end

      if (accept) begin
        pointer_valid <= after_valid;
      end else if (pointer_load) begin
        pointer_valid <= table_pointer[56];
      end

      case ({append_match, popped})
        2'b10: count <= count + 5'd1;
        2'b01: count <= count - 5'd1;
        default: count <= count;
      endcase
      first_valid <= window_first_valid | append_first;
      first_pending <= window_first_pending;
      second_valid <= window_second_valid | append_second;
      second_pending <= window_second_pending;
    end
  end

  // context and read-ahead data
  always_ff @(posedge clk) begin
    if (bind_now) begin
      queue <= bind_queue;
      head <= bind_head;
      current_address <= bind_current[55:0];
      pointer_address <= bind_pointer[55:0];
    end else begin
      if (current_load) begin
        current_address <= table_current[55:0];
      end else if (accept) begin
        current_address <= {next_block, next_offset};
      end

      if (accept) begin
        pointer_address <= after_address;
      end else if (pointer_load) begin
        pointer_address <= table_pointer[55:0];
      end

      if (popped) begin
        head <= head_plus_one;
      end
    end

    first_block <= append_first ? append_block : window_first;
    second_block <= append_second ? append_block : window_second;
  end

endmodule
