// Two-flop synchronizer on kit flip-flops
module pdma_sync (
  input  logic clk,
  input  logic clear,
  input  logic d,
  output logic q
);

  logic stage1_d;
  logic stage1_inverted;

  assign stage1_d = d & ~clear;

  // The kit flop has only QN, so the second stage takes the first stage's QN and the output comes back true.
  DFFHQNx1_ASAP7_75t_R sync_stage1 (
    .CLK(clk),
    .D(stage1_d),
    .QN(stage1_inverted)
  );

  DFFHQNx1_ASAP7_75t_R sync_stage2 (
    .CLK(clk),
    .D(stage1_inverted),
    .QN(q)
  );

endmodule
