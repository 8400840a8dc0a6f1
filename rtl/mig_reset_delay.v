// Delayed reset clear

module mig_reset_delay #(
  parameter DEPTH = 16
) (
  input  wire clk,
  input  wire flag_n,
  input  wire test_mode,
  output wire rst_n
);

  reg [DEPTH-1:0] history;

  // Record the synchronized flag
  always @(posedge clk) begin
    history <= {history[DEPTH-2:0], flag_n};
  end

  // Assert DEPTH cycles after the flag and release with it
  assign rst_n = test_mode ? flag_n : (flag_n | history[DEPTH-1]);

endmodule
