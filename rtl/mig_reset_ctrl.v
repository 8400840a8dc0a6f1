// Reset sequencing

module mig_reset_ctrl (
  input  wire clk_core,
  input  wire clk_acq,
  input  wire clk_axi,
  input  wire rst_core_n,
  input  wire rst_acq_n,
  input  wire rst_axi_n,
  input  wire test_mode,
  input  wire axi_phase,
  output wire axi_update,
  output wire divider_rst_n,
  output wire core_flag_n,
  output reg  core_flag_axi_n,
  output wire core_rst_n,
  output wire acq_flag_n,
  output wire acq_clear_n,
  output wire axi_flag_n,
  output wire axi_clear_n,
  output wire axi_port_rst_n
);

  wire       axi_sync_n;
  reg        axi_flag_q;
  reg  [3:0] axi_reset_age;
  reg  [4:0] axi_count;
  reg        axi_port_q;
  reg        axi_port_out_q;
  reg        divider_running_q;
  wire       port_clear_n;
  reg        axi_rise_q;
  reg  [2:0] axi_inputs_q;
  wire [2:0] axi_inputs;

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
    .enable(1'b1),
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
    .enable(1'b1),
    .flag_n(acq_flag_n),
    .test_mode(test_mode),
    .rst_n(acq_clear_n)
  );

  // AXI reset on the core clock
  mig_reset_sync u_axi_sync (
    .clk(clk_core),
    .rst_in_n(rst_axi_n),
    .test_mode(test_mode),
    .rst_out_n(axi_sync_n)
  );

  // Hold the divider only while the core and AXI resets are both asserted.
  // The hold waits four cycles into the AXI reset, so that the port reset
  // register has taken the reset on a last clk_axi_int edge.
  always @(posedge clk_core) begin
    axi_reset_age <= {axi_reset_age[2:0], ~axi_sync_n};
  end

  assign divider_rst_n = core_flag_n | axi_sync_n | ~(&axi_reset_age);

  // Core-side signals that a clk_axi_int register samples change only where
  // clk_axi_int falls or is held. With a balanced tree the AXI flops take the
  // old value at a shared rising edge, and a zero-delay simulation would take
  // the new. Updates go on through the hold, so that the register file clear
  // is asserted when the divided clock starts after power-up.
  assign axi_update = axi_phase | ~divider_rst_n | test_mode;

  always @(posedge clk_core) begin
    if (axi_update) begin
      axi_flag_q <= axi_sync_n;
      core_flag_axi_n <= core_flag_n;
    end
  end

  // Bypass the alignment in test mode, so that the pin reaches the port reset
  sg13g2_mux2_1 u_axi_bypass (
    .A0(axi_flag_q),
    .A1(rst_axi_n),
    .S(test_mode),
    .X(axi_flag_n)
  );

  // Clear the register file 16 core cycles after the flag. The delay counts
  // aligned cycles, because a divider hold breaks the parity of a plain count.
  mig_reset_delay #(
    .DEPTH(8)
  ) u_axi_delay (
    .clk(clk_core),
    .enable(axi_update),
    .flag_n(axi_flag_n),
    .test_mode(test_mode),
    .rst_n(axi_clear_n)
  );

  // Count the clk_axi_int rises after the synchronized release on the core
  // side and raise the port request at the falling edge after the 15th. The
  // port register below launches it at the 16th rise.
  always @(posedge clk_core) begin
    if (!axi_sync_n) begin
      axi_count <= 5'd0;
    end else if (!axi_phase && axi_count != 5'd15) begin
      axi_count <= axi_count + 5'd1;
    end
  end

  always @(posedge clk_core) begin
    if (axi_update) begin
      axi_port_q <= axi_sync_n & (axi_count == 5'd15);
    end
  end

  // Clear the port register through a divider hold, when it sees no clock
  // edge, so that axi_rst_n is low from power-up. The clear comes from a
  // register, and from the pin in test mode so that scan controls it.
  always @(posedge clk_core) begin
    divider_running_q <= divider_rst_n;
  end

  sg13g2_mux2_1 u_port_clear_bypass (
    .A0(divider_running_q),
    .A1(rst_axi_n),
    .S(test_mode),
    .X(port_clear_n)
  );

  // Launch the port reset from the AXI domain, so that the port path starts
  // on clk_axi_int. Its input changes only where clk_axi_int falls.
  always @(posedge clk_axi or negedge port_clear_n) begin
    if (!port_clear_n) begin
      axi_port_out_q <= 1'b0;
    end else begin
      axi_port_out_q <= axi_port_q;
    end
  end

  // Bypass in test mode
  sg13g2_mux2_1 u_port_bypass (
    .A0(axi_port_out_q),
    .A1(rst_axi_n),
    .S(test_mode),
    .X(axi_port_rst_n)
  );

  // Simulation only: the checks below are judged once the reset has acted.
  // The register starts at zero and is set while the reset is asserted;
  // nothing else reads it, so synthesis removes it.
  reg checks_on = 1'b0;
  always @(posedge clk_core) begin
    if (!core_rst_n) checks_on <= 1'b1;
  end

  // Check that no core-side input of the AXI domain changes at a clk_axi_int rise
  assign axi_inputs = {core_flag_axi_n, axi_clear_n, axi_port_q};

  always @(posedge clk_core) begin
    axi_rise_q <= ~axi_phase & divider_rst_n & ~test_mode;
    axi_inputs_q <= axi_inputs;
  end

  always @(posedge clk_core) begin
    if (checks_on && core_rst_n && axi_rise_q) begin
      assert (axi_inputs === axi_inputs_q);
    end
  end

endmodule
