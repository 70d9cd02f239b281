// One input of the host clock mux, running on its own rate clock.
// The two sides pass a single token between them with toggles (pass), and a side may
// enable its clock gate only while it holds the token. A side that holds the token but
// is not selected shuts its gate first and passes the token one cycle later.
// After clk_rst_n, clock_ok falls at once so that the host domain enters reset, and the
// gate stops STOP_DELAY cycles later. clock_ok rises again once the gate has stopped and
// then run a while.
module pdma_clk_side #(
  parameter bit PRIMARY = 1'b1,
  parameter int STOP_DELAY = 32,
  parameter int RUN_CYCLES = 8
) (
  input  logic clk,
  input  logic rate_sel,
  input  logic clk_rst_n,
  input  logic test_mode,
  input  logic other_pass,
  output logic pass,
  output logic clock_ok,
  output logic gated_clk
);

  logic clock_reset;
  logic [STOP_DELAY-1:0] stop_delay;
  logic stopped;
  logic stop_pending;
  logic rate_sel_synced;
  logic other_pass_synced;
  logic owns;
  logic wants;
  logic enable;
  logic [RUN_CYCLES-1:0] run_history;

  // reset and stop
  pdma_reset_sync u_reset_sync (
    .clk(clk),
    .reset_n(clk_rst_n),
    .test_mode(test_mode),
    .reset(clock_reset)
  );

  // A shift register rather than a counter, so that a four-state simulation leaves X
  // once STOP_DELAY cycles of reset have passed.
  always_ff @(posedge clk) begin
    stop_delay <= {stop_delay[STOP_DELAY-2:0], clock_reset};
  end

  assign stopped = stop_delay[STOP_DELAY-1];

  // select and token
  pdma_sync u_select_sync (
    .clk(clk),
    .clear(1'b0),
    .d(rate_sel),
    .q(rate_sel_synced)
  );

  pdma_sync u_pass_sync (
    .clk(clk),
    .clear(stopped),
    .d(other_pass),
    .q(other_pass_synced)
  );

  if (PRIMARY) begin : g_primary
    assign owns = (pass == other_pass_synced);
    assign wants = ~rate_sel_synced;
  end else begin : g_secondary
    assign owns = (pass != other_pass_synced);
    assign wants = rate_sel_synced;
  end

  // Phase check. The ICG latch is open while clk is low, so an enable set at a rising edge
  // acts from the next rising edge and every pulse is a whole high phase. When pass toggles
  // at edge e, the last pulse of this side ends by e + T/2. The other side needs two
  // synchronizer edges and an enable edge, so its first pulse comes after e + 3 T'. The low
  // gap is thus over 3 T' - T/2 (1.88 ns into clk_g5, 5.2 ns into clk_g4), and the shortest
  // phase at the output stays the 470.6 ps half period of clk_g5.
  always_ff @(posedge clk) begin
    if (stopped) begin
      enable <= 1'b0;
      pass <= 1'b0;
    end else begin
      enable <= owns & wants;
      if (owns & ~wants & ~enable)
        pass <= ~pass;
    end
  end

  pdma_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(1'b0),
    .gated_clk(gated_clk)
  );

  // A clk_rst_n pulse shorter than the stop delay ends while the gate still runs. Keep
  // clock_ok low until the stop has come, or the history refills and the host domain
  // leaves reset before host_clk stops.
  always_ff @(posedge clk) begin
    stop_pending <= clock_reset | (stop_pending & ~stopped);
  end

  // clock ok after a few running cycles
  always_ff @(posedge clk) begin
    if (clock_reset | stop_pending | stopped) begin
      run_history <= '0;
      clock_ok <= 1'b0;
    end else begin
      run_history <= {run_history[RUN_CYCLES-2:0], enable};
      if (run_history[RUN_CYCLES-1])
        clock_ok <= 1'b1;
    end
  end

endmodule
