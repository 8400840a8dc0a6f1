// Reset sequence bench

module tb_reset;

  reg clk_core = 1'b0;
  reg clk_acq = 1'b0;
  always #4.1665 clk_core = ~clk_core;
  initial begin
    #7.1;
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
  reg          awvalid = 1'b0;
  wire         awready;
  reg  [11:0]  awaddr = 12'd0;
  reg          wvalid = 1'b0;
  wire         wready;
  reg  [31:0]  wdata = 32'd0;
  wire         bvalid;
  wire [1:0]   bresp;
  reg          arvalid = 1'b0;
  wire         arready;
  reg  [11:0]  araddr = 12'd0;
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
    .axi_awvalid(awvalid),
    .axi_awready(awready),
    .axi_awaddr(awaddr),
    .axi_wvalid(wvalid),
    .axi_wready(wready),
    .axi_wdata(wdata),
    .axi_wstrb(4'hF),
    .axi_bvalid(bvalid),
    .axi_bready(1'b1),
    .axi_bresp(bresp),
    .axi_arvalid(arvalid),
    .axi_arready(arready),
    .axi_araddr(araddr),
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

  // No runt pulse on the divided clock: every high and low phase lasts at
  // least one core period, and only a hold with both resets is longer
  realtime last_edge = 0;
  realtime min_high = 1000;
  realtime min_low = 1000;
  realtime max_low = 0;
  integer axi_edges = 0;
  integer long_lows = 0;
  reg     hold_allowed = 1'b1;
  always @(clk_axi) begin
    if ($realtime > 100 && last_edge > 0) begin
      if (clk_axi === 1'b0 && $realtime - last_edge < min_high) begin
        min_high = $realtime - last_edge;
      end
      if (clk_axi === 1'b1 && $realtime - last_edge < min_low) begin
        min_low = $realtime - last_edge;
      end
      if (clk_axi === 1'b1 && $realtime - last_edge > max_low) begin
        max_low = $realtime - last_edge;
      end
      if (clk_axi === 1'b1 && $realtime - last_edge > 9.0) begin
        long_lows = long_lows + 1;
      end
      if ($realtime - last_edge < 8.3 || (clk_axi === 1'b0 && $realtime - last_edge > 8.4) || (!hold_allowed && $realtime - last_edge > 25.1)) begin
        $display("ERROR: clk_axi %s phase of %0.3f ns at %0t", clk_axi ? "low" : "high", $realtime - last_edge, $time);
        errors = errors + 1;
      end
    end
    if (clk_axi === 1'b1) begin
      axi_edges = axi_edges + 1;
    end
    last_edge = $realtime;
  end

  // Core-side inputs of clk_axi_int registers never change at its rising edge
  reg [5:0] core_side;
  integer   race_checks = 0;
  always @(negedge clk_core) begin
    core_side = {dut.u_axi_regs.core_flag_n, dut.u_axi_regs.core_busy, dut.u_axi_regs.done_toggle,
                 dut.u_axi_regs.abort_toggle, dut.u_axi_regs.clear_n, dut.u_reset_ctrl.axi_port_q};
  end

  always @(posedge dut.clk_axi_int) begin
    if ($realtime > 100) begin
      race_checks = race_checks + 1;
      if (core_side !== {dut.u_axi_regs.core_flag_n, dut.u_axi_regs.core_busy, dut.u_axi_regs.done_toggle,
                         dut.u_axi_regs.abort_toggle, dut.u_axi_regs.clear_n, dut.u_reset_ctrl.axi_port_q}) begin
        $display("ERROR: core-side input of the register file changed at a clk_axi_int rise at %0t", $time);
        errors = errors + 1;
      end
    end
  end

  // Register file clear, 16 core cycles after the flag, before the port opens
  integer core_cycles = 0;
  integer flag_cycle = 0;
  always @(posedge clk_core) begin
    core_cycles = core_cycles + 1;
  end

  always @(negedge dut.u_reset_ctrl.axi_flag_n) begin
    flag_cycle = core_cycles;
  end

  // A divider hold shortens the count, and the clear then waits for the clock
  always @(negedge dut.u_reset_ctrl.axi_clear_n) begin
    if ($realtime > 100 && !hold_allowed && core_cycles - flag_cycle != 16) begin
      $display("ERROR: register clear %0d core cycles after the AXI flag", core_cycles - flag_cycle);
      errors = errors + 1;
    end
  end

  always @(posedge axi_rst_n) begin
    if (dut.u_axi_regs.ctrl !== 32'd0 || dut.u_axi_regs.stolt[1] !== 32'd0 || dut.u_axi_regs.scale_reg !== 32'h1FFF) begin
      $display("ERROR: register file not cleared when axi_rst_n rose at %0t", $time);
      errors = errors + 1;
    end
  end

  // Ports stay closed while the logic behind them is in reset
  always @(posedge clk_core) begin
    if ((awready || wready || arready) && !axi_rst_n) begin
      $display("ERROR: register port ready in reset at %0t", $time);
      errors = errors + 1;
    end
    if (img_valid) begin
      $display("ERROR: img_valid without a frame at %0t", $time);
      errors = errors + 1;
    end
  end

  task automatic axi_write(input [11:0] addr, input [31:0] data);
    reg accepted;
    @(posedge clk_axi);
    #1;
    awvalid = 1'b1;
    wvalid = 1'b1;
    awaddr = addr;
    wdata = data;
    accepted = 1'b0;
    while (!accepted) begin
      accepted = awready;
      @(posedge clk_axi);
      #1;
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    while (!bvalid) begin
      @(posedge clk_axi);
      #1;
    end
  endtask

  task automatic expect_read(input [11:0] addr, input [31:0] value, input string what);
    reg accepted;
    @(posedge clk_axi);
    #1;
    arvalid = 1'b1;
    araddr = addr;
    accepted = 1'b0;
    while (!accepted) begin
      accepted = arready;
      @(posedge clk_axi);
      #1;
    end
    arvalid = 1'b0;
    while (!rvalid) begin
      @(posedge clk_axi);
      #1;
    end
    if (rdata !== value) begin
      $display("ERROR: %s reads %h, expected %h", what, rdata, value);
      errors = errors + 1;
    end
  endtask

  // clk_axi rising edges at the ports from the release of rst_axi_n until the
  // port opens, counted with the edge that launches axi_rst_n
  task automatic check_port_release(input string what);
    integer cycles;
    integer released;
    released = axi_edges;
    wait (axi_rst_n === 1'b1);
    cycles = axi_edges - released;
    $display("INFO: %s: axi_rst_n rose at clk_axi edge %0d after rst_axi_n rose", what, cycles);
    if (cycles < 16 || cycles > 20) begin
      $display("ERROR: %s: expected the 16th to 20th edge", what);
      errors = errors + 1;
    end
  endtask

  // axi_rst_n falls within six core cycles of rst_axi_n, with the clock held or
  // not. Power-up is left out, because the held clock never loads the port
  // register there and a four-state simulation shows it unknown.
  realtime axi_reset_fall = 0;
  always @(negedge rst_axi_n) begin
    axi_reset_fall = $realtime;
  end

  always @(posedge clk_core) begin
    if ($realtime > 600 && !rst_axi_n && $realtime - axi_reset_fall > 6.0 * 8.333 && axi_rst_n !== 1'b0) begin
      $display("ERROR: axi_rst_n %b %0.3f ns after rst_axi_n fell", axi_rst_n, $realtime - axi_reset_fall);
      errors = errors + 1;
    end
  end

  // axi_rst_n changes only at a rising edge of clk_axi, which launches it
  realtime last_rise = 0;
  integer  port_changes = 0;
  always @(posedge clk_axi) begin
    last_rise = $realtime;
  end

  always @(axi_rst_n) begin
    if ($realtime > 100) begin
      port_changes = port_changes + 1;
      if ($realtime != last_rise) begin
        $display("ERROR: axi_rst_n changed at %0t, %0.3f ns after the last clk_axi rise", $time, $realtime - last_rise);
        errors = errors + 1;
      end
    end
  end

  task automatic check_acq_ready(input expected, input string what);
    if (acq_ready !== expected) begin
      $display("ERROR: %s: acq_ready %b", what, acq_ready);
      errors = errors + 1;
    end
  endtask

  integer edges;

  initial begin
    // Power-up with every reset low, the divider held
    #100;
    edges = axi_edges;
    #100;
    if (clk_axi !== 1'b0 || axi_edges != edges) begin
      $display("ERROR: power-up: clk_axi %b with %0d edges in 100 ns", clk_axi, axi_edges - edges);
      errors = errors + 1;
    end
    check_acq_ready(1'b0, "power-up");
    #300;
    rst_core_n = 1'b1;
    rst_acq_n = 1'b1;
    rst_axi_n = 1'b1;
    check_port_release("power-up");
    hold_allowed = 1'b0;
    #200;
    check_acq_ready(1'b1, "after power-up");
    axi_write(12'h000, 32'h0000_0040);
    axi_write(12'h108, 32'h1234_5678);

    // Core reset alone
    #13;
    rst_core_n = 1'b0;
    #100;
    edges = axi_edges;
    check_acq_ready(1'b0, "core reset");
    expect_read(12'h000, 32'h0000_0040, "CTRL during core reset");
    #300;
    if (axi_edges - edges < 20 || axi_rst_n !== 1'b1) begin
      $display("ERROR: core reset stopped the register port (%0d edges)", axi_edges - edges);
      errors = errors + 1;
    end
    rst_core_n = 1'b1;
    #200;
    check_acq_ready(1'b1, "after core reset");
    expect_read(12'h108, 32'h1234_5678, "STOLT[1] after core reset");
    expect_read(12'h008, 32'h0000_0000, "STATUS after an idle core reset");

    // Acquisition reset alone
    #7;
    rst_acq_n = 1'b0;
    #150;
    check_acq_ready(1'b0, "acquisition reset");
    #300;
    rst_acq_n = 1'b1;
    #300;
    check_acq_ready(1'b1, "after acquisition reset");
    expect_read(12'h000, 32'h0000_0040, "CTRL after acquisition reset");

    // AXI reset alone, the divided clock runs on, no transfer taken
    #3;
    long_lows = 0;
    rst_axi_n = 1'b0;
    #50;
    edges = axi_edges;
    if (axi_rst_n !== 1'b0) begin
      $display("ERROR: axi_rst_n high during the AXI reset");
      errors = errors + 1;
    end
    awvalid = 1'b1;
    wvalid = 1'b1;
    awaddr = 12'h000;
    wdata = 32'h0000_0011;
    arvalid = 1'b1;
    araddr = 12'h014;
    #400;
    $display("INFO: AXI reset: %0d clk_axi edges in 400 ns, %0d long low phase of %0.3f ns", axi_edges - edges, long_lows, max_low);
    if (axi_edges - edges < 20 || long_lows != 0) begin
      $display("ERROR: clk_axi did not run on through the AXI reset");
      errors = errors + 1;
    end
    check_acq_ready(1'b1, "AXI reset");
    rst_axi_n = 1'b1;
    check_port_release("AXI reset");
    if (bvalid || rvalid) begin
      $display("ERROR: transfer taken during the AXI reset");
      errors = errors + 1;
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    expect_read(12'h000, 32'h0000_0000, "CTRL after AXI reset");
    expect_read(12'h004, 32'h0000_1FFF, "SCALE after AXI reset");
    expect_read(12'h108, 32'h0000_0000, "STOLT[1] after AXI reset");

    // Core and AXI resets together, the divider is held low until one ends
    axi_write(12'h000, 32'h0000_0040);
    #5;
    long_lows = 0;
    hold_allowed = 1'b1;
    rst_core_n = 1'b0;
    #40;
    rst_axi_n = 1'b0;
    #100;
    edges = axi_edges;
    #300;
    if (clk_axi !== 1'b0 || axi_edges != edges) begin
      $display("ERROR: clk_axi %b with %0d edges while both resets are asserted", clk_axi, axi_edges - edges);
      errors = errors + 1;
    end
    rst_core_n = 1'b1;
    #200;
    $display("INFO: core and AXI reset: %0d clk_axi edges in 200 ns after the core reset ended, %0d long low phase", axi_edges - edges, long_lows);
    if (axi_edges - edges < 10 || long_lows != 1) begin
      $display("ERROR: clk_axi did not run on after the core reset ended");
      errors = errors + 1;
    end
    if (axi_rst_n !== 1'b0) begin
      $display("ERROR: axi_rst_n high during the AXI reset");
      errors = errors + 1;
    end
    hold_allowed = 1'b0;
    #3;
    rst_axi_n = 1'b1;
    check_port_release("core and AXI reset");
    #100;
    check_acq_ready(1'b1, "after core and AXI reset");
    expect_read(12'h000, 32'h0000_0000, "CTRL after core and AXI reset");

    $display("INFO: clk_axi phases: high at least %0.3f ns, low at least %0.3f ns, longest low %0.3f ns", min_high, min_low, max_low);
    $display("INFO: %0d clk_axi_int rises with no core-side change of a register file input", race_checks);
    $display("INFO: %0d changes of axi_rst_n, each at a clk_axi rise", port_changes);
    if (errors == 0) begin
      $display("PASS tb_reset");
    end else begin
      $display("FAIL tb_reset: %0d errors", errors);
    end
    $finish;
  end

endmodule
