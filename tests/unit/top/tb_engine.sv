// Engine bench with slice models

module tb_engine;

  reg clk_core = 1'b0;
  reg clk_acq = 1'b0;
  always #4.1665 clk_core = ~clk_core;
  initial begin
    #5.3;
    forever #12.5 clk_acq = ~clk_acq;
  end

  reg          rst_core_n = 1'b0;
  reg          rst_acq_n = 1'b0;
  reg          rst_axi_n = 1'b0;
  reg          acq_valid = 1'b0;
  wire         acq_ready;
  reg  [127:0] acq_data = 128'd0;
  reg          acq_first = 1'b0;
  reg          acq_last = 1'b0;
  wire         img_valid;
  reg          img_ready = 1'b0;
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
    .acq_valid(acq_valid),
    .acq_ready(acq_ready),
    .acq_data(acq_data),
    .acq_first(acq_first),
    .acq_last(acq_last),
    .img_valid(img_valid),
    .img_ready(img_ready),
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

  // Register port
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

  task automatic axi_read(input [11:0] addr, output [31:0] data);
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
    data = rdata;
  endtask

  task automatic expect_read(input [11:0] addr, input [31:0] value, input string what);
    reg [31:0] data;
    axi_read(addr, data);
    if (data !== value) begin
      $display("ERROR: %s reads %h, expected %h", what, data, value);
      errors = errors + 1;
    end
  endtask

  // Acquisition link, one angle of 2048 beats at random valid
  // The link is driven 1 ns after the clk_acq rise. The FIFO entries sit behind
  // clock gates, and in the simulator a gate's latch can take an enable input that
  // the bench changes at the gate's own clock edge.
  task automatic send_angle(input integer angle, input integer first_frame, input integer bad_beat);
    integer b;
    integer e;
    integer w;
    for (b = 0; b < 2048; b = b + 1) begin
      e = b >> 5;
      w = 2 * (b % 32);
      @(posedge clk_acq);
      while ($urandom_range(9) == 0) begin
        acq_valid <= #1 1'b0;
        @(posedge clk_acq);
      end
      acq_valid <= #1 1'b1;
      acq_first <= #1 (first_frame != 0) && b == 0;
      acq_last <= #1 b == 2047 || b == bad_beat;
      acq_data <= #1 {16'hBEEF, angle[7:0], 2'b00, e[5:0], 22'd0, w[9:0] + 10'd1,
                   16'hBEEF, angle[7:0], 2'b00, e[5:0], 22'd0, w[9:0]};
      @(posedge clk_acq);
      while (!acq_ready) begin
        @(posedge clk_acq);
      end
      acq_valid <= #1 1'b0;
    end
  endtask

  // Beats with acq_first on the first only, outside any frame
  task automatic send_loose(input integer count, input integer with_first);
    integer b;
    for (b = 0; b < count; b = b + 1) begin
      @(posedge clk_acq);
      acq_valid <= #1 1'b1;
      acq_first <= #1 with_first != 0 && b == 0;
      acq_last <= #1 1'b0;
      acq_data <= #1 128'd0;
      @(posedge clk_acq);
      while (!acq_ready) begin
        @(posedge clk_acq);
      end
      acq_valid <= #1 1'b0;
    end
  endtask

  // Program the angle entries, SCALE and interrupts, as after an AXI reset
  task automatic program_registers;
    integer n;
    axi_write(12'h010, 32'h3);
    axi_write(12'h004, 32'h1ABC);
    for (n = 0; n < 16; n = n + 1) begin
      axi_write(12'h100 + 8 * n, {params_of(n)[47:32], params_of(n)[63:48]});
      axi_write(12'h104 + 8 * n, {params_of(n)[15:0], params_of(n)[31:16]});
    end
  endtask

  // Core-side inputs of clk_axi_int registers never change at its rising edge
  reg [5:0] core_side;
  integer   race_checks = 0;
  always @(negedge clk_core) begin
    core_side = {dut.u_axi_regs.core_flag_n, dut.u_axi_regs.core_busy, dut.u_axi_regs.done_toggle,
                 dut.u_axi_regs.abort_toggle, dut.u_axi_regs.clear_n, dut.u_axi_regs.port_rst_n};
  end

  always @(posedge dut.clk_axi_int) begin
    if ($realtime > 100) begin
      race_checks = race_checks + 1;
      if (core_side !== {dut.u_axi_regs.core_flag_n, dut.u_axi_regs.core_busy, dut.u_axi_regs.done_toggle,
                         dut.u_axi_regs.abort_toggle, dut.u_axi_regs.clear_n, dut.u_axi_regs.port_rst_n}) begin
        $display("ERROR: core-side input of the register file changed at a clk_axi_int rise at %0t", $time);
        errors = errors + 1;
      end
    end
  end

  // Ungated copies of the clock-gated register groups
  // Each copy follows the group's own load rule on the free-running clock and
  // is compared at the falling edge, so a gate enable that misses a load shows
  // as a mismatch. Entries are compared once the copy has written them.
  reg  [129:0] fifo_copy [0:7];
  reg  [7:0]   fifo_known = 8'd0;
  reg  [64:0]  buffer_copy [0:15];
  reg  [15:0]  buffer_known = 16'd0;
  reg  [1:0]   slice_copy;
  reg  [1:0]   bank_copy;
  reg  [8:0]   addr_copy;
  reg          request_known = 1'b0;
  reg  [63:0]  image_copy;
  reg          image_known = 1'b0;
  reg  [31:0]  stolt_copy [0:15];
  reg  [31:0]  phase_copy [0:15];
  reg  [31:0]  ctrl_copy;
  reg  [31:0]  scale_copy;
  reg  [1:0]   irq_enable_copy;
  reg          config_known = 1'b0;
  reg  [31:0]  rdata_copy;
  reg          rdata_known = 1'b0;
  integer      gate_checks = 0;
  integer      gate_errors = 0;
  integer      closed_cycles [0:3];
  integer      core_cycles = 0;
  integer      acq_cycles = 0;
  integer      axi_cycles = 0;
  wire [31:0]  strobe_mask = {{8{dut.u_axi_regs.axi_wstrb[3]}}, {8{dut.u_axi_regs.axi_wstrb[2]}},
                              {8{dut.u_axi_regs.axi_wstrb[1]}}, {8{dut.u_axi_regs.axi_wstrb[0]}}};

  initial begin
    for (int g = 0; g < 4; g++) begin
      closed_cycles[g] = 0;
    end
  end

  task automatic gate_mismatch(input string group, input integer index);
    if (gate_errors < 10) begin
      $display("ERROR: gated %s %0d differs from its ungated copy at %0t", group, index, $time);
    end
    gate_errors = gate_errors + 1;
  endtask

  // Load the acquisition FIFO copy
  always @(posedge dut.clk_acq_domain) begin
    if (dut.u_acq_fifo.push) begin
      fifo_copy[dut.u_acq_fifo.write_bin[2:0]] <= {dut.u_acq_fifo.acq_first, dut.u_acq_fifo.acq_last,
                                                   dut.u_acq_fifo.acq_data};
      fifo_known[dut.u_acq_fifo.write_bin[2:0]] <= 1'b1;
    end
  end

  // Load the image reader copies
  always @(posedge clk_core) begin
    if (dut.u_image_reader.rsp_valid) begin
      buffer_copy[dut.u_image_reader.buffer_write[3:0]] <= {dut.u_image_reader.returned == 12'd4095,
                                                            dut.u_image_reader.rsp_data};
      buffer_known[dut.u_image_reader.buffer_write[3:0]] <= 1'b1;
    end
    if (dut.u_image_reader.issue) begin
      slice_copy <= dut.u_image_reader.word[1:0];
      bank_copy <= {1'b1, dut.u_image_reader.column[0] ^ dut.u_image_reader.column[1] ^ dut.u_image_reader.word[2]};
      addr_copy <= {dut.u_image_reader.column[5:2], dut.u_image_reader.word[5:2], dut.u_image_reader.column[1]};
      request_known <= 1'b1;
    end
    if (dut.u_image_reader.advance) begin
      image_copy <= buffer_copy[dut.u_image_reader.buffer_read[3:0]][63:0];
      image_known <= 1'b1;
    end
  end

  // Load the register file copies
  always @(posedge dut.clk_axi_domain) begin
    if (!dut.u_axi_regs.clear_n) begin
      for (int n = 0; n < 16; n++) begin
        stolt_copy[n] <= 32'd0;
        phase_copy[n] <= 32'd0;
      end
      ctrl_copy <= 32'd0;
      scale_copy <= 32'h00001FFF;
      irq_enable_copy <= 2'b00;
      config_known <= 1'b1;
    end else if (dut.u_axi_regs.write_fire) begin
      if (dut.u_axi_regs.write_table && dut.u_axi_regs.write_word[0]) begin
        phase_copy[dut.u_axi_regs.write_entry] <= (phase_copy[dut.u_axi_regs.write_entry] & ~strobe_mask)
                                                  | (dut.u_axi_regs.axi_wdata & strobe_mask);
      end
      if (dut.u_axi_regs.write_table && !dut.u_axi_regs.write_word[0]) begin
        stolt_copy[dut.u_axi_regs.write_entry] <= (stolt_copy[dut.u_axi_regs.write_entry] & ~strobe_mask)
                                                  | (dut.u_axi_regs.axi_wdata & strobe_mask);
      end
      if (dut.u_axi_regs.write_word == 10'h000) begin
        ctrl_copy <= ((ctrl_copy & ~strobe_mask) | (dut.u_axi_regs.axi_wdata & strobe_mask)) & 32'h000000F1;
      end
      if (dut.u_axi_regs.write_word == 10'h001) begin
        scale_copy <= ((scale_copy & ~strobe_mask) | (dut.u_axi_regs.axi_wdata & strobe_mask)) & 32'h00001FFF;
      end
      if (dut.u_axi_regs.write_word == 10'h004 && dut.u_axi_regs.axi_wstrb[0]) begin
        irq_enable_copy <= dut.u_axi_regs.axi_wdata[1:0];
      end
    end
    if (dut.u_axi_regs.read_fire) begin
      rdata_copy <= dut.u_axi_regs.read_value;
      rdata_known <= 1'b1;
    end
  end

  // Compare the gated groups with their copies and count closed gates
  always @(negedge dut.clk_acq_domain) begin
    acq_cycles = acq_cycles + 1;
    for (int n = 0; n < 8; n++) begin
      if (fifo_known[n]) begin
        gate_checks = gate_checks + 1;
        if (dut.u_acq_fifo.entries[n] !== fifo_copy[n]) begin
          gate_mismatch("FIFO entry", n);
        end
      end
    end
    if (dut.u_acq_fifo.g_entry[0].u_clock_gate.enable !== 1'b1) begin
      closed_cycles[0] = closed_cycles[0] + 1;
    end
  end

  always @(negedge clk_core) begin
    core_cycles = core_cycles + 1;
    for (int n = 0; n < 16; n++) begin
      if (buffer_known[n]) begin
        gate_checks = gate_checks + 1;
        if (dut.u_image_reader.buffer[n] !== buffer_copy[n]) begin
          gate_mismatch("image buffer entry", n);
        end
      end
    end
    if (request_known) begin
      gate_checks = gate_checks + 1;
      if ({dut.u_image_reader.rd_slice, dut.u_image_reader.rd_bank, dut.u_image_reader.rd_addr}
          !== {slice_copy, bank_copy, addr_copy}) begin
        gate_mismatch("image request register", 0);
      end
    end
    if (image_known) begin
      gate_checks = gate_checks + 1;
      if (dut.u_image_reader.img_data !== image_copy) begin
        gate_mismatch("image data register", 0);
      end
    end
    if (dut.u_image_reader.u_output_gate.enable !== 1'b1) begin
      closed_cycles[1] = closed_cycles[1] + 1;
    end
  end

  always @(negedge dut.clk_axi_domain) begin
    axi_cycles = axi_cycles + 1;
    if (config_known) begin
      for (int n = 0; n < 16; n++) begin
        gate_checks = gate_checks + 1;
        if (dut.u_axi_regs.stolt[n] !== stolt_copy[n] || dut.u_axi_regs.phase[n] !== phase_copy[n]) begin
          gate_mismatch("angle entry", n);
        end
      end
      gate_checks = gate_checks + 1;
      if ({dut.u_axi_regs.ctrl, dut.u_axi_regs.scale_reg, dut.u_axi_regs.irq_enable}
          !== {ctrl_copy, scale_copy, irq_enable_copy}) begin
        gate_mismatch("configuration register", 0);
      end
    end
    if (rdata_known) begin
      gate_checks = gate_checks + 1;
      if (dut.u_axi_regs.axi_rdata !== rdata_copy) begin
        gate_mismatch("read data register", 0);
      end
    end
    if (dut.u_axi_regs.u_table_gate.enable !== 1'b1) begin
      closed_cycles[2] = closed_cycles[2] + 1;
    end
    if (dut.u_axi_regs.u_access_gate.enable !== 1'b1) begin
      closed_cycles[3] = closed_cycles[3] + 1;
    end
  end

  // The engine is busy and takes no frame while any slice step runs
  always @(posedge clk_core) begin
    if (rst_core_n && dut.core_rst_n && dut.u_sequencer.engine_idle
        && (dut.u_slice0.busy != 0 || dut.u_slice1.busy != 0 || dut.u_slice2.busy != 0 || dut.u_slice3.busy != 0)) begin
      $display("ERROR: sequencer idle while a slice step runs at %0t", $time);
      errors = errors + 1;
    end
  end

  // Accumulator pattern read back as the image
  function automatic [63:0] pattern(input integer slice, input integer q);
    pattern = {8'h1C, slice[7:0], 16'h0000, 22'd0, q[9:0]} ^ {q[15:0], 48'd0};
  endfunction

  task automatic preload;
    integer s;
    integer q;
    for (q = 0; q < 1024; q = q + 1) begin
      dut.u_slice0.memory[{1'b1, q[0] ^ q[1] ^ q[2], q[9:1]}] = pattern(0, q);
      dut.u_slice1.memory[{1'b1, q[0] ^ q[1] ^ q[2], q[9:1]}] = pattern(1, q);
      dut.u_slice2.memory[{1'b1, q[0] ^ q[1] ^ q[2], q[9:1]}] = pattern(2, q);
      dut.u_slice3.memory[{1'b1, q[0] ^ q[1] ^ q[2], q[9:1]}] = pattern(3, q);
    end
  endtask

  // Image checker with random back-pressure
  integer image_beats = 0;
  integer frames_seen = 0;
  always @(posedge clk_core) begin
    img_ready <= $urandom_range(3) != 0;
    if (img_valid && img_ready) begin
      integer x;
      integer zz;
      integer m;
      integer slice;
      integer q;
      x = image_beats >> 6;
      zz = image_beats % 64;
      m = 0;
      for (int i = 0; i < 6; i++) begin
        m = m | (((zz >> i) & 1) << (5 - i));
      end
      slice = m % 4;
      q = 64 * (x >> 2) + 4 * (m >> 2) + (x % 4);
      if (img_data !== pattern(slice, q)) begin
        $display("ERROR: image beat %0d is %h, expected %h", image_beats, img_data, pattern(slice, q));
        errors = errors + 1;
      end
      if (img_last != (image_beats == 4095)) begin
        $display("ERROR: img_last on beat %0d", image_beats);
        errors = errors + 1;
      end
      image_beats = image_beats + 1;
      if (img_last) begin
        frames_seen = frames_seen + 1;
        image_beats = 0;
      end
    end
  end

  // Expected command words of a frame
  reg [63:0] expected [0:255];
  integer expected_count = 0;

  task automatic expect_command(input [2:0] op, input first, input array, input [6:0] scale, input [63:0] params);
    expected[expected_count] = params ^ {first, array, scale, 52'd0, op};
    expected_count = expected_count + 1;
  endtask

  function automatic [63:0] params_of(input integer angle);
    params_of = {16'h0100 + angle[15:0], 16'h0200 + angle[15:0], 16'h3000 + angle[15:0], 16'h0040 + angle[15:0]};
  endfunction

  task automatic expect_frame(input integer angles, input [12:0] scale);
    integer a;
    for (a = 0; a < angles; a = a + 1) begin
      expect_command(3'd1, a == 0, 1'b0, 7'd0, params_of(a));
      expect_command(3'd2, 1'b0, 1'b0, 7'd0, 64'd0);
      expect_command(3'd3, 1'b0, 1'b0, 7'd0, 64'd0);
      expect_command(3'd2, 1'b0, 1'b0, 7'd0, 64'd0);
      expect_command(3'd4, a == 0, 1'b0, 7'd0, params_of(a));
    end
    expect_command(3'd5, 1'b0, 1'b0, scale[6:0], 64'd0);
    expect_command(3'd2, 1'b0, 1'b1, 7'd0, 64'd0);
    expect_command(3'd6, 1'b0, 1'b0, {1'b0, scale[12:7]}, 64'd0);
  endtask

  task automatic check_commands;
    integer n;
    if (dut.u_slice2.command_count != expected_count) begin
      $display("ERROR: %0d commands, expected %0d", dut.u_slice2.command_count, expected_count);
      errors = errors + 1;
    end
    for (n = 0; n < expected_count && n < dut.u_slice2.command_count; n = n + 1) begin
      if (dut.u_slice2.commands[n] !== expected[n]) begin
        $display("ERROR: command %0d is %h, expected %h", n, dut.u_slice2.commands[n], expected[n]);
        errors = errors + 1;
      end
    end
  endtask

  integer a;
  integer t0;
  reg [31:0] value;

  initial begin
    #600;
    rst_core_n = 1'b1;
    rst_acq_n = 1'b1;
    rst_axi_n = 1'b1;
    wait (axi_rst_n);
    #100;
    $display("INFO: register port out of reset at %0t", $time);

    axi_write(12'h010, 32'h3);
    axi_write(12'h004, 32'h1ABC);
    for (a = 0; a < 16; a = a + 1) begin
      axi_write(12'h100 + 8 * a, {params_of(a)[47:32], params_of(a)[63:48]});
      axi_write(12'h104 + 8 * a, {params_of(a)[15:0], params_of(a)[31:16]});
    end
    axi_write(12'h000, 32'h0000_0011);
    preload();

    // Two-angle frame
    expect_frame(2, 13'h1ABC);
    t0 = $time;
    send_angle(0, 1, -1);
    send_angle(1, 0, -1);
    wait (frames_seen == 1);
    $display("INFO: two-angle frame done after %0d ns", ($time - t0));
    #500;
    check_commands();
    expect_read(12'h008, 32'h0000_0100, "STATUS after one frame");
    expect_read(12'h00C, 32'h0000_0001, "IRQ_STATUS after one frame");
    if (!irq) begin
      $display("ERROR: irq low after the frame");
      errors = errors + 1;
    end
    axi_write(12'h00C, 32'h3);

    // Misplaced acq_last in angle 0 aborts while the slices load
    expect_command(3'd1, 1'b1, 1'b0, 7'd0, params_of(0));
    expect_command(3'd0, 1'b0, 1'b0, 7'd0, 64'd0);
    send_angle(0, 1, 700);
    #2000;
    expect_read(12'h008, 32'h0000_0102, "STATUS after a link error");
    expect_read(12'h00C, 32'h0000_0002, "IRQ_STATUS after a link error");
    axi_write(12'h00C, 32'h3);

    // One-angle frame after the abort
    axi_write(12'h000, 32'h0000_0001);
    expect_frame(1, 13'h1ABC);
    send_angle(0, 1, -1);
    wait (frames_seen == 2);
    #500;
    check_commands();
    expect_read(12'h008, 32'h0000_0200, "STATUS after the second frame");

    // Beats outside a frame are dropped with no flag, also one with acq_first
    // while CTRL.ENABLE is clear
    axi_write(12'h00C, 32'h3);
    axi_write(12'h000, 32'h0000_0000);
    send_loose(40, 0);
    send_loose(40, 1);
    #2000;
    if (dut.u_acq_fifo.rd_valid || dut.u_sequencer.state != 0) begin
      $display("ERROR: beats outside a frame were not dropped");
      errors = errors + 1;
    end
    expect_read(12'h008, 32'h0000_0200, "STATUS after dropped beats");
    expect_read(12'h00C, 32'h0000_0000, "IRQ_STATUS after dropped beats");
    check_commands();

    // AXI reset in the load aborts without a record
    axi_write(12'h000, 32'h0000_0001);
    expect_command(3'd1, 1'b1, 1'b0, 7'd0, params_of(0));
    expect_command(3'd0, 1'b0, 1'b0, 7'd0, 64'd0);
    fork
      send_angle(0, 1, -1);
      begin
        wait (dut.u_slice0.busy == -1 && dut.u_slice0.loads > 300);
        rst_axi_n = 1'b0;
        #500;
        rst_axi_n = 1'b1;
      end
    join
    wait (axi_rst_n);
    #100;
    #2000;
    check_commands();
    expect_read(12'h008, 32'h0000_0000, "STATUS after an AXI reset in a load");
    expect_read(12'h00C, 32'h0000_0000, "IRQ_STATUS after an AXI reset in a load");
    if (frames_seen != 2) begin
      $display("ERROR: image sent for a frame aborted by an AXI reset");
      errors = errors + 1;
    end
    program_registers();
    axi_write(12'h000, 32'h0000_0001);

    // AXI reset after the last acq_last, the frame completes and is counted
    expect_frame(1, 13'h1ABC);
    fork
      send_angle(0, 1, -1);
      begin
        wait (dut.u_sequencer.loaded);
        rst_axi_n = 1'b0;
        #500;
        rst_axi_n = 1'b1;
      end
    join
    wait (axi_rst_n);
    #100;
    program_registers();
    wait (frames_seen == 3);
    #500;
    check_commands();
    expect_read(12'h008, 32'h0000_0100, "STATUS after an AXI reset in the tail");
    expect_read(12'h00C, 32'h0000_0001, "IRQ_STATUS after an AXI reset in the tail");
    axi_write(12'h00C, 32'h3);

    // Acquisition reset after the last acq_last, the frame completes
    axi_write(12'h000, 32'h0000_0001);
    expect_frame(1, 13'h1ABC);
    send_angle(0, 1, -1);
    wait (dut.u_sequencer.loaded);
    rst_acq_n = 1'b0;
    #500;
    rst_acq_n = 1'b1;
    wait (frames_seen == 4);
    #500;
    check_commands();
    expect_read(12'h008, 32'h0000_0200, "STATUS after an acquisition reset in the tail");
    expect_read(12'h00C, 32'h0000_0001, "IRQ_STATUS after an acquisition reset in the tail");
    axi_write(12'h00C, 32'h3);

    // Core reset in the image ends it without img_last
    expect_frame(1, 13'h1ABC);
    send_angle(0, 1, -1);
    wait (image_beats == 1000);
    rst_core_n = 1'b0;
    #200;
    if (img_valid) begin
      $display("ERROR: img_valid high in a core reset");
      errors = errors + 1;
    end
    #300;
    rst_core_n = 1'b1;
    #2000;
    if (frames_seen != 4 || image_beats < 1000 || image_beats > 1020) begin
      $display("ERROR: image went on after a core reset (%0d beats, %0d frames)", image_beats, frames_seen);
      errors = errors + 1;
    end
    $display("INFO: core reset ended the image after %0d beats", image_beats);
    image_beats = 0;
    check_commands();
    expect_read(12'h008, 32'h0000_0202, "STATUS after a core reset in the image");
    expect_read(12'h00C, 32'h0000_0002, "IRQ_STATUS after a core reset in the image");
    axi_write(12'h00C, 32'h3);

    // Core reset in a load, then the next frame
    expect_command(3'd1, 1'b1, 1'b0, 7'd0, params_of(0));
    fork
      send_angle(0, 1, -1);
      begin
        wait (dut.u_slice0.busy == -1 && dut.u_slice0.loads > 300);
        rst_core_n = 1'b0;
      end
    join_any
    disable fork;
    @(posedge clk_acq);
    acq_valid <= #1 1'b0;
    #100;
    expect_frame(1, 13'h1ABC);
    #400;
    rst_core_n = 1'b1;
    wait (acq_ready);
    send_angle(0, 1, -1);
    wait (frames_seen == 5);
    #500;
    check_commands();
    expect_read(12'h008, 32'h0000_0302, "STATUS after a frame that follows a core reset in a load");
    axi_write(12'h00C, 32'h3);

    // Slice command rules at the ports
    $display("INFO: slice 0 took its first load word %0d cycles after LOAD_TT at least, ABORT %0d cycles after its last load word at least",
             dut.u_slice0.min_load_lead, dut.u_slice0.min_abort_lag);
    $display("INFO: %0d race checks at clk_axi_int rises", race_checks);
    $display("INFO: %0d gated register comparisons, %0d mismatches", gate_checks, gate_errors);
    $display("INFO: gates closed: FIFO entry 0 %0d of %0d acq cycles, image output %0d of %0d core cycles",
             closed_cycles[0], acq_cycles, closed_cycles[1], core_cycles);
    $display("INFO: gates closed: angle table %0d and register access %0d of %0d AXI cycles",
             closed_cycles[2], closed_cycles[3], axi_cycles);
    if (gate_errors != 0 || fifo_known != 8'hFF || buffer_known != 16'hFFFF || !image_known || !rdata_known) begin
      $display("ERROR: gated registers differ from their ungated copies or were never compared");
      errors = errors + 1;
    end
    if (dut.u_slice0.min_load_lead < 4 || dut.u_slice0.aborts != 2 || dut.u_slice0.min_abort_lag < 4) begin
      $display("ERROR: slice command timing");
      errors = errors + 1;
    end
    if (dut.u_slice0.rule_errors + dut.u_slice1.rule_errors + dut.u_slice2.rule_errors + dut.u_slice3.rule_errors != 0) begin
      $display("ERROR: slice models saw command rule violations");
      errors = errors + 1;
    end
    // Every command gave one done, but for the load that the core reset cut
    if (dut.u_slice2.dones != dut.u_slice2.command_count - dut.u_slice2.aborts - 1) begin
      $display("ERROR: slice 2 gave %0d done strobes for %0d commands and %0d ABORTs", dut.u_slice2.dones,
               dut.u_slice2.command_count, dut.u_slice2.aborts);
      errors = errors + 1;
    end

    if (dut.u_slice0.load_errors + dut.u_slice1.load_errors + dut.u_slice2.load_errors + dut.u_slice3.load_errors != 0) begin
      $display("ERROR: slice models saw bad loads or commands");
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("PASS tb_engine");
    end else begin
      $display("FAIL tb_engine: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_engine: timeout");
    $finish;
  end

endmodule
