// Acquisition FIFO bench across the 40 and 120 MHz clocks

module tb_acq_fifo;

  reg clk_core = 1'b0;
  reg clk_acq = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_acq_n = 1'b0;
  always #4.1665 clk_core = ~clk_core;
  initial begin
    #3.7;
    forever #12.5 clk_acq = ~clk_acq;
  end

  wire core_flag_n;
  wire core_rst_n;
  wire acq_flag_n;
  wire acq_clear_n;
  wire axi_flag_n;
  wire axi_clear_n;
  wire axi_port_rst_n;

  mig_reset_ctrl u_reset (
    .clk_core(clk_core),
    .clk_acq(clk_acq),
    .rst_core_n(rst_core_n),
    .rst_acq_n(rst_acq_n),
    .rst_axi_n(1'b1),
    .test_mode(1'b0),
    .axi_phase(1'b0),
    .axi_update(),
    .divider_rst_n(),
    .core_flag_n(core_flag_n),
    .core_flag_axi_n(),
    .core_rst_n(core_rst_n),
    .acq_flag_n(acq_flag_n),
    .acq_clear_n(acq_clear_n),
    .axi_flag_n(axi_flag_n),
    .axi_clear_n(axi_clear_n),
    .axi_port_rst_n(axi_port_rst_n)
  );

  reg          acq_valid = 1'b0;
  wire         acq_ready;
  reg  [127:0] acq_data = 128'd0;
  reg          acq_first = 1'b0;
  reg          acq_last = 1'b0;
  wire         rd_valid;
  wire [127:0] rd_data;
  wire         rd_first;
  wire         rd_last;
  reg          rd_pop = 1'b0;
  wire         acq_down;

  mig_acq_fifo dut (
    .clk_acq(clk_acq),
    .acq_flag_n(acq_flag_n),
    .acq_clear_n(acq_clear_n),
    .acq_valid(acq_valid),
    .acq_ready(acq_ready),
    .acq_data(acq_data),
    .acq_first(acq_first),
    .acq_last(acq_last),
    .scan_en(1'b0),
    .clk_core(clk_core),
    .core_flag_n(core_flag_n),
    .core_rst_n(core_rst_n),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_first(rd_first),
    .rd_last(rd_last),
    .rd_pop(rd_pop),
    .acq_down(acq_down)
  );

  integer errors = 0;
  integer written = 0;
  integer read = 0;
  integer epoch = 0;
  integer epoch_first = 0;
  integer last_read = -1;
  integer fresh = 1;
  integer valid_percent = 90;
  integer ready_percent = 50;
  integer full_cycles = 0;
  integer seed = 1;

  // One random stream for the bench, seeded by +seed=N
  function automatic integer pick(input integer range);
    pick = {$random(seed)} % range;
  endfunction

  // Writer: sequence numbers with random valid
  always @(posedge clk_acq) begin
    if (acq_valid && acq_ready) begin
      written <= written + 1;
    end
    if (!rst_acq_n || !rst_core_n) begin
      acq_valid <= 1'b0;
    end else if (!acq_valid || acq_ready) begin
      acq_valid <= (pick(100) < valid_percent);
      acq_data <= {epoch[31:0], 32'hCAFE0000, pick(32'h7FFF_FFFF), (acq_valid && acq_ready) ? written + 1 : written};
      acq_first <= ((acq_valid && acq_ready) ? written + 1 : written) % 5 == 0;
      acq_last <= ((acq_valid && acq_ready) ? written + 1 : written) % 7 == 0;
    end
    if (acq_valid && !acq_ready && acq_flag_n && !acq_down) begin
      full_cycles <= full_cycles + 1;
    end
  end

  // Reader: random pops, beats in order and unbroken within an epoch
  reg pop_wish = 1'b0;
  always @(posedge clk_core) begin
    pop_wish <= pick(100) < ready_percent;
  end
  always @(*) begin
    rd_pop = rd_valid & pop_wish;
  end

  always @(posedge clk_core) begin
    if (rd_pop) begin
      read <= read + 1;
      if (rd_data[127:96] != epoch) begin
        $display("ERROR: beat from epoch %0d read in epoch %0d", rd_data[127:96], epoch);
        errors = errors + 1;
      end else if (fresh != 0) begin
        if (rd_data[31:0] < epoch_first) begin
          $display("ERROR: stale beat %0d after reset", rd_data[31:0]);
          errors = errors + 1;
        end
        fresh = 0;
      end else if (rd_data[31:0] != last_read + 1) begin
        $display("ERROR: beat %0d follows %0d", rd_data[31:0], last_read);
        errors = errors + 1;
      end
      if (rd_first != (rd_data[31:0] % 5 == 0) || rd_last != (rd_data[31:0] % 7 == 0)) begin
        $display("ERROR: markers of beat %0d", rd_data[31:0]);
        errors = errors + 1;
      end
      last_read = rd_data[31:0];
    end
  end

  // Ready must stay low while either side is in reset, after the synchronizers
  reg [4:0] reset_history = 5'd0;
  always @(posedge clk_acq) begin
    reset_history <= {reset_history[3:0], !rst_acq_n || !rst_core_n};
    if ((&reset_history) && acq_ready) begin
      $display("ERROR: acq_ready high during a reset at %0t", $time);
      errors = errors + 1;
    end
  end

  task automatic run_for(input integer beats);
    integer start;
    start = read;
    while (read < start + beats) begin
      @(posedge clk_core);
    end
  endtask

  task automatic reset_side(input integer core_side);
    @(posedge clk_acq);
    if (core_side != 0) begin
      rst_core_n = 1'b0;
    end else begin
      rst_acq_n = 1'b0;
    end
    #500;
    epoch = epoch + 1;
    rst_core_n = 1'b1;
    rst_acq_n = 1'b1;
    epoch_first = written;
    fresh = 1;
    @(posedge clk_acq);
    epoch_first = written;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    #500;
    rst_core_n = 1'b1;
    rst_acq_n = 1'b1;

    run_for(2000);
    $display("INFO: %0d beats through at valid %0d%% ready %0d%%", read, valid_percent, ready_percent);

    valid_percent = 100;
    ready_percent = 20;
    run_for(1000);
    $display("INFO: %0d beats, %0d acq cycles held off while full", read, full_cycles);

    ready_percent = 100;
    run_for(2000);
    $display("INFO: %0d beats with a free-running reader", read);

    reset_side(0);
    run_for(500);
    $display("INFO: %0d beats after an acquisition reset", read);

    reset_side(1);
    run_for(500);
    $display("INFO: %0d beats after a core reset", read);

    valid_percent = 60;
    ready_percent = 40;
    run_for(1000);
    if (full_cycles == 0) begin
      $display("ERROR: the FIFO never filled");
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("PASS tb_acq_fifo: %0d beats read", read);
    end else begin
      $display("FAIL tb_acq_fifo: %0d errors", errors);
    end
    $finish;
  end

endmodule
