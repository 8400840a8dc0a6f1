// Testbench of the transform engine

`timescale 1ns / 1ps

module tb_mig_transform;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #4.1665 clk = !clk;

  // stimulus: {cycle[31:0], kind[7:0], arg[23:0], data[63:0]}
  localparam KIND_COMMAND = 8'h01;
  localparam KIND_LOAD = 8'h02;
  localparam KIND_MULT = 8'h03;
  localparam KIND_END = 8'h04;
  localparam EVENTS = 20000;

  reg [127:0] events [0:EVENTS-1];
  reg [63:0]  memory [0:2047];
  reg [1023:0] events_file;
  reg [1023:0] init_file;
  reg [1023:0] dump_file;
  reg [1023:0] log_file;
  integer log;
  integer pointer;
  integer cycle;
  integer errors;

  reg         cmd_valid;
  reg  [2:0]  cmd_op;
  reg  [6:0]  cmd_scale;
  reg         load_valid;
  reg         load_bank;
  reg  [8:0]  load_addr;
  reg  [63:0] load_data;
  reg         mult_lend;
  reg  [33:0] mult_value;
  reg  [7:0]  mult_phase;

  wire         cmd_done;
  wire         busy;
  wire         bank_array;
  wire [1:0]   bank_valid;
  wire [1:0]   bank_write;
  wire [17:0]  bank_addr;
  wire [127:0] bank_wdata;
  wire [127:0] bank_rdata;
  wire [31:0]  mult_product;

  mig_transform u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_scale    (cmd_scale),
    .cmd_done     (cmd_done),
    .busy         (busy),
    .load_valid   (load_valid),
    .load_bank    (load_bank),
    .load_addr    (load_addr),
    .load_data    (load_data),
    .bank_array   (bank_array),
    .bank_valid   (bank_valid),
    .bank_write   (bank_write),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata),
    .bank_rdata   (bank_rdata),
    .mult_lend    (mult_lend),
    .mult_value   (mult_value),
    .mult_phase   (mult_phase),
    .mult_product (mult_product)
  );

  // Banks: request register, SRAM, read-data register, four banks {array, bank}
  reg [1:0]   request_valid;
  reg [1:0]   request_write;
  reg         request_array;
  reg [17:0]  request_addr;
  reg [127:0] request_data;
  reg [63:0]  sram_out [0:3];
  reg [3:0]   sram_read;
  reg [63:0]  read_data [0:3];

  assign bank_rdata = bank_array ? {read_data[3], read_data[2]} : {read_data[1], read_data[0]};

  // Hazard bookkeeping per word of the array: read and not yet written back
  reg [3:0] pending [0:2047];
  integer b;
  integer index;
  integer c;
  integer word;

  always @(posedge clk) begin
    for (b = 0; b < 4; b = b + 1) begin
      if (sram_read[b])
        read_data[b] <= sram_out[b];
    end
    for (b = 0; b < 2; b = b + 1) begin
      index = 1024 * request_array + 512 * b + request_addr[9 * b +: 9];
      sram_read[2 * request_array + b] <= request_valid[b] && !request_write[b];
      sram_read[2 * !request_array + b] <= 1'b0;
      if (request_valid[b] && request_write[b])
        memory[index] <= request_data[64 * b +: 64];
      if (request_valid[b] && !request_write[b])
        sram_out[2 * request_array + b] <= memory[index];
    end
    request_valid <= bank_valid;
    request_write <= bank_write;
    request_array <= bank_array;
    request_addr <= bank_addr;
    request_data <= bank_wdata;
  end

  // Check every request as the engine drives it, and list it when asked
  reg load_mode;
  reg [1023:0] access_file;
  integer accesses;

  initial begin
    accesses = 0;
    if ($value$plusargs("accesses=%s", access_file))
      accesses = $fopen(access_file, "w");
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (c = 0; c < 2; c = c + 1) begin
        word = 1024 * bank_array + 512 * c + bank_addr[9 * c +: 9];
        if (accesses != 0 && bank_valid[c])
          $fdisplay(accesses, "%0d %0d %0d %0d", cycle, 2 * bank_array + c, bank_addr[9 * c +: 9], bank_write[c]);
        if (bank_write[c] && !bank_valid[c]) begin
          $display("ERROR cycle %0d: write without valid on bank %0d", cycle, c);
          errors = errors + 1;
        end
        if (bank_valid[c] && ^{bank_addr[9 * c +: 9], bank_write[c]} === 1'bx) begin
          $display("ERROR cycle %0d: unknown request on bank %0d", cycle, c);
          errors = errors + 1;
        end else if (bank_valid[c] && !bank_write[c]) begin
          if (pending[word] != 4'd0) begin
            $display("ERROR cycle %0d: early read of bank %0d address %0d", cycle, 2 * bank_array + c, bank_addr[9 * c +: 9]);
            errors = errors + 1;
          end
          pending[word] <= 4'd1;
        end else if (bank_valid[c] && bank_write[c]) begin
          if (pending[word] == 4'd0 && !load_mode) begin
            $display("ERROR cycle %0d: write-back without a read on bank %0d address %0d", cycle, 2 * bank_array + c, bank_addr[9 * c +: 9]);
            errors = errors + 1;
          end
          pending[word] <= 4'd0;
        end
      end
    end
  end

  // Drive the stimulus, one cycle after another
  reg [127:0] event_word;
  reg [63:0]  product_expected_cycle [0:3];
  reg [3:0]   product_due;

  initial begin
    if (!$value$plusargs("events=%s", events_file)) begin
      $display("ERROR: +events=FILE missing");
      $finish;
    end
    if (!$value$plusargs("log=%s", log_file))
      log_file = "transform.log";
    for (index = 0; index < EVENTS; index = index + 1)
      events[index] = {32'hffffffff, 96'd0};
    for (index = 0; index < 2048; index = index + 1) begin
      memory[index] = 64'd0;
      pending[index] = 4'd0;
    end
    $readmemh(events_file, events);
    if ($value$plusargs("init=%s", init_file))
      $readmemh(init_file, memory);
    log = $fopen(log_file, "w");
    errors = 0;
    pointer = 0;
    cycle = 0;
    load_mode = 1'b0;
    cmd_valid = 1'b0;
    cmd_op = 3'd0;
    cmd_scale = 7'd0;
    load_valid = 1'b0;
    load_bank = 1'b0;
    load_addr = 9'd0;
    load_data = 64'd0;
    mult_lend = 1'b0;
    mult_value = 34'd0;
    mult_phase = 8'd0;
    request_valid = 2'b00;
    request_write = 2'b00;
    sram_read = 4'd0;
    product_due = 4'd0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      cmd_valid <= 1'b0;
      load_valid <= 1'b0;
      mult_lend <= 1'b0;

      // products come back three cycles after their inputs
      product_due <= {product_due[2:0], 1'b0};
      if (product_due[3])
        $fdisplay(log, "product %0d %08x", cycle - 3, mult_product);

      if (cmd_done) begin
        $fdisplay(log, "done %0d", cycle);
        load_mode <= 1'b0;
      end

      while (events[pointer][127:96] == cycle + 1) begin
        event_word = events[pointer];
        case (event_word[95:88])
          KIND_COMMAND: begin
            cmd_valid <= 1'b1;
            cmd_op <= event_word[66:64];
            cmd_scale <= event_word[73:67];
            if (event_word[66:64] == 3'd1)
              load_mode <= 1'b1;
            $fdisplay(log, "command %0d %0d", cycle + 1, event_word[66:64]);
          end
          KIND_LOAD: begin
            load_valid <= 1'b1;
            load_bank <= event_word[73];
            load_addr <= event_word[72:64];
            load_data <= event_word[63:0];
          end
          KIND_MULT: begin
            mult_lend <= 1'b1;
            mult_phase <= event_word[71:64];
            mult_value <= event_word[33:0];
            product_due[0] <= 1'b1;
          end
          KIND_END: begin
            if ($value$plusargs("dump=%s", dump_file))
              $writememh(dump_file, memory);
            $fdisplay(log, "errors %0d", errors);
            $fdisplay(log, "end %0d", cycle + 1);
            $fclose(log);
            if (accesses != 0)
              $fclose(accesses);
            $finish;
          end
          default: begin
          end
        endcase
        pointer = pointer + 1;
      end
    end
  end

  // Count the busy cycles and look at the load buffer
  integer busy_cycles;
  initial busy_cycles = 0;

  always @(posedge clk) begin
    if (busy)
      busy_cycles <= busy_cycles + 1;
  end

endmodule
