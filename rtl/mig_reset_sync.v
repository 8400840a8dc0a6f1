// Reset synchronizer

module mig_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  wire rst_sync_n;

  // Synchronize assertion and release alike, so the flops carry no reset
  mig_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_in_n),
    .q(rst_sync_n)
  );

  // Bypass in test mode through one cell, so the reset cannot glitch
  sg13g2_mux2_1 u_bypass (
    .A0(rst_sync_n),
    .A1(rst_in_n),
    .S(test_mode),
    .X(rst_out_n)
  );

endmodule
