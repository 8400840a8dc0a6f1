// Power-up from an unknown state

module tb_reset_power_up;

  reg clk_core = 1'b0;
  reg clk_acq = 1'b0;
  always #4.1665 clk_core = ~clk_core;
  initial begin
    #3.3;
    forever #12.5 clk_acq = ~clk_acq;
  end

  reg          rst_core_n = 1'b0;
  reg          rst_acq_n = 1'b0;
  reg          rst_axi_n = 1'b0;
  wire         acq_ready;
  wire         img_valid;
  wire [63:0]  img_data;
  wire         img_last;
  wire         clk_axi;
  wire         axi_rst_n;
  wire         awready;
  wire         wready;
  wire         bvalid;
  wire [1:0]   bresp;
  wire         arready;
  wire         rvalid;
  wire [31:0]  rdata;
  wire [1:0]   rresp;
  wire         irq;
  wire [19:0]  scan_out;

  mig_engine dut (
    .clk_core(clk_core),
    .clk_acq(clk_acq),
    .rst_core_n(rst_core_n),
    .rst_acq_n(rst_acq_n),
    .rst_axi_n(rst_axi_n),
    .acq_valid(1'b0),
    .acq_ready(acq_ready),
    .acq_data(128'd0),
    .acq_first(1'b0),
    .acq_last(1'b0),
    .img_valid(img_valid),
    .img_ready(1'b1),
    .img_data(img_data),
    .img_last(img_last),
    .clk_axi(clk_axi),
    .axi_rst_n(axi_rst_n),
    .axi_awvalid(1'b0),
    .axi_awready(awready),
    .axi_awaddr(12'd0),
    .axi_wvalid(1'b0),
    .axi_wready(wready),
    .axi_wdata(32'd0),
    .axi_wstrb(4'hF),
    .axi_bvalid(bvalid),
    .axi_bready(1'b1),
    .axi_bresp(bresp),
    .axi_arvalid(1'b0),
    .axi_arready(arready),
    .axi_araddr(12'd0),
    .axi_rvalid(rvalid),
    .axi_rready(1'b1),
    .axi_rdata(rdata),
    .axi_rresp(rresp),
    .axi_irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  integer errors = 0;
  integer axi_edges = 0;
  integer released;

  always @(posedge clk_axi) begin
    axi_edges = axi_edges + 1;
  end

  // Compare the control outputs with their values after reset, unknown included
  task automatic check_outputs(input expected_rst, input expected_ready, input string what);
    if (clk_axi === 1'bx || axi_rst_n !== expected_rst || acq_ready !== expected_ready
        || img_valid !== 1'b0 || img_last !== 1'b0 || awready !== 1'b0 || wready !== 1'b0
        || bvalid !== 1'b0 || arready !== 1'b0 || rvalid !== 1'b0 || irq !== 1'b0) begin
      $display("ERROR: %s: clk_axi %b axi_rst_n %b acq_ready %b img_valid %b img_last %b", what,
               clk_axi, axi_rst_n, acq_ready, img_valid, img_last);
      $display("ERROR: %s: awready %b wready %b bvalid %b arready %b rvalid %b irq %b", what,
               awready, wready, bvalid, arready, rvalid, irq);
      errors = errors + 1;
    end
  endtask

  // Start the checks once the synchronizers hold known values, because a
  // random start state can look like any state for the first cycles
  initial begin
    $assertoff;
    #50;
    $asserton;
  end

  initial begin
    // Hold every reset for the minimum time
    #200;
    if (clk_axi !== 1'b0 || dut.u_clock_divider.divided !== 1'b0) begin
      $display("ERROR: divider not held low with both resets asserted: clk_axi %b", clk_axi);
      errors = errors + 1;
    end
    #200;
    rst_core_n = 1'b1;
    rst_acq_n = 1'b1;
    rst_axi_n = 1'b1;

    // Check the outputs a few clk_axi cycles after release and after the port opens
    released = axi_edges;
    wait (axi_edges - released == 4);
    #1;
    check_outputs(1'b0, 1'b0, "four clk_axi cycles after release");
    wait (axi_rst_n === 1'b1 || axi_edges - released > 24);
    $display("INFO: axi_rst_n rose at clk_axi edge %0d after the resets rose", axi_edges - released);
    if (axi_edges - released < 16 || axi_edges - released > 20) begin
      $display("ERROR: expected the 16th to 20th edge");
      errors = errors + 1;
    end
    #100;
    check_outputs(1'b1, 1'b1, "after the port opened");
    if (dut.u_axi_regs.ctrl !== 32'd0 || dut.u_axi_regs.scale_reg !== 32'h1FFF || dut.u_axi_regs.frames !== 16'd0) begin
      $display("ERROR: register file not cleared: CTRL %h SCALE %h frames %h", dut.u_axi_regs.ctrl,
               dut.u_axi_regs.scale_reg, dut.u_axi_regs.frames);
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("PASS tb_reset_power_up");
    end else begin
      $display("FAIL tb_reset_power_up: %0d errors", errors);
    end
    $finish;
  end

endmodule
