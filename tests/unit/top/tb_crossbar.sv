// Crossbar latency and routing bench

module tb_crossbar;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #4.1665 clk = ~clk;

  // Master address generators (cycle 0) and port-out registers (cycle 1)
  reg  [3:0]   gen_valid = 4'd0;
  reg  [7:0]   gen_slice = 8'd0;
  reg  [7:0]   gen_bank = 8'd0;
  reg  [35:0]  gen_addr = 36'd0;
  reg  [3:0]   xm_req_valid = 4'd0;
  reg  [7:0]   xm_req_slice = 8'd0;
  reg  [7:0]   xm_req_bank = 8'd0;
  reg  [35:0]  xm_req_addr = 36'd0;
  wire [3:0]   xm_rsp_valid;
  wire [255:0] xm_rsp_data;
  reg  [3:0]   port_in_valid = 4'd0;
  reg  [255:0] port_in_data = 256'd0;

  reg          wr_valid = 1'b0;
  reg  [1:0]   wr_slice = 2'd0;
  reg  [1:0]   wr_bank = 2'd0;
  reg  [8:0]   wr_addr = 9'd0;
  reg  [63:0]  wr_data = 64'd0;
  reg          img_req_valid = 1'b0;
  reg  [1:0]   img_req_slice = 2'd0;
  reg  [1:0]   img_req_bank = 2'd0;
  reg  [8:0]   img_req_addr = 9'd0;
  wire         img_rsp_valid;
  wire [63:0]  img_rsp_data;

  wire [3:0]   xs_req_valid;
  wire [3:0]   xs_req_write;
  wire [7:0]   xs_req_bank;
  wire [35:0]  xs_req_addr;
  wire [255:0] xs_req_data;
  reg  [3:0]   xs_rsp_valid = 4'd0;
  reg  [255:0] xs_rsp_data = 256'd0;

  integer cycle = 0;
  integer errors = 0;
  integer t;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    xm_req_valid <= gen_valid;
    xm_req_slice <= gen_slice;
    xm_req_bank <= gen_bank;
    xm_req_addr <= gen_addr;
    port_in_valid <= xm_rsp_valid;
    port_in_data <= xm_rsp_data;
  end

  mig_crossbar dut (
    .clk_core(clk),
    .rst_n(rst_n),
    .clock_enable(1'b1),
    .scan_en(1'b0),
    .xm_req_valid(xm_req_valid),
    .xm_req_slice(xm_req_slice),
    .xm_req_bank(xm_req_bank),
    .xm_req_addr(xm_req_addr),
    .xm_rsp_valid(xm_rsp_valid),
    .xm_rsp_data(xm_rsp_data),
    .wr_valid(wr_valid),
    .wr_slice(wr_slice),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .img_req_valid(img_req_valid),
    .img_req_slice(img_req_slice),
    .img_req_bank(img_req_bank),
    .img_req_addr(img_req_addr),
    .img_rsp_valid(img_rsp_valid),
    .img_rsp_data(img_rsp_data),
    .xs_req_valid(xs_req_valid),
    .xs_req_write(xs_req_write),
    .xs_req_bank(xs_req_bank),
    .xs_req_addr(xs_req_addr),
    .xs_req_data(xs_req_data),
    .xs_rsp_valid(xs_rsp_valid),
    .xs_rsp_data(xs_rsp_data)
  );

  // Slave models: port-in, bank request, SRAM, read data and port-out registers
  reg [63:0] memory [0:3][0:2047];
  reg        in_valid [0:3];
  reg        in_write [0:3];
  reg [10:0] in_index [0:3];
  reg [63:0] in_data [0:3];
  reg        bank_valid [0:3];
  reg [10:0] bank_index [0:3];
  reg        sram_valid [0:3];
  reg [63:0] sram_data [0:3];
  reg        read_valid [0:3];
  reg [63:0] read_data [0:3];

  initial begin
    for (t = 0; t < 4; t = t + 1) begin
      in_valid[t] = 1'b0;
      bank_valid[t] = 1'b0;
      sram_valid[t] = 1'b0;
      read_valid[t] = 1'b0;
      for (int i = 0; i < 2048; i++) begin
        memory[t][i] = {8'hA0 + t[7:0], 24'd0, 21'd0, i[10:0]};
      end
    end
  end

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      in_valid[s] <= xs_req_valid[s];
      in_write[s] <= xs_req_write[s];
      in_index[s] <= {xs_req_bank[2*s +: 2], xs_req_addr[9*s +: 9]};
      in_data[s] <= xs_req_data[64*s +: 64];
      if (in_valid[s] && in_write[s]) begin
        memory[s][in_index[s]] <= in_data[s];
      end
      bank_valid[s] <= in_valid[s] && !in_write[s];
      bank_index[s] <= in_index[s];
      sram_valid[s] <= bank_valid[s];
      sram_data[s] <= memory[s][bank_index[s]];
      read_valid[s] <= sram_valid[s];
      read_data[s] <= sram_data[s];
      xs_rsp_valid[s] <= read_valid[s];
      xs_rsp_data[64*s +: 64] <= read_data[s];
    end
  end

  task automatic step;
    @(posedge clk);
    #1;
  endtask

  task automatic clear_requests;
    gen_valid = 4'd0;
    wr_valid = 1'b0;
    img_req_valid = 1'b0;
  endtask

  integer image_count = 0;

  // Image responses arrive in order from the center register
  always @(posedge clk) begin
    if (img_rsp_valid) begin
      if (img_rsp_data !== {8'hA2, 24'd0, 21'd0, 2'd3, image_count[8:0]}) begin
        $display("ERROR: image read %0d got %h", image_count, img_rsp_data);
        errors = errors + 1;
      end
      if (|xm_rsp_valid) begin
        $display("ERROR: image response reached a slice");
        errors = errors + 1;
      end
      image_count <= image_count + 1;
    end
  end

  integer issue_cycle;
  integer seen_cycle;
  integer k;
  integer p;
  reg [63:0] expect_word;

  initial begin
    repeat (4) step();
    rst_n = 1'b1;
    repeat (2) step();

    // Slice 0 reads word 0x123 of bank 1 in slice 3
    gen_valid = 4'b0001;
    gen_slice = 8'b00000011;
    gen_bank = 8'b00000001;
    gen_addr = 36'h123;
    issue_cycle = cycle;
    step();
    clear_requests();
    seen_cycle = -1;
    for (k = 0; k < 20; k = k + 1) begin
      if (port_in_valid[0] && seen_cycle < 0) begin
        seen_cycle = cycle;
        expect_word = {8'hA3, 24'd0, 21'd0, 11'h123 | 11'h200};
        if (port_in_data[63:0] !== expect_word) begin
          $display("ERROR: slice 0 read %h, expected %h", port_in_data[63:0], expect_word);
          errors = errors + 1;
        end
      end
      step();
    end
    $display("INFO: slice 0 to slice 3 read returned %0d cycles after issue", seen_cycle - issue_cycle);
    if (seen_cycle - issue_cycle != 9) begin
      $display("ERROR: latency %0d, expected 9", seen_cycle - issue_cycle);
      errors = errors + 1;
    end

    // Distributor writes one word into each slice
    for (k = 0; k < 4; k = k + 1) begin
      wr_valid = 1'b1;
      wr_slice = k[1:0];
      wr_bank = 2'd1;
      wr_addr = 9'd7 + k[8:0];
      wr_data = 64'hD15_0000_0000_0000 + k;
      step();
    end
    clear_requests();
    repeat (4) step();
    for (k = 0; k < 4; k = k + 1) begin
      if (memory[k][{2'd1, 9'd7 + k[8:0]}] !== 64'hD15_0000_0000_0000 + k) begin
        $display("ERROR: write to slice %0d missing", k);
        errors = errors + 1;
      end
    end

    // Turn pattern, every slice reads its partner in each sub-phase
    for (p = 1; p < 4; p = p + 1) begin
      for (k = 0; k < 16; k = k + 1) begin
        gen_valid = 4'b1111;
        for (t = 0; t < 4; t = t + 1) begin
          gen_slice[2*t +: 2] = t[1:0] ^ p[1:0];
          gen_bank[2*t +: 2] = 2'd2;
          gen_addr[9*t +: 9] = 9'd64 * p[8:0] + 9'd4 * k[8:0] + t[8:0];
        end
        step();
        if (k >= 8) begin
          for (t = 0; t < 4; t = t + 1) begin
            expect_word = {8'hA0 + (t[7:0] ^ p[7:0]), 24'd0, 21'd0, 2'd2, 9'd64 * p[8:0] + 9'd4 * (k[8:0] - 9'd8) + t[8:0]};
            if (!port_in_valid[t] || port_in_data[64*t +: 64] !== expect_word) begin
              $display("ERROR: turn %0d step %0d slice %0d got %h, expected %h", p, k - 8, t, port_in_data[64*t +: 64], expect_word);
              errors = errors + 1;
            end
          end
        end
      end
      clear_requests();
      repeat (12) step();
    end

    // Image reader reads back-to-back from one slice
    image_count = 0;
    for (k = 0; k < 8; k = k + 1) begin
      img_req_valid = 1'b1;
      img_req_slice = 2'd2;
      img_req_bank = 2'd3;
      img_req_addr = k[8:0];
      step();
    end
    clear_requests();
    repeat (12) step();
    if (image_count != 8) begin
      $display("ERROR: %0d image responses, expected 8", image_count);
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("PASS tb_crossbar");
    end else begin
      $display("FAIL tb_crossbar: %0d errors", errors);
    end
    $finish;
  end

endmodule
