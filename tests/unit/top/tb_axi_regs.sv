// Register file bench

module tb_axi_regs;

  reg clk = 1'b0;
  always #8.3335 clk = ~clk;

  reg         clear_n = 1'b0;
  reg         port_rst_n = 1'b0;
  reg         awvalid = 1'b0;
  wire        awready;
  reg  [11:0] awaddr = 12'd0;
  reg         wvalid = 1'b0;
  wire        wready;
  reg  [31:0] wdata = 32'd0;
  reg  [3:0]  wstrb = 4'hF;
  wire        bvalid;
  reg         bready = 1'b1;
  wire [1:0]  bresp;
  reg         arvalid = 1'b0;
  wire        arready;
  reg  [11:0] araddr = 12'd0;
  wire        rvalid;
  reg         rready = 1'b1;
  wire [31:0] rdata;
  wire [1:0]  rresp;
  wire        irq;
  wire        ctrl_enable;
  wire [3:0]  ctrl_angles;
  wire [12:0] scale;
  reg  [3:0]  angle_index = 4'd0;
  wire [31:0] angle_stolt;
  wire [31:0] angle_phase;
  reg         core_flag_n = 1'b1;
  reg         core_busy = 1'b0;
  reg         done_toggle = 1'b0;
  reg         abort_toggle = 1'b0;

  mig_axi_regs dut (
    .clk(clk),
    .clear_n(clear_n),
    .port_rst_n(port_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .axi_awvalid(awvalid),
    .axi_awready(awready),
    .axi_awaddr(awaddr),
    .axi_wvalid(wvalid),
    .axi_wready(wready),
    .axi_wdata(wdata),
    .axi_wstrb(wstrb),
    .axi_bvalid(bvalid),
    .axi_bready(bready),
    .axi_bresp(bresp),
    .axi_arvalid(arvalid),
    .axi_arready(arready),
    .axi_araddr(araddr),
    .axi_rvalid(rvalid),
    .axi_rready(rready),
    .axi_rdata(rdata),
    .axi_rresp(rresp),
    .axi_irq(irq),
    .ctrl_enable(ctrl_enable),
    .ctrl_angles(ctrl_angles),
    .scale(scale),
    .angle_index(angle_index),
    .angle_stolt(angle_stolt),
    .angle_phase(angle_phase),
    .core_flag_n(core_flag_n),
    .core_busy(core_busy),
    .done_toggle(done_toggle),
    .abort_toggle(abort_toggle)
  );

  integer errors = 0;

  task automatic step;
    @(posedge clk);
    #1;
  endtask

  task automatic axi_write(input [11:0] addr, input [31:0] data, input [3:0] strobe);
    integer wait_cycles;
    awvalid = 1'b1;
    wvalid = 1'b1;
    awaddr = addr;
    wdata = data;
    wstrb = strobe;
    wait_cycles = 0;
    while (!(awready && wready)) begin
      step();
      wait_cycles = wait_cycles + 1;
      if (wait_cycles > 50) begin
        $display("ERROR: write to %h never accepted", addr);
        errors = errors + 1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
    end
    step();
    awvalid = 1'b0;
    wvalid = 1'b0;
    while (!bvalid) begin
      step();
    end
    if (bresp != 2'b00) begin
      $display("ERROR: write response %b", bresp);
      errors = errors + 1;
    end
    step();
  endtask

  task automatic axi_read(input [11:0] addr, output [31:0] data);
    integer wait_cycles;
    arvalid = 1'b1;
    araddr = addr;
    wait_cycles = 0;
    while (!arready) begin
      step();
      wait_cycles = wait_cycles + 1;
      if (wait_cycles > 50) begin
        $display("ERROR: read of %h never accepted", addr);
        errors = errors + 1;
        arvalid = 1'b0;
        data = 32'hX;
        return;
      end
    end
    step();
    arvalid = 1'b0;
    while (!rvalid) begin
      step();
    end
    data = rdata;
    if (rresp != 2'b00) begin
      $display("ERROR: read response %b", rresp);
      errors = errors + 1;
    end
    step();
  endtask

  task automatic expect_read(input [11:0] addr, input [31:0] value, input string what);
    reg [31:0] data;
    axi_read(addr, data);
    if (data !== value) begin
      $display("ERROR: %s at %h reads %h, expected %h", what, addr, data, value);
      errors = errors + 1;
    end
  endtask

  reg [31:0] value;
  integer n;

  initial begin
    repeat (3) step();
    clear_n = 1'b1;

    // Nothing accepted before the port leaves reset
    awvalid = 1'b1;
    wvalid = 1'b1;
    arvalid = 1'b1;
    awaddr = 12'h000;
    wdata = 32'hFFFF_FFFF;
    repeat (5) begin
      step();
      if (awready || wready || arready) begin
        $display("ERROR: transfer accepted in reset");
        errors = errors + 1;
      end
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    port_rst_n = 1'b1;
    step();

    // Reset values
    expect_read(12'h000, 32'h0000_0000, "CTRL reset");
    expect_read(12'h004, 32'h0000_1FFF, "SCALE reset");
    expect_read(12'h008, 32'h0000_0000, "STATUS reset");
    expect_read(12'h00C, 32'h0000_0000, "IRQ_STATUS reset");
    expect_read(12'h010, 32'h0000_0000, "IRQ_ENABLE reset");
    expect_read(12'h014, 32'h4D49_4701, "ID");
    expect_read(12'h100, 32'h0000_0000, "STOLT[0] reset");
    expect_read(12'h018, 32'h0000_0000, "unmapped");
    expect_read(12'h800, 32'h0000_0000, "unmapped");

    // Fields and strobes
    axi_write(12'h000, 32'hFFFF_FFFF, 4'hF);
    expect_read(12'h000, 32'h0000_00F1, "CTRL fields");
    if (!ctrl_enable || ctrl_angles != 4'hF) begin
      $display("ERROR: CTRL outputs");
      errors = errors + 1;
    end
    axi_write(12'h000, 32'h0000_0030, 4'h1);
    expect_read(12'h000, 32'h0000_0030, "CTRL write");
    axi_write(12'h004, 32'h0000_0000, 4'h2);
    expect_read(12'h004, 32'h0000_00FF, "SCALE byte 1 strobe");
    axi_write(12'h004, 32'h0000_1234, 4'hF);
    if (scale != 13'h1234) begin
      $display("ERROR: scale output %h", scale);
      errors = errors + 1;
    end
    for (n = 0; n < 16; n = n + 1) begin
      axi_write(12'h100 + 8 * n, 32'h1000_0000 * (n % 8) + 32'h0001_0001 * n + 32'h0000_0100, 4'hF);
      axi_write(12'h104 + 8 * n, 32'hA5A5_0000 + n, 4'hF);
    end
    for (n = 0; n < 16; n = n + 1) begin
      expect_read(12'h100 + 8 * n, 32'h1000_0000 * (n % 8) + 32'h0001_0001 * n + 32'h0000_0100, "STOLT");
      expect_read(12'h104 + 8 * n, 32'hA5A5_0000 + n, "PHASE");
      angle_index = n[3:0];
      #1;
      if (angle_stolt != 32'h1000_0000 * (n % 8) + 32'h0001_0001 * n + 32'h0000_0100 || angle_phase != 32'hA5A5_0000 + n) begin
        $display("ERROR: angle entry %0d output", n);
        errors = errors + 1;
      end
    end
    axi_write(12'h108, 32'h0000_BEEF, 4'h3);
    expect_read(12'h108, 32'h1001_BEEF, "STOLT[1] half strobe");
    axi_write(12'h014, 32'h0, 4'hF);
    expect_read(12'h014, 32'h4D49_4701, "ID after write");
    axi_write(12'h008, 32'hFFFF_FFFF, 4'hF);
    expect_read(12'h008, 32'h0000_0000, "STATUS after write");

    // Frame done and abort events
    axi_write(12'h010, 32'h0000_0003, 4'hF);
    core_busy = 1'b1;
    step();
    expect_read(12'h008, 32'h0000_0001, "STATUS busy");
    done_toggle = ~done_toggle;
    core_busy = 1'b0;
    repeat (2) step();
    expect_read(12'h008, 32'h0000_0100, "STATUS one frame");
    expect_read(12'h00C, 32'h0000_0001, "IRQ_STATUS done");
    if (!irq) begin
      $display("ERROR: irq low with done pending");
      errors = errors + 1;
    end
    axi_write(12'h00C, 32'h0000_0001, 4'hF);
    expect_read(12'h00C, 32'h0000_0000, "IRQ_STATUS cleared");
    if (irq) begin
      $display("ERROR: irq high after clear");
      errors = errors + 1;
    end
    abort_toggle = ~abort_toggle;
    repeat (2) step();
    expect_read(12'h008, 32'h0000_0102, "STATUS abort");

    // A clear in the cycle of a new event leaves the bit set
    awvalid = 1'b1;
    wvalid = 1'b1;
    awaddr = 12'h00C;
    wdata = 32'h0000_0003;
    wstrb = 4'hF;
    while (!awready) begin
      step();
    end
    done_toggle = ~done_toggle;
    step();
    awvalid = 1'b0;
    wvalid = 1'b0;
    repeat (3) step();
    expect_read(12'h00C, 32'h0000_0001, "event against clear");
    expect_read(12'h008, 32'h0000_0200, "STATUS two frames");

    // Read and write of one register together return the old value
    awvalid = 1'b1;
    wvalid = 1'b1;
    awaddr = 12'h110;
    wdata = 32'h7777_7777;
    arvalid = 1'b1;
    araddr = 12'h110;
    while (!(awready && arready)) begin
      step();
    end
    step();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    while (!rvalid) begin
      step();
    end
    if (rdata !== 32'h2002_0102) begin
      $display("ERROR: read with write returned %h", rdata);
      errors = errors + 1;
    end
    repeat (3) step();
    expect_read(12'h110, 32'h7777_7777, "write after joint access");

    // Core reset in a frame records an abort, counts survive
    axi_write(12'h00C, 32'h0000_0003, 4'hF);
    core_busy = 1'b1;
    step();
    core_flag_n = 1'b0;
    repeat (3) step();
    core_busy = 1'b0;
    done_toggle = 1'b0;
    abort_toggle = 1'b0;
    repeat (10) step();
    core_flag_n = 1'b1;
    repeat (3) step();
    expect_read(12'h00C, 32'h0000_0002, "abort on core reset");
    expect_read(12'h008, 32'h0000_0202, "STATUS after core reset");
    expect_read(12'h110, 32'h7777_7777, "contents after core reset");

    // Register clear restores reset values
    clear_n = 1'b0;
    port_rst_n = 1'b0;
    step();
    clear_n = 1'b1;
    port_rst_n = 1'b1;
    step();
    expect_read(12'h008, 32'h0000_0000, "STATUS after clear");
    expect_read(12'h004, 32'h0000_1FFF, "SCALE after clear");
    expect_read(12'h110, 32'h0000_0000, "STOLT[2] after clear");

    if (errors == 0) begin
      $display("PASS tb_axi_regs");
    end else begin
      $display("FAIL tb_axi_regs: %0d errors", errors);
    end
    $finish;
  end

endmodule
