// Reset synchronizer, active-high output, bypassed in test mode
module pdma_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic reset_synced;

  pdma_sync u_sync (
    .clk(clk),
    .clear(1'b0),
    .d(~reset_n),
    .q(reset_synced)
  );

  // scan drives the reset from its pin
  assign reset = test_mode ? ~reset_n : reset_synced;

endmodule
