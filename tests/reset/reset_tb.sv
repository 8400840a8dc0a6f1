// Power-up reset bench
`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real ACQ_PERIOD_NS = 25.0;
  localparam real ACQ_PHASE_NS = 3.1;
  localparam real RESET_NS = 400.0;
  localparam real RUN_AFTER_NS = 3000.0;
  localparam int OUTPUTS = 11;

  logic clk_core = 1'b0;
  logic clk_acq = 1'b0;
  logic rst_core_n;
  logic rst_acq_n;
  logic rst_axi_n;
  logic acq_ready;
  logic img_valid;
  logic [63:0] img_data;
  logic img_last;
  logic clk_axi;
  logic axi_rst_n;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_irq;
  logic [19:0] scan_out;

  mig_engine dut (
    .clk_core    (clk_core),
    .clk_acq     (clk_acq),
    .rst_core_n  (rst_core_n),
    .rst_acq_n   (rst_acq_n),
    .rst_axi_n   (rst_axi_n),
    .acq_valid   (1'b0),
    .acq_ready   (acq_ready),
    .acq_data    (128'd0),
    .acq_first   (1'b0),
    .acq_last    (1'b0),
    .img_valid   (img_valid),
    .img_ready   (1'b1),
    .img_data    (img_data),
    .img_last    (img_last),
    .clk_axi     (clk_axi),
    .axi_rst_n   (axi_rst_n),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (12'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (12'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_irq     (axi_irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  // Clocks
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(ACQ_PHASE_NS);
    forever #(ACQ_PERIOD_NS / 2.0) clk_acq = ~clk_acq;
  end

  // Control outputs under watch
  wire [OUTPUTS-1:0] watched = {acq_ready, img_valid, img_last, clk_axi, axi_rst_n, axi_awready,
                                axi_wready, axi_bvalid, axi_arready, axi_rvalid, axi_irq};
  string names [OUTPUTS] = '{"axi_irq", "axi_rvalid", "axi_arready", "axi_bvalid", "axi_wready",
                             "axi_awready", "axi_rst_n", "clk_axi", "img_last", "img_valid", "acq_ready"};

  realtime known_since [OUTPUTS];
  realtime state_known_since = -1.0;
  realtime release_time;
  realtime axi_rst_rise = -1.0;
  int unknown_after_release [OUTPUTS];
  int state_unknown_after_release = 0;
  int samples = 0;
  bit released = 1'b0;

  // Sample every output twice a core cycle, since clk_axi changes on the rising edge
  task automatic sample();
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(watched[index])) begin
        known_since[index] = -1.0;
        if (released) unknown_after_release[index]++;
      end else if (known_since[index] < 0.0) begin
        known_since[index] = $realtime;
      end
    end
`ifndef NETLIST
    if ($isunknown(dut.u_sequencer.state)) begin
      state_known_since = -1.0;
      if (released) state_unknown_after_release++;
    end else if (state_known_since < 0.0) begin
      state_known_since = $realtime;
    end
`endif
    if (released) samples++;
  endtask

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      known_since[index] = -1.0;
      unknown_after_release[index] = 0;
    end
    forever begin
      #(CORE_PERIOD_NS / 4.0);
      sample();
      #(CORE_PERIOD_NS / 4.0);
    end
  end

  always @(posedge axi_rst_n) if (released && axi_rst_rise < 0.0) axi_rst_rise = $realtime;

  // Power-up
  initial begin
    int failures;
    rst_core_n = 1'b0;
    rst_acq_n = 1'b0;
    rst_axi_n = 1'b0;
`ifdef AXI_RESET_HIGH
    rst_axi_n = 1'b1;
    $display("reset: rst_axi_n held high through power-up");
`endif
    $display("reset: resets asserted from an unknown start for %0.1f ns", RESET_NS);
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_acq_n = 1'b1;
    rst_axi_n = 1'b1;
    release_time = $realtime;
    released = 1'b1;
    $display("reset: resets released at %0.3f ns", release_time);

    #(RUN_AFTER_NS / 2.0);
    $display("reset: %0.3f ns after release", $realtime - release_time);
    #(RUN_AFTER_NS / 2.0);

    // Report each output
    failures = 0;
    for (int index = OUTPUTS - 1; index >= 0; index--) begin
      if (unknown_after_release[index] != 0) begin
        failures++;
        $display("reset: FAIL %-12s unknown in %0d of %0d samples after release, %s", names[index],
                 unknown_after_release[index], samples,
                 known_since[index] < 0.0 ? "still unknown at the end" :
                     $sformatf("known from %0.3f ns", known_since[index]));
      end else begin
        $display("reset: pass %-12s known from %0.3f ns", names[index], known_since[index]);
      end
    end
`ifndef NETLIST
    if (state_unknown_after_release != 0) begin
      failures++;
      $display("reset: FAIL sequencer state unknown in %0d of %0d samples after release",
               state_unknown_after_release, samples);
    end else begin
      $display("reset: pass sequencer   known from %0.3f ns", state_known_since);
    end
`else
    $display("reset: sequencer state not checked in a netlist");
`endif
    if (axi_rst_rise < 0.0) $display("reset: note axi_rst_n never rose after release");
    else $display("reset: note axi_rst_n rose %0.3f ns after release", axi_rst_rise - release_time);

    if (failures != 0) begin
      $display("RESET FAIL: %0d signals unknown after release", failures);
      $fatal(1, "unknown control outputs after reset");
    end
    $display("RESET PASS: %0d outputs known over %0.1f ns after release", OUTPUTS, RUN_AFTER_NS);
    $finish(0);
  end

endmodule
