// Test clock mux, select static in every mode
module pdma_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A(test_mode),
    .Y(functional_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(functional_clk),
    .A2(functional_select),
    .B1(test_clk),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
