// First part, remainder and part count of a read split at max_read boundaries
module pdma_tx_split_plan (
  input  logic [12:0] room,
  input  logic [12:0] reach,
  input  logic [12:0] length,
  input  logic [2:0] max_read,
  output logic [12:0] first_bytes,
  output logic [12:0] rest_bytes,
  output logic [5:0] parts_minus_one
);

  logic [2:0] size_code;
  logic [11:0] size_mask;
  logic [5:0] reach_blocks;
  logic [5:0] size_blocks;
  logic [5:0] boundaries;
  logic reach_aligned;
  logic over;

  assign size_code = max_read > 3'd5 ? 3'd5 : max_read;
  assign size_mask = 12'((13'd128 << size_code) - 13'd1);
  assign over = length > room;

  // The read size is a power of two, and subtracting it changes only the 128-byte block count.
  assign reach_blocks = reach[12:7];
  assign size_blocks = 6'd1 << size_code;
  assign first_bytes = over ? room : length;
  assign rest_bytes = over ? {reach_blocks - size_blocks, reach[6:0]} : 13'd0;

  // boundaries crossed
  assign boundaries = reach_blocks >> size_code;
  assign reach_aligned = (reach[11:0] & size_mask) == 12'd0;
  assign parts_minus_one = boundaries - {5'd0, reach_aligned};

endmodule
