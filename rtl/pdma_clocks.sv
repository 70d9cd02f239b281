// Clocks and resets of the block.
// host_clk is the glitch-free mux of clk_g5 and clk_g4 (one pdma_clk_side per input and
// an OR of the two gated clocks), followed by the scan clock mux. The host reset comes
// from host_rst_n and from the mux, which holds clock_ok low from clk_rst_n until its
// clock has run again. host_hold rises a cycle before host_rst and falls a cycle after it.
// While clk_rst_n is low, host_hold is set and the clock-ok synchronizers are cleared
// without a clock.
module pdma_clocks (
  input  logic clk_g5,
  input  logic clk_g4,
  input  logic cfg_clk,
  input  logic scan_clk,
  input  logic rate_sel,
  input  logic clk_rst_n,
  input  logic host_rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  output logic host_clk,
  output logic cfg_tree_clk,
  output logic host_clk_north,
  output logic host_clk_south,
  output logic host_hold,
  output logic host_rst,
  output logic cfg_rst
);

  logic fast_pass;
  logic slow_pass;
  logic fast_ok;
  logic slow_ok;
  logic stopped_clear_n;
  logic fast_gated;
  logic slow_gated;
  logic mux_clk;
  logic host_reset_synced;
  logic fast_ok_synced;
  logic slow_ok_synced;
  logic clock_reset_request;
  logic host_reset_request;

  // Both stop delays are 45 ns, long enough for a rate switch in progress to finish and
  // the host domain to enter reset on the new clock, and equal so that the two sides stop
  // and restart together. The token is cleared at the stop, which is safe only while both
  // sides are stopped at once, so clk_rst_n must stay low for 16 clk_g4 cycles (30 ns) or
  // more.
  pdma_clk_side #(
    .PRIMARY(1'b1),
    .STOP_DELAY(48)
  ) u_fast (
    .clk(clk_g5),
    .rate_sel(rate_sel),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .other_pass(slow_pass),
    .pass(fast_pass),
    .clock_ok(fast_ok),
    .gated_clk(fast_gated)
  );

  pdma_clk_side #(
    .PRIMARY(1'b0),
    .STOP_DELAY(24)
  ) u_slow (
    .clk(clk_g4),
    .rate_sel(rate_sel),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .other_pass(fast_pass),
    .pass(slow_pass),
    .clock_ok(slow_ok),
    .gated_clk(slow_gated)
  );

  pdma_clk_or u_mux_or (
    .clk_a(fast_gated),
    .clk_b(slow_gated),
    .clk_out(mux_clk)
  );

  // scan clock muxes
  pdma_clock_mux u_host_test_mux (
    .functional_clk(mux_clk),
    .test_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(host_clk)
  );

  pdma_clock_mux u_cfg_test_mux (
    .functional_clk(cfg_clk),
    .test_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(cfg_tree_clk)
  );

  // forwarded clocks
  pdma_clk_buffer u_north_buffer (
    .clk_in(host_clk),
    .clk_out(host_clk_north)
  );

  pdma_clk_buffer u_south_buffer (
    .clk_in(host_clk),
    .clk_out(host_clk_south)
  );

  // host reset
  pdma_reset_sync u_host_reset_sync (
    .clk(host_clk),
    .reset_n(host_rst_n),
    .test_mode(test_mode),
    .reset(host_reset_synced)
  );

  // clk_rst_n sets host_hold and clears the clock-ok synchronizers without a clock, so
  // the ports are held from the pin's fall even when host_clk is stopped at power-up and
  // the gate enables power up set. When the pin rises, the clock reset request is 1 and
  // host_rst is set or host_clk has not run, so every flip-flop the clear acts on already
  // has a D equal to its state. In test mode scan_clk always runs and the clock reset
  // follows the pin, so the clear is held off.
  assign stopped_clear_n = clk_rst_n | test_mode;

  pdma_sync_clear u_fast_ok_sync (
    .clk(host_clk),
    .clear_n(stopped_clear_n),
    .d(fast_ok),
    .q(fast_ok_synced)
  );

  pdma_sync_clear u_slow_ok_sync (
    .clk(host_clk),
    .clear_n(stopped_clear_n),
    .d(slow_ok),
    .q(slow_ok_synced)
  );

  // scan drives the clock reset from its pin, as for the reset synchronizers
  assign clock_reset_request = test_mode ? ~clk_rst_n : ~(fast_ok_synced | slow_ok_synced);
  assign host_reset_request = host_reset_synced | clock_reset_request;

  always_ff @(posedge host_clk or negedge stopped_clear_n) begin
    if (!stopped_clear_n)
      host_hold <= 1'b1;
    else
      host_hold <= host_reset_request | host_rst;
  end

  always_ff @(posedge host_clk) begin
    host_rst <= host_reset_request & host_hold;
  end

  // register port reset
  pdma_reset_sync u_cfg_reset_sync (
    .clk(cfg_tree_clk),
    .reset_n(cfg_rst_n),
    .test_mode(test_mode),
    .reset(cfg_rst)
  );

endmodule
