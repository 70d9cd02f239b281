// The packet reader takes descriptors from the store word into a check stage,
// which drops a length of 0 or over 4096 without using a sequence number, and
// then into a plan stage that sizes the first read part. A planned descriptor
// starts a packet when a credit and the slot of its sequence number are free and
// the splitter is idle, and the splitter then issues the packet read in parts.
// The read size is taken once, when the check stage measures the descriptor,
// and travels with it to the plan stage and the splitter.
module pdma_tx_packet_reader (
  input  logic clk,
  input  logic rst,
  input  logic [2:0] max_read,
  input  logic tx_credit,
  input  logic word_valid,
  input  logic [63:0] first_addr,
  input  logic [12:0] first_length,
  input  logic [63:0] second_addr,
  input  logic [12:0] second_length,
  input  logic word_single,
  input  logic word_skip,
  output logic word_taken,
  output logic [5:0] check_slot,
  output logic check_advance,
  input  logic check_free,
  output logic init_valid,
  output logic [5:0] init_slot,
  output logic [5:0] init_parts_minus_one,
  output logic part_valid,
  output logic [63:0] part_addr,
  output logic [12:0] part_bytes,
  output logic [63:0] part_entry,
  input  logic part_accept,
  output logic [7:0] credits,
  output logic ev_bad_descriptor
);

  logic second;
  logic [63:0] next_addr;
  logic [12:0] next_length;

  logic checked;
  logic [63:0] checked_addr;
  logic [12:0] checked_length;
  logic checked_bad;
  logic [12:0] checked_room;
  logic [12:0] checked_reach;
  logic [2:0] checked_size;
  logic [12:0] next_room;
  logic [12:0] next_reach;
  logic checked_free;
  logic take;
  logic move;

  logic [12:0] plan_first_bytes;
  logic [12:0] plan_rest_bytes;
  logic [5:0] plan_parts_minus_one;

  logic planned;
  logic [63:0] planned_addr;
  logic [2:0] planned_size;
  logic [12:0] planned_first_bytes;
  logic [12:0] planned_rest_bytes;
  logic [5:0] planned_parts_minus_one;

  logic [7:0] seq;
  logic [7:0] packet_seq;
  logic credit_in;
  logic [7:0] credit_count;
  logic started;
  logic credit_free;
  logic start;
  logic [11:0] part_offset;

  // check stage
  assign next_addr = second ? second_addr : first_addr;
  assign next_length = second ? second_length : first_length;
  assign move = checked & ~checked_bad & ~planned;
  assign checked_free = ~checked | checked_bad | ~planned;
  assign take = word_valid & ~word_skip & checked_free;
  assign word_taken = word_valid & (word_skip | (checked_free & (second | word_single)));

  always_ff @(posedge clk) begin
    if (rst) begin
      second <= 1'b0;
      checked <= 1'b0;
      ev_bad_descriptor <= 1'b0;
    end else begin
      if (word_taken) begin
        second <= 1'b0;
      end else if (take) begin
        second <= 1'b1;
      end
      checked <= take | (checked & ~checked_free);
      ev_bad_descriptor <= checked & checked_bad;
    end
  end

  pdma_tx_split_measure u_measure (
    .addr_low(next_addr[11:0]),
    .length(next_length),
    .max_read(max_read),
    .room(next_room),
    .reach(next_reach)
  );

  always_ff @(posedge clk) begin
    if (take) begin
      checked_addr <= next_addr;
      checked_length <= next_length;
      checked_bad <= next_length == 13'd0 || next_length > 13'd4096;
      checked_room <= next_room;
      checked_reach <= next_reach;
      checked_size <= max_read;
    end
  end

  // plan stage
  pdma_tx_split_plan u_plan (
    .room(checked_room),
    .reach(checked_reach),
    .length(checked_length),
    .max_read(checked_size),
    .first_bytes(plan_first_bytes),
    .rest_bytes(plan_rest_bytes),
    .parts_minus_one(plan_parts_minus_one)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      planned <= 1'b0;
    end else if (move) begin
      planned <= 1'b1;
    end else if (start) begin
      planned <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      planned_addr <= checked_addr;
      planned_size <= checked_size;
      planned_first_bytes <= plan_first_bytes;
      planned_rest_bytes <= plan_rest_bytes;
      planned_parts_minus_one <= plan_parts_minus_one;
    end
  end

  // packet start
  // The count takes each start off one cycle late, which keeps start out of the
  // count's carry chain. A credit is free while the count exceeds the start
  // still in flight, and the credits seen outside are exactly those not used.
  assign credit_free = (credit_count[7:1] != 7'd0) | (credit_count[0] & ~started);
  assign credits = credit_count - {7'd0, started};
  assign check_slot = seq[5:0];
  assign start = planned & ~part_valid & credit_free & check_free;
  assign check_advance = start;
  assign init_valid = start;
  assign init_slot = seq[5:0];
  assign init_parts_minus_one = planned_parts_minus_one;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq <= 8'd0;
      credit_count <= 8'd0;
      credit_in <= 1'b0;
      started <= 1'b0;
    end else begin
      if (start) begin
        seq <= seq + 8'd1;
      end
      credit_in <= tx_credit;
      started <= start;
      credit_count <= credit_count + {7'd0, credit_in} - {7'd0, started};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      packet_seq <= seq;
    end
  end

  pdma_tx_read_splitter u_splitter (
    .clk(clk),
    .rst(rst),
    .load_ready(),
    .load(start),
    .load_size(planned_size),
    .load_addr(planned_addr),
    .load_first_bytes(planned_first_bytes),
    .load_rest_bytes(planned_rest_bytes),
    .part_valid(part_valid),
    .part_addr(part_addr),
    .part_bytes(part_bytes),
    .part_offset(part_offset),
    .part_last(),
    .part_accept(part_accept)
  );

  // packet tag entry
  assign part_entry = {1'b1, 43'd0, part_offset, packet_seq};

endmodule
