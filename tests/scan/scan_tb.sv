// Scan shift bench
`timescale 1ns/1ps

module scan_tb;

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int CHAINS = 20;
  localparam int MAX_CYCLES = 8192;
  localparam int MIN_COMPARED = 32;

  logic clk_core = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  mig_engine dut (
    .clk_core    (clk_core),
    .clk_acq     (1'b0),
    .rst_core_n  (1'b1),
    .rst_acq_n   (1'b1),
    .rst_axi_n   (1'b1),
    .acq_valid   (1'b0),
    .acq_ready   (),
    .acq_data    (128'd0),
    .acq_first   (1'b0),
    .acq_last    (1'b0),
    .img_valid   (),
    .img_ready   (1'b0),
    .img_data    (),
    .img_last    (),
    .clk_axi     (),
    .axi_rst_n   (),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_awaddr  (12'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_araddr  (12'd0),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   (),
    .axi_irq     (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  bit sent [CHAINS][MAX_CYCLES + 1];
  logic seen [CHAINS][MAX_CYCLES + 1];
  int expected [CHAINS];
  int unsigned pattern_state [CHAINS];

  // Read the traced chain lengths
  task automatic read_lengths(input string path);
    int handle;
    int chain;
    int length;
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "scan: cannot open %s", path);
    while ($fscanf(handle, "%d %d", chain, length) == 2) begin
      if (chain >= 0 && chain < CHAINS) expected[chain] = length;
    end
    $fclose(handle);
  endtask

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  initial begin
    string lengths_file;
    int cycles;
    int failures;
    int first;
    int wrong;
    int compared;

    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = -1;
      pattern_state[chain] = 32'h1F12_3BB5 ^ ((chain + 1) * 32'h9E37_79B9);
    end
    if (!$value$plusargs("lengths=%s", lengths_file)) $fatal(1, "scan: no +lengths file");
    read_lengths(lengths_file);
    cycles = 0;
    void'($value$plusargs("shift_cycles=%d", cycles));
    if (cycles <= 0 || cycles > MAX_CYCLES) $fatal(1, "scan: +shift_cycles must be 1 to %0d", MAX_CYCLES);
    $display("scan: shifting %0d cycles at %0.1f ns through %0d chains", cycles, SHIFT_PERIOD_NS, CHAINS);

    // Shift, with the inputs set while the clock is low and outputs sampled before the next rise
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern_state[chain] = xorshift(pattern_state[chain]);
        sent[chain][cycle] = pattern_state[chain][7];
        scan_in[chain] = sent[chain][cycle];
      end
      #(SHIFT_PERIOD_NS / 4.0);
      clk_core = 1'b1;
      #(SHIFT_PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
      #(SHIFT_PERIOD_NS / 4.0);
      clk_core = 1'b0;
      #(SHIFT_PERIOD_NS / 4.0);
      if (cycle % 250 == 0) $display("scan: %0d of %0d cycles shifted", cycle, cycles);
    end

    // The first known bit out gives the length, and every later bit must follow the pattern
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first = 0;
      for (int cycle = 1; cycle <= cycles && first == 0; cycle++) begin
        if (!$isunknown(seen[chain][cycle])) first = cycle;
      end
      wrong = 0;
      compared = 0;
      if (first != 0) begin
        for (int cycle = first; cycle <= cycles; cycle++) begin
          compared++;
          if (seen[chain][cycle] !== sent[chain][cycle - first + 1]) wrong++;
        end
      end
      if (first == 0) begin
        failures++;
        $display("scan: FAIL chain %0d: nothing known came out in %0d cycles, traced length %0d",
                 chain, cycles, expected[chain]);
      end else if (wrong != 0 || compared < MIN_COMPARED || first != expected[chain]) begin
        failures++;
        $display("scan: FAIL chain %0d: out after %0d cycles, traced length %0d, %0d of %0d bits wrong",
                 chain, first, expected[chain], wrong, compared);
      end else begin
        $display("scan: pass chain %0d: length %0d, %0d bits out as shifted in", chain, first, compared);
      end
    end

    if (failures != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan chains broken");
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish(0);
  end

endmodule
