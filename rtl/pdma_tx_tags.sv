// Free tags are kept as a bit vector. The lowest free tag other than the current
// candidate becomes the next candidate, which lets a tag be taken in every cycle
// with the search off the allocation path. The table entry of each read part is
// written in the cycle after allocation and read back at completion.
module pdma_tx_tags (
  input  logic clk,
  input  logic rst,
  output logic candidate_valid,
  output logic [6:0] candidate,
  input  logic allocate,
  input  logic [63:0] allocate_entry,
  input  logic [6:0] lookup_tag,
  output logic lookup_busy,
  input  logic release_valid,
  input  logic [6:0] release_tag,
  input  logic [6:0] read_tag,
  output logic [63:0] read_entry
);

  localparam int TAGS = 128;

  logic [TAGS-1:0] free;
  logic [TAGS-1:0] candidate_mask;
  logic [TAGS-1:0] search;
  logic [TAGS-1:0] below;
  logic [TAGS-1:0] lowest;
  logic [TAGS-1:0] allocate_mask;
  logic [TAGS-1:0] release_mask;
  logic [6:0] lowest_index;
  logic table_write;
  logic [6:0] table_write_tag;
  logic [63:0] table_write_entry;

  // next candidate
  assign search = free & ~candidate_mask;

  always_comb begin
    below = search << 1;
    for (int level = 0; level < 7; level++) begin
      below = below | (below << (1 << level));
    end
  end

  assign lowest = search & ~below;

  always_comb begin
    lowest_index = 7'd0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (((tag >> bit_index) & 1) == 1) begin
          lowest_index[bit_index] = lowest_index[bit_index] | lowest[tag];
        end
      end
    end
  end

  // free vector and candidate
  assign allocate_mask = (allocate & candidate_valid) ? candidate_mask : '0;
  assign release_mask = release_valid ? (TAGS'(1) << release_tag) : '0;
  assign lookup_busy = ~free[lookup_tag];

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '1;
      candidate_mask <= '0;
      candidate_valid <= 1'b0;
      candidate <= 7'd0;
    end else begin
      free <= (free & ~allocate_mask) | release_mask;
      candidate_mask <= lowest;
      candidate_valid <= |search;
      candidate <= lowest_index;
    end
  end

  // tag table
  always_ff @(posedge clk) begin
    if (rst) begin
      table_write <= 1'b0;
    end else begin
      table_write <= allocate & candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    table_write_tag <= candidate;
    table_write_entry <= allocate_entry;
  end

  pdma_regfile_128x64 u_table (
    .clk(clk),
    .we(table_write),
    .waddr(table_write_tag),
    .wdata(table_write_entry),
    .re(1'b1),
    .raddr(read_tag),
    .rdata(read_entry)
  );

endmodule
