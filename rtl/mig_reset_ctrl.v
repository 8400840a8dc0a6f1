// Reset sequencing

module mig_reset_ctrl (
  input  wire clk_core,
  input  wire clk_acq,
  input  wire clk_axi,
  input  wire rst_core_n,
  input  wire rst_acq_n,
  input  wire rst_axi_n,
  input  wire test_mode,
  output wire core_flag_n,
  output wire core_rst_n,
  output wire acq_flag_n,
  output wire acq_clear_n,
  output wire axi_flag_n,
  output wire axi_clear_n,
  output reg  axi_port_rst_n
);

  reg [3:0] axi_count;

  // Core reset, flag first and logic 16 cycles later
  mig_reset_sync u_core_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_flag_n)
  );

  mig_reset_delay #(
    .DEPTH(16)
  ) u_core_delay (
    .clk(clk_core),
    .flag_n(core_flag_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  // Acquisition reset, flag first and write side 4 cycles later
  mig_reset_sync u_acq_sync (
    .clk(clk_acq),
    .rst_in_n(rst_acq_n),
    .test_mode(test_mode),
    .rst_out_n(acq_flag_n)
  );

  mig_reset_delay #(
    .DEPTH(4)
  ) u_acq_delay (
    .clk(clk_acq),
    .flag_n(acq_flag_n),
    .test_mode(test_mode),
    .rst_n(acq_clear_n)
  );

  // AXI reset on the core clock, which also stops the divider
  mig_reset_sync u_axi_sync (
    .clk(clk_core),
    .rst_in_n(rst_axi_n),
    .test_mode(test_mode),
    .rst_out_n(axi_flag_n)
  );

  mig_reset_delay #(
    .DEPTH(16)
  ) u_axi_delay (
    .clk(clk_core),
    .flag_n(axi_flag_n),
    .test_mode(test_mode),
    .rst_n(axi_clear_n)
  );

  // Hold the register port for 16 divided clock edges after restart
  always @(posedge clk_axi or negedge axi_flag_n) begin
    if (!axi_flag_n) begin
      axi_count <= 4'd0;
      axi_port_rst_n <= 1'b0;
    end else if (!axi_port_rst_n) begin
      axi_count <= axi_count + 4'd1;
      if (axi_count == 4'd15) begin
        axi_port_rst_n <= 1'b1;
      end
    end
  end

endmodule
