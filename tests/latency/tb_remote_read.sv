// Remote read latency through the crossbar

`timescale 1ns/1ps

module tb_remote_read;

  localparam integer LATENCY = 9;
  localparam [2:0] OP_TURN = 3'd2;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  always #4.1665 clk = ~clk;

  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // command port, shared by the four slices
  reg         ctl_run = 1'b0;
  reg         ctl_valid = 1'b0;
  reg  [2:0]  ctl_op = 3'd0;
  wire [3:0]  ctl_done;

  // crossbar ports
  wire [3:0]   xm_req_valid;
  wire [7:0]   xm_req_slice;
  wire [7:0]   xm_req_bank;
  wire [35:0]  xm_req_addr;
  wire [3:0]   center_rsp_valid;
  wire [255:0] center_rsp_data;
  wire [3:0]   xm_rsp_valid;
  wire [255:0] xm_rsp_data;
  wire [3:0]   xs_req_valid;
  wire [3:0]   xs_req_write;
  wire [7:0]   xs_req_bank;
  wire [35:0]  xs_req_addr;
  wire [255:0] xs_req_data;
  wire [3:0]   xs_rsp_valid;
  wire [255:0] xs_rsp_data;
  wire         img_rsp_valid;
  wire [63:0]  img_rsp_data;

  mig_crossbar u_crossbar (
    .clk_core      (clk),
    .rst_n         (rst_n),
    .clock_enable  (ctl_run),
    .scan_en       (1'b0),
    .xm_req_valid  (xm_req_valid),
    .xm_req_slice  (xm_req_slice),
    .xm_req_bank   (xm_req_bank),
    .xm_req_addr   (xm_req_addr),
    .xm_rsp_valid  (center_rsp_valid),
    .xm_rsp_data   (center_rsp_data),
    .wr_valid      (1'b0),
    .wr_slice      (2'd0),
    .wr_bank       (2'd0),
    .wr_addr       (9'd0),
    .wr_data       (64'd0),
    .img_req_valid (1'b0),
    .img_req_slice (2'd0),
    .img_req_bank  (2'd0),
    .img_req_addr  (9'd0),
    .img_rsp_valid (img_rsp_valid),
    .img_rsp_data  (img_rsp_data),
    .xs_req_valid  (xs_req_valid),
    .xs_req_write  (xs_req_write),
    .xs_req_bank   (xs_req_bank),
    .xs_req_addr   (xs_req_addr),
    .xs_req_data   (xs_req_data),
    .xs_rsp_valid  (xs_rsp_valid),
    .xs_rsp_data   (xs_rsp_data)
  );

  // response wires from the center to the masters
  // EXTRA_STAGE puts one more register on them, as a bad design the check must reject.
`ifdef EXTRA_STAGE
  reg [3:0]   late_valid = 4'd0;
  reg [255:0] late_data = 256'd0;
  always @(posedge clk) begin
    late_valid <= center_rsp_valid;
    late_data <= center_rsp_data;
  end
  assign xm_rsp_valid = late_valid;
  assign xm_rsp_data = late_data;
