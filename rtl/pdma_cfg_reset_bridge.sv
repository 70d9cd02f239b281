// Passes one side's reset to the other side of the register crossing.
// The source stays busy until the target has seen the reset and cleared its end, and
// until the target has seen it end. target_cleared tells the source that the target is
// in reset, so the source may clear its own toggle without the target acting on it.
module pdma_cfg_reset_bridge (
  input  logic source_clk,
  input  logic source_reset,
  output logic source_busy,
  output logic target_cleared,
  input  logic target_clk,
  output logic target_reset
);

  logic pending;
  logic cleared;

  // source side
  always_ff @(posedge source_clk) begin
    if (source_reset)
      pending <= 1'b1;
    else if (target_cleared)
      pending <= 1'b0;
  end

  assign source_busy = source_reset | pending | target_cleared;

  // target side
  pdma_sync u_pending_sync (
    .clk(target_clk),
    .clear(1'b0),
    .d(pending),
    .q(target_reset)
  );

  // cleared rises with the edge that clears the target's toggle and synchronizer input
  always_ff @(posedge target_clk) begin
    cleared <= target_reset;
  end

  pdma_sync u_cleared_sync (
    .clk(source_clk),
    .clear(1'b0),
    .d(cleared),
    .q(target_cleared)
  );

endmodule
