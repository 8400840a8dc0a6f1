// Acquisition FIFO

module mig_acq_fifo (
  input  wire         clk_acq,
  input  wire         acq_flag_n,
  input  wire         acq_clear_n,
  input  wire         acq_valid,
  output wire         acq_ready,
  input  wire [127:0] acq_data,
  input  wire         acq_first,
  input  wire         acq_last,
  input  wire         scan_en,

  input  wire         clk_core,
  input  wire         core_flag_n,
  input  wire         core_rst_n,
  output wire         rd_valid,
  output wire [127:0] rd_data,
  output wire         rd_first,
  output wire         rd_last,
  input  wire         rd_pop,
  output wire         acq_down
);

  reg  [129:0] entries [0:7];

  reg  [3:0]   write_bin;
  reg  [3:0]   write_gray;
  wire [3:0]   write_next;
  wire [3:0]   read_gray_acq;
  wire         core_block_acq;
  wire         full;
  wire         push;

  reg  [3:0]   read_bin;
  reg  [3:0]   read_gray;
  wire [3:0]   read_next;
  wire [3:0]   write_gray_core;
  wire         acq_up_core;
  reg          read_enable;
  wire         empty;
  reg          core_block;

  // Write side
  mig_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_core_block_sync (
    .clk(clk_acq),
    .rst_n(acq_clear_n),
    .d(core_block),
    .q(core_block_acq)
  );

  mig_sync #(
    .WIDTH(4),
    .RESET_VALUE(4'd0)
  ) u_read_pointer_sync (
    .clk(clk_acq),
    .rst_n(acq_clear_n),
    .d(read_gray),
    .q(read_gray_acq)
  );

  assign full = write_gray == {~read_gray_acq[3:2], read_gray_acq[1:0]};
  assign acq_ready = acq_flag_n & ~core_block_acq & ~full;
  assign push = acq_valid & acq_ready;
  assign write_next = write_bin + 4'd1;

  always @(posedge clk_acq or negedge acq_clear_n) begin
    if (!acq_clear_n) begin
      write_bin <= 4'd0;
      write_gray <= 4'd0;
    end else if (core_block_acq) begin
      write_bin <= 4'd0;
      write_gray <= 4'd0;
    end else if (push) begin
      write_bin <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Clock each entry only on its own write
  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
      wire entry_clk;

      mig_clock_gate u_clock_gate (
        .clk(clk_acq),
        .enable(push & (write_bin[2:0] == entry)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        entries[entry] <= {acq_first, acq_last, acq_data};
      end
    end
  endgenerate

  // Read side
  mig_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_acq_flag_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(acq_flag_n),
    .q(acq_up_core)
  );

  mig_sync #(
    .WIDTH(4),
    .RESET_VALUE(4'd0)
  ) u_write_pointer_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(write_gray),
    .q(write_gray_core)
  );

  // Stop reading at the core flag, before the logic is cleared
  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= core_flag_n & acq_up_core;
    end
  end

  assign empty = read_gray == write_gray_core;
  assign rd_valid = read_enable & ~empty;
  assign read_next = read_bin + 4'd1;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_bin <= 4'd0;
      read_gray <= 4'd0;
    end else if (!acq_up_core) begin
      read_bin <= 4'd0;
      read_gray <= 4'd0;
    end else if (rd_pop) begin
      read_bin <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  assign rd_first = entries[read_bin[2:0]][129];
  assign rd_last = entries[read_bin[2:0]][128];
  assign rd_data = entries[read_bin[2:0]][127:0];

  // Block the write side while the core is in reset or flushing
  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_block <= 1'b1;
    end else begin
      core_block <= ~core_flag_n | ~acq_up_core;
    end
  end

  assign acq_down = ~acq_up_core;

  // Simulation only: the checks below are judged once the reset has acted.
  // The register starts at zero and is set while the reset is asserted;
  // nothing else reads it, so synthesis removes it.
  reg checks_on = 1'b0;
  always @(posedge clk_acq) begin
    if (!acq_clear_n) checks_on <= 1'b1;
  end

  // Checks
  always @(posedge clk_acq) begin
    if (checks_on && acq_clear_n) begin
      assert (!(push && full));
    end
  end

  always @(posedge clk_core) begin
    if (core_rst_n) begin
      assert (!(rd_pop && !rd_valid));
    end
  end

endmodule
