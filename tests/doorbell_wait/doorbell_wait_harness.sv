// Doorbell waits behind the receive rings
module doorbell_wait_harness #(
  parameter int READY_LOW_LIMIT = 8,
  parameter int POST_WAIT_LIMIT = 26,
  parameter int RETURN_WAIT_LIMIT = 38,
  parameter int TRANSMIT_WAIT_LIMIT = 9
) (
  input  logic clk,

  // doorbells
  input  logic db_valid,
  input  logic [1:0] db_addr,
  input  logic [127:0] db_data,
  input  logic [1:0] buffer_size,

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

  // engine reads and pops
  input  logic request_valid,
  input  logic [5:0] request_queue,
  input  logic [3:0] request_slot,
  input  logic pop_valid,
  input  logic [5:0] pop_queue,
  input  logic [3:0] pop_slot
);

  import pdma_pkg::*;

  localparam int BEATS = 5;
  localparam int PACKETS = 4;

  logic rst;
  logic reset_done = 1'b0;

  // doorbell unit
  logic db_ready;
  logic post_valid;
  logic post_ready;
  logic [5:0] post_queue;
  logic [3:0] post_block;
  logic [51:0] post_addr;
  logic free_valid;
  logic free_ready;
  logic [5:0] free_queue;
  logic [3:0] free_block;
  logic [51:0] free_addr;
  logic [4:0] free_count;
  logic txdb_valid;
  logic txdb_ready;
  logic [57:0] txdb_addr;
  logic [4:0] txdb_count;
  logic ev_bad_doorbell;

  // reclaim unit
  logic return_valid;
  logic return_ready;
  logic [5:0] return_queue;
  logic [3:0] return_block;
  logic [51:0] return_addr;

  // receive input
  logic rx_ready;
  logic beat_write;
  logic start;
  logic start_hold;

  // rings
  logic stage1_valid;
  logic [5:0] stage1_queue;
  logic stage1_miss;
  logic [3:0] lookup_head;
  logic [4:0] lookup_count;
  logic bind_read_valid;
  logic [5:0] bind_read_queue;
  logic [3:0] bind_read_slot;
  logic [51:0] bind_read_block;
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

  // tracked doorbell
  logic db_fire;
  logic marked_fire;
  logic marked_seen;
  logic marked_open;
  logic [1:0] marked_kind;
  logic [6:0] marked_cycles;
  logic marked_written;
  logic marked_committed;
  logic marked_kept;
  logic marked_sent;
  logic marked_done;

  logic [6:0] ready_low_cycles;

  // reset in the first cycle
  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  assign rst = ~reset_done;

  // The transmit doorbell queue raises txdb_ready after reset and keeps it high.
  assign txdb_ready = 1'b1;

  // Ports of equal names connect, as in pdma_rx. The rings and the receive input
  // of the RTL before start_hold lack only that port.
  pdma_doorbell u_doorbell (.*);

  pdma_rx_reclaim u_reclaim (.*);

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
  always_comb begin
    if (!rst && beat_write && rx_sop) begin
      assume (!u_input.in_packet);
    end
  end

  // One doorbell, chosen by the solver, carries db_data bit 12 (the low bit of a
  // block address, bit 6 of a batch address). Bit 12 steers nothing, so marking
  // it keeps every timing of the other doorbells open.
  assign db_fire = db_valid & db_ready;
  assign marked_fire = db_fire & db_data[12];

  always_comb begin
    if (marked_fire) begin
      assume (!marked_seen);
      assume (db_addr != 2'd3);
      assume (db_addr != DB_FREE || db_data[84:80] != 5'd0);
      assume (db_addr != DB_TRANSMIT || (db_data[68:64] != 5'd0 && db_data[68:64] <= 5'd16));
    end
  end

  // ends of the marked doorbell
  // A post or return leaves the append stage written, or dropped for a full
  // ring. A free that completes no block ends at its counter update.
  assign marked_committed = u_rings.write_commit & u_rings.stage_addr[0];
  assign marked_written = marked_committed | (u_rings.write_drop & u_rings.stage_addr[0]);
  assign marked_kept = u_reclaim.update_valid & u_reclaim.update.addr[0] & ~u_reclaim.block_full;
  assign marked_sent = txdb_valid & txdb_ready & txdb_addr[6];
  assign marked_done = marked_written | marked_kept | marked_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      marked_seen <= 1'b0;
      marked_open <= 1'b0;
      marked_cycles <= '0;
    end else begin
      if (marked_fire) begin
        marked_seen <= 1'b1;
        marked_open <= 1'b1;
        marked_kind <= db_addr;
        marked_cycles <= 7'd1;
      end else begin
        if (marked_open & marked_done) begin
          marked_open <= 1'b0;
        end
        marked_cycles <= marked_cycles + 7'(~&marked_cycles);
      end
    end
  end

  // db_ready low run
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_low_cycles <= '0;
    end else begin
      ready_low_cycles <= db_ready ? '0 : ready_low_cycles + 7'(~&ready_low_cycles);
    end
  end

  // bounds
  // An open doorbell at its limit must end in that cycle.
  always_comb begin
    if (!rst) begin
      ready_low: assert (db_ready || ready_low_cycles < 7'(READY_LOW_LIMIT));
      if (marked_open && marked_kind == DB_POST) begin
        post_wait: assert (marked_cycles <= 7'(POST_WAIT_LIMIT));
      end
      if (marked_open && marked_kind == DB_FREE) begin
        return_wait: assert (marked_cycles <= 7'(RETURN_WAIT_LIMIT));
      end
      if (marked_open && marked_kind == DB_TRANSMIT) begin
        transmit_wait: assert (marked_cycles <= 7'(TRANSMIT_WAIT_LIMIT));
      end
    end
  end

  // Induction also needs the return queue's count to agree with its pointers.
  // Without this a state that loses a return would stay possible for ever.
  always_comb begin
    if (!rst) begin
      returns_counted: assert (u_reclaim.waiting <= 2'd2);
      returns_in_order: assert ((u_reclaim.waiting_head ^ u_reclaim.waiting_tail) == u_reclaim.waiting[0]);
    end
  end

  // each bound reached
  always_comb begin
    if (!rst) begin
      ready_low_reached: cover (!db_ready && ready_low_cycles == 7'(READY_LOW_LIMIT - 1));
      post_wait_reached: cover (marked_open && marked_kind == DB_POST && marked_committed
        && marked_cycles == 7'(POST_WAIT_LIMIT));
      return_wait_reached: cover (marked_open && marked_kind == DB_FREE && marked_committed
        && marked_cycles == 7'(RETURN_WAIT_LIMIT));
      transmit_wait_reached: cover (marked_open && marked_kind == DB_TRANSMIT && marked_sent
        && marked_cycles == 7'(TRANSMIT_WAIT_LIMIT));
    end
  end

endmodule
