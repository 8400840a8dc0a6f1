// Test clock multiplexer

module mig_clock_mux (
  input  wire clk_func,
  input  wire clk_test,
  input  wire test_mode,
  output wire clk_out
);

  sg13g2_mux2_1 u_mux (
    .A0(clk_func),
    .A1(clk_test),
    .S(test_mode),
    .X(clk_out)
  );

endmodule
