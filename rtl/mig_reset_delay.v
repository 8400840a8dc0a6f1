// Delayed reset clear

module mig_reset_delay #(
  parameter DEPTH = 16
) (
  input  wire clk,
  input  wire enable,
  input  wire flag_n,
  input  wire test_mode,
  output wire rst_n
);

  reg [DEPTH-1:0] history;
  wire            held_n;

  // Record the synchronized flag
  always @(posedge clk) begin
    if (enable) begin
      history <= {history[DEPTH-2:0], flag_n};
    end
  end

  // Assert DEPTH enabled cycles after the flag and release with it
  sg13g2_or2_1 u_hold (
    .A(flag_n),
    .B(history[DEPTH-1]),
    .X(held_n)
  );

  // Bypass in test mode
  sg13g2_mux2_1 u_bypass (
    .A0(held_n),
    .A1(flag_n),
    .S(test_mode),
    .X(rst_n)
  );

endmodule
