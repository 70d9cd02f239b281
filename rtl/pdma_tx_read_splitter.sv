// The splitter issues a read in parts of at most its read size, one part a
// cycle. The size code comes with the read from the measure stage, so a
// max_read write never changes the split of a read already measured. The first
// part comes sized from the split plan, and every later part starts on a
// boundary and is the smaller of the rest and the read size. A read of 4 KB or
// less crosses at most one page, and we keep the page number and its successor
// to avoid a carry across the whole address.
module pdma_tx_read_splitter (
  input  logic clk,
  input  logic rst,
  output logic load_ready,
  input  logic load,
  input  logic [2:0] load_size,
  input  logic [63:0] load_addr,
  input  logic [12:0] load_first_bytes,
  input  logic [12:0] load_rest_bytes,
  output logic part_valid,
  output logic [63:0] part_addr,
  output logic [12:0] part_bytes,
  output logic [11:0] part_offset,
  output logic part_last,
  input  logic part_accept
);

  logic [11:0] low;
  logic crossed;
  logic [51:0] page;
  logic [51:0] next_page;
  logic [12:0] rest;
  logic [2:0] size_code;
  logic [12:0] read_size;
  logic [12:0] low_sum;
  logic rest_over;
  logic [51:0] load_page;
  logic [51:0] page_ones;
  logic [51:0] page_carry;

  always_comb begin
    case (size_code)
      3'd0: read_size = 13'd128;
      3'd1: read_size = 13'd256;
      3'd2: read_size = 13'd512;
      3'd3: read_size = 13'd1024;
      3'd4: read_size = 13'd2048;
      default: read_size = 13'd4096;
    endcase
  end

  assign load_ready = ~part_valid | (part_accept & part_last);

  // Each page bit flips when all lower bits are one. The successor page is
  // needed from the second part on, so we compute it from the page register in
  // the cycle after the load, with the increment written as a prefix AND.
  always_comb begin
    page_ones = page;
    for (int level = 0; level < 6; level++) begin
      page_ones = page_ones & ((page_ones << (1 << level)) | ~(52'hF_FFFF_FFFF_FFFF << (1 << level)));
    end
  end

  assign load_page = load_addr[63:12];
  assign page_carry = {page_ones[50:0], 1'b1};
  assign part_addr = {crossed ? next_page : page, low};

  // next part
  assign low_sum = {1'b0, low} + part_bytes;
  assign rest_over = rest > read_size;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else if (load & load_ready) begin
      part_valid <= 1'b1;
    end else if (part_accept & part_last) begin
      part_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    next_page <= page ^ page_carry;
  end

  always_ff @(posedge clk) begin
    if (load & load_ready) begin
      low <= load_addr[11:0];
      size_code <= load_size;
      crossed <= 1'b0;
      page <= load_page;
      part_bytes <= load_first_bytes;
      part_offset <= 12'd0;
      rest <= load_rest_bytes;
      part_last <= load_rest_bytes == 13'd0;
    end else if (part_accept & ~part_last) begin
      low <= low_sum[11:0];
      crossed <= crossed | low_sum[12];
      part_bytes <= rest_over ? read_size : rest;
      part_offset <= part_offset + part_bytes[11:0];
      rest <= rest_over ? rest - read_size : 13'd0;
      part_last <= ~rest_over;
    end
  end

endmodule