`else
  assign xm_rsp_valid = center_rsp_valid;
  assign xm_rsp_data = center_rsp_data;
`endif

  // Word held at (slice, bank, address) before the turn, unique in the engine
  function automatic [63:0] pattern(input integer slice, input integer bank, input integer address);
    pattern = {16'hC0DE, 8'(slice), 8'(bank), 16'(address), ~16'(address)};
  endfunction

  integer errors = 0;
  integer checked [0:3][0:3];
  integer latency_least [0:3][0:3];
  integer latency_most [0:3][0:3];

  genvar s;
  genvar b;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      wire [3:0] scan_out;

      mig_slice u_slice (
        .clk_core       (clk),
        .rst_core_n     (rst_n),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (4'd0),
        .scan_out       (scan_out),
        .slice_id       (s[1:0]),
        .ctl_run        (ctl_run),
        .ctl_valid      (ctl_valid),
        .ctl_op         (ctl_op),
        .ctl_first      (1'b0),
        .ctl_array      (1'b0),
        .ctl_coef_a     (16'd0),
        .ctl_coef_b     (16'd0),
        .ctl_phase0     (16'd0),
        .ctl_phase_step (16'd0),
        .ctl_scale      (7'd0),
        .ctl_done       (ctl_done[s]),
        .xm_req_valid   (xm_req_valid[s]),
        .xm_req_slice   (xm_req_slice[2*s +: 2]),
        .xm_req_bank    (xm_req_bank[2*s +: 2]),
        .xm_req_addr    (xm_req_addr[9*s +: 9]),
        .xm_rsp_valid   (xm_rsp_valid[s]),
        .xm_rsp_data    (xm_rsp_data[64*s +: 64]),
        .xs_req_valid   (xs_req_valid[s]),
        .xs_req_write   (xs_req_write[s]),
        .xs_req_bank    (xs_req_bank[2*s +: 2]),
        .xs_req_addr    (xs_req_addr[9*s +: 9]),
        .xs_req_data    (xs_req_data[64*s +: 64]),
        .xs_rsp_valid   (xs_rsp_valid[s]),
        .xs_rsp_data    (xs_rsp_data[64*s +: 64])
      );

      // preload every bank with its pattern
      for (b = 0; b < 4; b = b + 1) begin : g_bank
        initial begin : preload
          integer address;
          #1;
          for (address = 0; address < 512; address = address + 1) begin
            u_slice.g_bank[b].u_bank.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address] = pattern(s, b, address);
          end
        end
      end

      // Follow each request from the cycle the address generator issues it to the
      // cycle its word stands in the master's port-in register. The turn swaps
      // words in place, so a location is read before it is overwritten.
      integer issued [$];
      integer target [$];
      logic [63:0] expected [$];

      always @(posedge clk) begin : follow
        integer latency;
        integer from;
        if (rst_n) begin
          if (u_slice.xm_rsp_valid_q) begin
            if (issued.size() == 0) begin
              $display("ERROR cycle %0d: u_slice%0d took a word it never asked for", cycle, s);
              errors = errors + 1;
            end else begin
              latency = cycle - issued.pop_front();
              from = target.pop_front();
              if (latency != LATENCY) begin
                $display("ERROR cycle %0d: u_slice%0d read from u_slice%0d in %0d cycles, not %0d",
                         cycle, s, from, latency, LATENCY);
                errors = errors + 1;
              end
              if (u_slice.xm_rsp_data_q !== expected.pop_front()) begin
                $display("ERROR cycle %0d: u_slice%0d read %h from u_slice%0d", cycle, s,
                         u_slice.xm_rsp_data_q, from);
                errors = errors + 1;
              end
              checked[s][from] = checked[s][from] + 1;
              if (latency < latency_least[s][from]) latency_least[s][from] = latency;
              if (latency > latency_most[s][from]) latency_most[s][from] = latency;
            end
          end
          if (issued.size() != 0 && cycle - issued[0] > LATENCY) begin
            $display("ERROR cycle %0d: u_slice%0d has no word from u_slice%0d after %0d cycles",
                     cycle, s, target[0], LATENCY);
            errors = errors + 1;
            void'(issued.pop_front());
            void'(target.pop_front());
            void'(expected.pop_front());
          end
          if (u_slice.master_valid) begin
            issued.push_back(cycle);
            target.push_back(u_slice.master_slice);
            expected.push_back(pattern(u_slice.master_slice, u_slice.master_bank, u_slice.master_addr));
          end
        end
      end
    end
  endgenerate

  initial begin : run
    integer master;
    integer from;
    integer start;
    logic [3:0] seen;
    for (master = 0; master < 4; master = master + 1) begin
      for (from = 0; from < 4; from = from + 1) begin
        checked[master][from] = 0;
        latency_least[master][from] = 1000;
        latency_most[master][from] = 0;
      end
    end
`ifdef EXTRA_STAGE
    $display("INFO one extra register stage on the response wires");
`endif

    // Assert the reset by an edge, so that the registers on the gated clocks are
    // cleared before any clock reaches them.
    #1 rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    ctl_run <= 1'b1;
    repeat (3) @(posedge clk);

    // one corner turn, in which every slice reads all three others
    $display("INFO cycle %0d: TURN", cycle);
    ctl_valid <= 1'b1;
    ctl_op <= OP_TURN;
    @(posedge clk);
    ctl_valid <= 1'b0;
    start = cycle;
    seen = 4'd0;
    while (seen != 4'hF && cycle - start < 4000) begin
      @(posedge clk);
      seen = seen | ctl_done;
    end
    if (seen != 4'hF) begin
      $display("ERROR the turn did not finish in 4,000 cycles (done %b)", seen);
      errors = errors + 1;
    end
    repeat (LATENCY + 2) @(posedge clk);

    for (master = 0; master < 4; master = master + 1) begin
      for (from = 0; from < 4; from = from + 1) begin
        if (from == master) continue;
        if (checked[master][from] == 0) begin
          $display("ERROR u_slice%0d never read from u_slice%0d", master, from);
          errors = errors + 1;
        end else begin
          $display("INFO u_slice%0d from u_slice%0d: %0d reads, %0d to %0d cycles", master, from,
                   checked[master][from], latency_least[master][from], latency_most[master][from]);
        end
      end
    end
    if (checked[0][3] != 0 && latency_least[0][3] == LATENCY && latency_most[0][3] == LATENCY) begin
      $display("INFO farthest quadrant, u_slice0 from u_slice3: exactly %0d cycles", LATENCY);
    end

    if (errors == 0) begin
      $display("PASS every remote read took exactly %0d cycles", LATENCY);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
