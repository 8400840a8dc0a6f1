// AXI4-Lite register file

module mig_axi_regs (
  input  wire        clk,
  input  wire        clear_n,
  input  wire        port_rst_n,
  input  wire        scan_en,
  input  wire        test_mode,

  input  wire        axi_awvalid,
  output reg         axi_awready,
  input  wire [11:0] axi_awaddr,
  input  wire        axi_wvalid,
  output wire        axi_wready,
  input  wire [31:0] axi_wdata,
  input  wire [3:0]  axi_wstrb,
  output reg         axi_bvalid,
  input  wire        axi_bready,
  output wire [1:0]  axi_bresp,
  input  wire        axi_arvalid,
  output reg         axi_arready,
  input  wire [11:0] axi_araddr,
  output reg         axi_rvalid,
  input  wire        axi_rready,
  output reg  [31:0] axi_rdata,
  output wire [1:0]  axi_rresp,
  output reg         axi_irq,

  output wire        ctrl_enable,
  output wire [3:0]  ctrl_angles,
  output wire [12:0] scale,
  input  wire [3:0]  angle_index,
  output wire [31:0] angle_stolt,
  output wire [31:0] angle_phase,

  input  wire        core_flag_n,
  input  wire        core_busy,
  input  wire        done_toggle,
  input  wire        abort_toggle,
  input  wire        angle_toggle,
  input  wire        begin_toggle
);

  localparam [31:0] ID_VALUE = 32'h4D494703;

  reg  [31:0] ctrl;
  reg  [31:0] scale_reg;
  reg  [2:0]  irq_status;
  reg  [2:0]  irq_enable;
  reg  [15:0] frames;
  reg  [4:0]  angles_taken;
  reg  [31:0] stolt [0:15];
  reg  [31:0] phase [0:15];

  reg         settled;
  reg         core_up;
  reg         busy_seen;
  reg         done_seen;
  reg         abort_seen;
  reg         angle_seen;
  reg         begin_seen;

  wire        write_fire = axi_awready & axi_awvalid & axi_wvalid;
  wire        read_fire = axi_arready & axi_arvalid;
  wire [31:0] strobe_mask = {{8{axi_wstrb[3]}}, {8{axi_wstrb[2]}}, {8{axi_wstrb[1]}}, {8{axi_wstrb[0]}}};
  wire [9:0]  write_word = axi_awaddr[11:2];
  wire [9:0]  read_word = axi_araddr[11:2];
  wire        write_table = write_fire & (write_word[9:5] == 5'b00010);
  wire [3:0]  write_entry = write_word[4:1];

  // The core is cleared 16 cycles after its reset flag, so the copies that
  // come with the flag's first edge were made before the clear and their
  // events stand, and the reset's abort takes the busy copied with the flag,
  // which a frame whose img_last went before has already lowered. In test
  // mode the reset bypass clears the core with the flag, so those copies are
  // dropped and the abort takes the busy seen before the flag.
  wire        flag_first = core_up & ~core_flag_n;
  wire        core_events = settled & (core_flag_n | (core_up & ~test_mode));
  wire        busy_before = test_mode ? busy_seen : core_busy;
  wire        done_event = core_events & (done_toggle != done_seen);
  wire        abort_event = core_events & (abort_toggle != abort_seen);
  wire        reset_event = settled & flag_first & busy_before;
  wire        angle_event = core_events & (angle_toggle != angle_seen);
  wire        begin_event = core_events & (begin_toggle != begin_seen);
  wire [2:0]  irq_set = {angle_event, abort_event | reset_event, done_event};
  wire [2:0]  irq_clear = (write_fire && write_word == 10'h003 && axi_wstrb[0]) ? axi_wdata[2:0] : 3'b000;
  wire        enable_write = write_fire && write_word == 10'h004 && axi_wstrb[0];
  wire [2:0]  irq_enable_next = enable_write ? axi_wdata[2:0] : irq_enable;
  reg  [31:0] read_value;
  wire        table_clk;
  wire        access_clk;
  integer     n;
  integer     b;

  // Clock the angle table only on its clear and its writes
  mig_clock_gate u_table_gate (
    .clk(clk),
    .enable(~clear_n | write_table),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  // Clock the configuration and read data registers only on a clear or an access
  mig_clock_gate u_access_gate (
    .clk(clk),
    .enable(~clear_n | write_fire | read_fire),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  assign axi_wready = axi_awready;
  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  assign ctrl_enable = ctrl[0];
  assign ctrl_angles = ctrl[7:4];
  assign scale = scale_reg[12:0];
  assign angle_stolt = stolt[angle_index];
  assign angle_phase = phase[angle_index];

  // Write channel, address and data together and one response at a time
  always @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      axi_awready <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      axi_awready <= axi_awvalid & axi_wvalid & ~axi_awready & ~axi_bvalid;
      if (write_fire) begin
        axi_bvalid <= 1'b1;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // Read channel, one read at a time
  always @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      axi_arready <= axi_arvalid & ~axi_arready & ~axi_rvalid;
      if (read_fire) begin
        axi_rvalid <= 1'b1;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  always @(*) begin
    read_value = 32'd0;
    case (read_word)
      10'h000: read_value = {24'd0, ctrl[7:4], 3'd0, ctrl[0]};
      10'h001: read_value = {19'd0, scale_reg[12:0]};
      10'h002: read_value = {3'd0, angles_taken, frames, 6'd0, irq_status[1], busy_seen};
      10'h003: read_value = {29'd0, irq_status};
      10'h004: read_value = {29'd0, irq_enable};
      10'h005: read_value = ID_VALUE;
      default: begin
        if (read_word[9:5] == 5'b00010) begin
          read_value = read_word[0] ? phase[read_word[4:1]] : stolt[read_word[4:1]];
        end
      end
    endcase
  end

  always @(posedge access_clk) begin
    if (read_fire) begin
      axi_rdata <= read_value;
    end
  end

  // Configuration registers
  // The clear is synchronous, because the divided clock runs through the
  // whole AXI reset.
  always @(posedge access_clk) begin
    if (!clear_n) begin
      ctrl <= 32'd0;
      scale_reg <= 32'h00001FFF;
      irq_enable <= 3'b000;
    end else if (write_fire) begin
      if (write_word == 10'h000) begin
        ctrl <= ((ctrl & ~strobe_mask) | (axi_wdata & strobe_mask)) & 32'h000000F1;
      end
      if (write_word == 10'h001) begin
        scale_reg <= ((scale_reg & ~strobe_mask) | (axi_wdata & strobe_mask)) & 32'h00001FFF;
      end
      if (enable_write) begin
        irq_enable <= axi_wdata[2:0];
      end
    end
  end

  always @(posedge table_clk) begin
    if (!clear_n) begin
      for (n = 0; n < 16; n = n + 1) begin
        stolt[n] <= 32'd0;
        phase[n] <= 32'd0;
      end
    end else if (write_table) begin
      for (b = 0; b < 4; b = b + 1) begin
        if (axi_wstrb[b] && write_word[0]) begin
          phase[write_entry][8*b +: 8] <= axi_wdata[8*b +: 8];
        end
        if (axi_wstrb[b] && !write_word[0]) begin
          stolt[write_entry][8*b +: 8] <= axi_wdata[8*b +: 8];
        end
      end
    end
  end

  // Core events, sampled directly because the core side changes them only
  // where the divided clock falls
  always @(posedge clk) begin
    if (!clear_n) begin
      settled <= 1'b0;
      core_up <= 1'b0;
      busy_seen <= 1'b0;
      done_seen <= 1'b0;
      abort_seen <= 1'b0;
      angle_seen <= 1'b0;
      begin_seen <= 1'b0;
    end else begin
      settled <= 1'b1;
      core_up <= core_flag_n;
      busy_seen <= core_busy & core_flag_n;
      done_seen <= done_toggle;
      abort_seen <= abort_toggle;
      angle_seen <= angle_toggle;
      begin_seen <= begin_toggle;
    end
  end

  // Status, interrupt and frame count, an event wins over a clear
  always @(posedge clk) begin
    if (!clear_n) begin
      irq_status <= 3'b000;
      frames <= 16'd0;
      axi_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (done_event) begin
        frames <= frames + 16'd1;
      end
      axi_irq <= |(((irq_status & ~irq_clear) | irq_set) & irq_enable_next);
    end
  end

  // Angles taken in the current frame, 0 to 16, counted modulo 32
  always @(posedge clk) begin
    if (!clear_n) begin
      angles_taken <= 5'd0;
    end else if (begin_event) begin
      angles_taken <= 5'd0;
    end else if (angle_event) begin
      angles_taken <= angles_taken + 5'd1;
    end
  end

  // Simulation only: the checks below are judged once the reset has acted.
  // The register starts at zero and is set while the reset is asserted;
  // nothing else reads it, so synthesis removes it.
  reg checks_on = 1'b0;
  always @(posedge clk) begin
    if (!port_rst_n) checks_on <= 1'b1;
  end

  // Checks
  always @(posedge clk) begin
    if (checks_on && port_rst_n) begin
      assert (!(axi_arready && axi_rvalid));
      assert (!(axi_awready && axi_bvalid));
      assert (!(write_fire && !(axi_awvalid && axi_wvalid)));
    end
  end

endmodule
