// The batch reader copies the head doorbell and measures and plans its read in
// the next two cycles. Once the descriptor store has eight words free, we
// reserve the words of the batch and issue the read in parts. The doorbell
// leaves the queue, and counts as consumed, when its last part is issued. The
// read size is taken once, at the measure, and kept for the plan and the
// splitter, since a batch may wait for store words between them.
module pdma_tx_batch_reader (
  input  logic clk,
  input  logic rst,
  input  logic [2:0] max_read,
  input  logic head_valid,
  input  logic [57:0] head_addr,
  input  logic [4:0] head_count,
  output logic pop,
  input  logic [6:0] free_words,
  output logic reserve,
  output logic [3:0] reserve_words,
  input  logic [5:0] reserve_base,
  output logic part_valid,
  output logic [63:0] part_addr,
  output logic [12:0] part_bytes,
  output logic [63:0] part_entry,
  input  logic part_accept,
  output logic ev_db_consumed
);

  logic held;
  logic measured;
  logic issuing;
  logic take;
  logic [57:0] batch_addr;
  logic [4:0] batch_count;
  logic [12:0] batch_length;
  logic [12:0] room;
  logic [12:0] reach;
  logic [12:0] batch_room;
  logic [12:0] batch_reach;
  logic [2:0] batch_size;
  logic [5:0] base_word;
  logic [12:0] first_bytes;
  logic [12:0] rest_bytes;
  logic start;
  logic [11:0] part_offset;
  logic part_last;
  logic [5:0] part_word;
  logic [3:0] part_words;
  logic [8:0] part_bytes_rounded;

  // doorbell copy
  assign take = head_valid & ~held & ~measured & ~issuing;
  assign batch_length = {4'd0, batch_count, 4'd0};

  always_ff @(posedge clk) begin
    if (take) begin
      batch_addr <= head_addr;
      batch_count <= head_count;
    end
  end

  // measure and plan
  pdma_tx_split_measure u_measure (
    .addr_low({batch_addr[5:0], 6'd0}),
    .length(batch_length),
    .max_read(max_read),
    .room(room),
    .reach(reach)
  );

  always_ff @(posedge clk) begin
    if (held) begin
      batch_room <= room;
      batch_reach <= reach;
      batch_size <= max_read;
      reserve_words <= 4'((batch_count + 5'd1) >> 1);
    end
  end

  pdma_tx_split_plan u_plan (
    .room(batch_room),
    .reach(batch_reach),
    .length(batch_length),
    .max_read(batch_size),
    .first_bytes(first_bytes),
    .rest_bytes(rest_bytes),
    .parts_minus_one()
  );

  // reservation
  assign start = measured & free_words[6:3] != 4'd0;
  assign reserve = start;
  assign pop = issuing & part_accept & part_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      measured <= 1'b0;
      issuing <= 1'b0;
      ev_db_consumed <= 1'b0;
    end else begin
      held <= take;
      measured <= held | (measured & ~start);
      issuing <= start | (issuing & ~pop);
      ev_db_consumed <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      base_word <= reserve_base;
    end
  end

  pdma_tx_read_splitter u_splitter (
    .clk(clk),
    .rst(rst),
    .load_ready(),
    .load(start),
    .load_size(batch_size),
    .load_addr({batch_addr, 6'd0}),
    .load_first_bytes(first_bytes),
    .load_rest_bytes(rest_bytes),
    .part_valid(part_valid),
    .part_addr(part_addr),
    .part_bytes(part_bytes),
    .part_offset(part_offset),
    .part_last(part_last),
    .part_accept(part_accept)
  );

  // descriptor tag entry
  assign part_word = base_word + part_offset[10:5];
  assign part_bytes_rounded = part_bytes[8:0] + 9'd16;
  assign part_words = part_bytes_rounded[8:5];
  assign part_entry = {54'd0, part_words, part_word};

endmodule
