// Packets in flight, indexed by the low six bits of the sequence number
module pdma_tx_slot_table (
  input  logic clk,
  input  logic rst,
  input  logic [5:0] check_slot,
  input  logic check_advance,
  output logic check_free,
  input  logic init_valid,
  input  logic [5:0] init_slot,
  input  logic [5:0] init_parts_minus_one,
  input  logic [5:0] lookup_slot,
  output logic lookup_last,
  output logic lookup_error,
  input  logic update_valid,
  input  logic update_error,
  input  logic finish_valid,
  input  logic [5:0] finish_slot
);

  localparam int SLOTS = 64;

  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] error;
  logic [5:0] parts_left [SLOTS];

  assign lookup_last = parts_left[lookup_slot] == 6'd0;
  assign lookup_error = error[lookup_slot];

  // The free check for the reader is registered from the busy bits of this
  // cycle, for the slot it will ask about next. A slot freed in this cycle thus
  // shows free one cycle late, and a slot started in this cycle is never the
  // one asked about next.
  always_ff @(posedge clk) begin
    if (rst) begin
      check_free <= 1'b1;
    end else if (check_advance) begin
      check_free <= ~busy[check_slot + 6'd1];
    end else begin
      check_free <= ~busy[check_slot];
    end
  end

  // busy until the last beat leaves
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst) begin
        busy[slot] <= 1'b0;
      end else if (init_valid && init_slot == 6'(slot)) begin
        busy[slot] <= 1'b1;
      end else if (finish_valid && finish_slot == 6'(slot)) begin
        busy[slot] <= 1'b0;
      end
    end
  end

  // Every slot counts down its own parts, which keeps the looked-up count off
  // the write path and leaves only the decoded enable there.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (init_valid && init_slot == 6'(slot)) begin
        parts_left[slot] <= init_parts_minus_one;
        error[slot] <= 1'b0;
      end else if (update_valid && lookup_slot == 6'(slot)) begin
        parts_left[slot] <= parts_left[slot] - 6'd1;
        error[slot] <= error[slot] | update_error;
      end
    end
  end

endmodule
