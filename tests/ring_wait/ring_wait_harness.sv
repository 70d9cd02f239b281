// Wait bounds of ring appends and engine read requests under packet starts
module ring_wait_harness #(
  parameter int APPEND_WAIT_LIMIT = 3,
  parameter int REQUEST_WAIT_LIMIT = 4
) (
  input  logic clk,

  // receive stream and the input's room
  input  logic rx_valid,
  input  logic rx_sop,
  input  logic rx_eop,
  input  logic [5:0] rx_queue,
  input  logic [2:0] beats_held,
  input  logic beat_discard,
  input  logic [2:0] packets_held,
  input  logic [1:0] packets_in_stages,
  input  logic writeback_full,

  // engine lookup result of stage 1
  input  logic engine_miss,

  // block posts and returns
  input  logic post_valid,
  input  logic [5:0] post_queue,
  input  logic [3:0] post_block,
  input  logic [51:0] post_addr,
  input  logic return_valid,
  input  logic [5:0] return_queue,
  input  logic [3:0] return_block,
  input  logic [51:0] return_addr,

  // engine reads and pops
  input  logic request_valid,
  input  logic [5:0] request_queue,
  input  logic [3:0] request_slot,
  input  logic pop_valid,
  input  logic [5:0] pop_queue,
  input  logic [3:0] pop_slot
);

  localparam int BEATS = 5;
  localparam int PACKETS = 4;

  logic rst;
  logic reset_done = 1'b0;

  logic rx_ready;
  logic beat_write;
  logic start;
  logic start_hold;

  logic stage1_valid;
  logic [5:0] stage1_queue;
  logic stage1_miss;
  logic [3:0] lookup_head;
  logic [4:0] lookup_count;
  logic bind_read_valid;
  logic [5:0] bind_read_queue;
  logic [3:0] bind_read_slot;
  logic [51:0] bind_read_block;

  logic post_ready;
  logic return_ready;
  logic request_ready;
  logic [5:0] request_held_queue;
  logic read_valid;
  logic read_block_valid;
  logic [5:0] read_queue;
  logic [3:0] read_slot;
  logic [51:0] read_block;
  logic append_valid;
  logic [5:0] append_queue;
  logic [3:0] append_slot;
  logic [51:0] append_block;
  logic ev_ring_overflow;

  logic append_waiting;
  logic request_waiting;
  logic [3:0] append_wait_cycles;
  logic [3:0] request_wait_cycles;

  // reset in the first cycle
  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  assign rst = ~reset_done;

  // Ports connect by name, so RTL from before start_hold elaborates too, with
  // start_hold left unused.
  pdma_rx_input #(
    .BEATS(BEATS),
    .PACKETS(PACKETS)
  ) u_input (.*);

  pdma_rx_rings u_rings (.*);

  // allocator stage 1
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stage1_queue <= rx_queue;
    end
  end

  assign stage1_miss = stage1_valid & engine_miss;

  // legal traffic
  // The write builder holds at most BEATS beats and PACKETS packets.
  always_comb begin
    assume (beats_held <= 3'(BEATS));
    assume (packets_held <= 3'(PACKETS));
  end

  // The sender marks only the first beat of a packet with rx_sop.
  always_comb begin
    if (!rst && beat_write && rx_sop) begin
      assume (!u_input.in_packet);
    end
  end

  // An engine pops only a slot whose block it holds, so the ring is not empty.
  always_comb begin
    if (!rst && pop_valid) begin
      assume (u_rings.count[pop_queue] != 5'd0);
    end
  end

  // waits
  assign append_waiting = u_rings.stage_valid & ~u_rings.stage_full & ~u_rings.write_commit;

  // A new request replaces the held one, so its wait starts again.
  assign request_waiting = u_rings.held_request & ~u_rings.request_issue
    & ~u_rings.request_cancel & ~request_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      append_wait_cycles <= '0;
      request_wait_cycles <= '0;
    end else begin
      append_wait_cycles <= append_waiting ? append_wait_cycles + 4'(~&append_wait_cycles) : '0;
      request_wait_cycles <= request_waiting ? request_wait_cycles + 4'(~&request_wait_cycles) : '0;
    end
  end

  // bounds
  always_comb begin
    if (!rst) begin
      append_wait_bound: assert (!append_waiting
        || append_wait_cycles < 4'(APPEND_WAIT_LIMIT));
      request_wait_bound: assert (!request_waiting
        || request_wait_cycles < 4'(REQUEST_WAIT_LIMIT));
    end
  end

  // each bound reached
  always_comb begin
    if (!rst) begin
      append_wait_reached: cover (append_waiting
        && append_wait_cycles == 4'(APPEND_WAIT_LIMIT - 1));
      request_wait_reached: cover (request_waiting
        && request_wait_cycles == 4'(REQUEST_WAIT_LIMIT - 1));
    end
  end

endmodule
