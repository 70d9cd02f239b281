// Room to the first max_read boundary and the end offset of a read
module pdma_tx_split_measure (
  input  logic [11:0] addr_low,
  input  logic [12:0] length,
  input  logic [2:0] max_read,
  output logic [12:0] room,
  output logic [12:0] reach
);

  logic [2:0] size_code;
  logic [12:0] read_size;
  logic [11:0] start;

  assign size_code = max_read > 3'd5 ? 3'd5 : max_read;
  assign read_size = 13'd128 << size_code;
  assign start = addr_low & (read_size[11:0] - 12'd1);
  assign room = read_size - {1'b0, start};
  assign reach = {1'b0, start} + length;

endmodule
