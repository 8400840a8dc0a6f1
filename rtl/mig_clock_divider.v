// AXI clock divider

module mig_clock_divider (
  input  wire clk_core,
  input  wire rst_n,
  output wire clk_axi_int,
  output wire clk_axi,
  output reg  axi_phase
);

  reg divided;

  // Reset synchronously so that a high phase is never cut short
  always @(posedge clk_core) begin
    if (!rst_n) begin
      divided <= 1'b0;
    end else begin
      divided <= ~divided;
    end
  end

  // Keep a copy of the phase for the core side, high in the core cycle that
  // ends with a falling edge of clk_axi_int. It takes the divider's own next
  // state, so it tracks the divider from any start value.
  always @(posedge clk_core) begin
    if (!rst_n) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= ~divided;
    end
  end

  assign clk_axi_int = divided;

  // Forward through a kit cell that the generated clock can name
  sg13g2_buf_8 u_forward (
    .A(divided),
    .X(clk_axi)
  );

endmodule
