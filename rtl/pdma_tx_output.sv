// Transmit output register with one skid entry
module pdma_tx_output (
  input  logic clk,
  input  logic rst,
  input  logic push,
  input  logic push_hint,
  input  logic [511:0] push_data,
  input  logic [7:0] push_seq,
  input  logic [11:0] push_offset,
  input  logic [6:0] push_bytes,
  input  logic push_last,
  input  logic push_abort,
  output logic room_next,
  output logic tx_valid,
  input  logic tx_ready,
  output logic [511:0] tx_data,
  output logic [7:0] tx_seq,
  output logic [11:0] tx_offset,
  output logic [6:0] tx_bytes,
  output logic tx_last,
  output logic tx_abort
);

  logic skid_valid;
  logic [511:0] skid_data;
  logic [7:0] skid_seq;
  logic [11:0] skid_offset;
  logic [6:0] skid_bytes;
  logic skid_last;
  logic skid_abort;
  logic head_free;

  assign head_free = ~tx_valid | tx_ready;

  assign room_next = head_free | ~(skid_valid | push);

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (head_free) begin
      tx_valid <= skid_valid | push;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | push;
    end
  end

  // The data registers load on push_hint to keep the slot decision off their enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_last <= 1'b0;
      tx_abort <= 1'b0;
    end else if (head_free) begin
      if (skid_valid) begin
        tx_data <= skid_data;
        tx_seq <= skid_seq;
        tx_offset <= skid_offset;
        tx_bytes <= skid_bytes;
        tx_last <= skid_last;
        tx_abort <= skid_abort;
      end else if (push_hint) begin
        tx_data <= push_data;
        tx_seq <= push_seq;
        tx_offset <= push_offset;
        tx_bytes <= push_bytes;
        tx_last <= push_last;
        tx_abort <= push_abort;
      end
    end
    if (push_hint & ~head_free) begin
      skid_data <= push_data;
      skid_seq <= push_seq;
      skid_offset <= push_offset;
      skid_bytes <= push_bytes;
      skid_last <= push_last;
      skid_abort <= push_abort;
    end
  end

endmodule
