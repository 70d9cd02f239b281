// Behavioural model of the fakeregfile_128x64 macro, for simulation only
// A read of the word being written in the same cycle returns the old contents.
module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input [6:0] raddr_in,
  input [6:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in,
  input wen_in,
  input ren_in,
  input rclk,
  input wclk
);

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
