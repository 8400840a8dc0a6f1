// Single-slice testbench for the slave port and INTERP

`timescale 1ns/1ps

module tb_slice_interp;

  localparam integer SLICE = 2;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #4.1665 clk = ~clk;

  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // slice ports
  reg         scan_en = 1'b0;
  reg         run_gaps = 1'b0;
  reg         ctl_run = 1'b0;
  reg         ctl_valid = 1'b0;
  reg  [2:0]  ctl_op = 3'd0;
  reg         ctl_first = 1'b0;
  reg         ctl_array = 1'b0;
  reg  [15:0] ctl_coef_a = 16'd0;
  reg  [15:0] ctl_coef_b = 16'd0;
  reg  [15:0] ctl_phase0 = 16'd0;
  reg  [15:0] ctl_phase_step = 16'd0;
  reg  [6:0]  ctl_scale = 7'd0;
  wire        ctl_done;
  wire        xm_req_valid;
  wire [1:0]  xm_req_slice;
  wire [1:0]  xm_req_bank;
  wire [8:0]  xm_req_addr;
  reg         xs_req_valid = 1'b0;
  reg         xs_req_write = 1'b0;
  reg  [1:0]  xs_req_bank = 2'd0;
  reg  [8:0]  xs_req_addr = 9'd0;
  reg  [63:0] xs_req_data = 64'd0;
  wire        xs_rsp_valid;
  wire [63:0] xs_rsp_data;
  wire [3:0]  scan_out;

  mig_slice dut (
    .clk_core       (clk),
    .rst_core_n     (rst_n),
    .scan_en        (scan_en),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .slice_id       (SLICE[1:0]),
    .ctl_run        (ctl_run),
    .ctl_valid      (ctl_valid),
    .ctl_op         (ctl_op),
    .ctl_first      (ctl_first),
    .ctl_array      (ctl_array),
    .ctl_coef_a     (ctl_coef_a),
    .ctl_coef_b     (ctl_coef_b),
    .ctl_phase0     (ctl_phase0),
    .ctl_phase_step (ctl_phase_step),
    .ctl_scale      (ctl_scale),
    .ctl_done       (ctl_done),
    .xm_req_valid   (xm_req_valid),
    .xm_req_slice   (xm_req_slice),
    .xm_req_bank    (xm_req_bank),
    .xm_req_addr    (xm_req_addr),
    .xm_rsp_valid   (1'b0),
    .xm_rsp_data    (64'd0),
    .xs_req_valid   (xs_req_valid),
    .xs_req_write   (xs_req_write),
    .xs_req_bank    (xs_req_bank),
    .xs_req_addr    (xs_req_addr),
    .xs_req_data    (xs_req_data),
    .xs_rsp_valid   (xs_rsp_valid),
    .xs_rsp_data    (xs_rsp_data)
  );

  integer errors = 0;

  // watchdog
  initial begin
    #3000000;
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  // arithmetic of the specification
  function automatic integer rev6(input integer value);
    integer bit_index;
    rev6 = 0;
    for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1)
      if (value & (1 << bit_index))
        rev6 = rev6 | (1 << (5 - bit_index));
  endfunction

  function automatic longint rnd(input longint x, input integer n);
    if (n == 0)
      rnd = x;
    else
      rnd = (x + (64'sd1 <<< (n - 1))) >>> n;
  endfunction

  function automatic longint sat(input longint x);
    if (x > 32767)
      sat = 32767;
    else if (x < -32768)
      sat = -32768;
    else
      sat = x;
  endfunction

  function automatic longint half(input logic [63:0] word, input integer part);
    half = longint'($signed(word[16 * part +: 16]));
  endfunction

  longint cos_table [0:127];
  longint sin_table [0:127];

  initial begin
    integer k;
    longint value;
    for (k = 0; k < 128; k = k + 1) begin
      value = longint'($floor(32768.0 * $cos(2.0 * 3.14159265358979323846 * k / 256.0) + 0.5));
      cos_table[k] = (value > 32767) ? 32767 : value;
      value = longint'($floor(32768.0 * $sin(2.0 * 3.14159265358979323846 * k / 256.0) + 0.5));
      sin_table[k] = (value > 32767) ? 32767 : value;
    end
  end

  function automatic longint recip(input integer i);
    longint value;
    value = (2 * 65536 + (2 * i + 1)) / (2 * (2 * i + 1));
    recip = (value > 65535) ? 65535 : value;
  endfunction

  // working and accumulator contents by local word q
  logic [63:0] work [0:1023];
  logic [63:0] acc [0:1023];
  logic [63:0] expect_acc [0:1023];
  integer max_line_cycles = 0;

  // reference INTERP of the whole slice into expect_acc
  task automatic reference_interp(input longint coef_a, input longint coef_b,
                                  input longint phase0, input longint phase_step,
                                  input bit first);
    integer j, kx, kxs, i, kz, steps, twiddle_index;
    longint q, dq, isq, inext, phase, offset, frac, a_re, a_im, b_re, b_im, v_re, v_im;
    longint w_re, w_im, out_re, out_im, old_re, old_im;
    logic [63:0] word;
    for (j = 0; j < 16; j = j + 1) begin
      kx = rev6(4 * j + SLICE);
      kxs = (kx >= 32) ? kx - 64 : kx;
      q = (coef_b * kxs * kxs) & 64'hFFFFFFFF;
      dq = coef_a;
      i = 0;
      isq = 0;
      inext = 256;
      phase = phase0;
      kz = 0;
      steps = 0;
      while (kz < 128) begin
        steps = steps + 1;
        if (i < 127 && inext <= q) begin
          i = i + 1;
          isq = inext;
          inext = inext + (2 * i + 1) * 256;
          phase = (phase + phase_step) & 16'hFFFF;
        end else begin
          word = work[64 * j + rev6(i % 64)];
          a_re = half(word, (i >= 64) ? 2 : 0);
          a_im = half(word, (i >= 64) ? 3 : 1);
          if (i < 127) begin
            word = work[64 * j + rev6((i + 1) % 64)];
            b_re = half(word, (i + 1 >= 64) ? 2 : 0);
            b_im = half(word, (i + 1 >= 64) ? 3 : 1);
          end else begin
            b_re = 0;
            b_im = 0;
          end
          offset = q - isq;
          frac = (offset * recip(i)) >>> 8;
          if (frac > 65535)
            frac = 65535;
          v_re = sat(a_re + rnd((b_re - a_re) * frac, 16));
          v_im = sat(a_im + rnd((b_im - a_im) * frac, 16));
          twiddle_index = phase >> 8;
          if (twiddle_index < 128) begin
            w_re = cos_table[twiddle_index];
            w_im = -sin_table[twiddle_index];
          end else begin
            w_re = -cos_table[twiddle_index - 128];
            w_im = sin_table[twiddle_index - 128];
          end
          out_re = sat(rnd(v_re * w_re - v_im * w_im, 15));
          out_im = sat(rnd(v_re * w_im + v_im * w_re, 15));
          if (q >= 128 * 128 * 256) begin
            out_re = 0;
            out_im = 0;
          end
          if (!first) begin
            word = acc[64 * j + (kz >> 1)];
            old_re = half(word, (kz % 2) * 2);
            old_im = half(word, (kz % 2) * 2 + 1);
            out_re = sat(old_re + out_re);
            out_im = sat(old_im + out_im);
          end
          expect_acc[64 * j + (kz >> 1)][32 * (kz % 2) +: 32] = {out_im[15:0], out_re[15:0]};
          q = (q + dq) & 64'hFFFFFFFF;
          dq = dq + 2 * coef_a;
          kz = kz + 1;
        end
      end
      if (steps > max_line_cycles)
        max_line_cycles = steps;
    end
  endtask

  // bank and address of local word q
  function automatic [10:0] locate(input integer array, input integer q);
    logic [9:0] word;
    word = q[9:0];
    locate = {array[0], word[0] ^ word[1] ^ word[2], word[9:1]};
  endfunction

  // slave-port reads, answered in order
  integer read_queue [$];
  integer issue_queue [$];
  integer read_array = 0;
  integer latency_errors = 0;

  always @(posedge clk) begin
    if (xs_rsp_valid) begin
      integer q;
      integer issued;
      if (read_queue.size() == 0) begin
        $display("ERROR unexpected xs_rsp at cycle %0d", cycle);
        errors = errors + 1;
      end else begin
        q = read_queue.pop_front();
        issued = issue_queue.pop_front();
        if (cycle - issued != 5) begin
          latency_errors = latency_errors + 1;
          if (latency_errors < 4)
            $display("ERROR read latency %0d cycles at the slice ports", cycle - issued);
        end
        if (read_array == 0)
          work[q] = xs_rsp_data;
        else
          acc[q] = xs_rsp_data;
      end
    end
  end

  task automatic read_all(input integer array);
    integer q;
    logic [10:0] where;
    read_array = array;
    for (q = 0; q < 1024; q = q + 1) begin
      where = locate(array, q);
      xs_req_valid <= 1'b1;
      xs_req_write <= 1'b0;
      xs_req_bank <= where[10:9];
      xs_req_addr <= where[8:0];
      read_queue.push_back(q);
      issue_queue.push_back(cycle);
      @(posedge clk);
    end
    xs_req_valid <= 1'b0;
    repeat (8) @(posedge clk);
    if (read_queue.size() != 0) begin
      $display("ERROR %0d reads unanswered", read_queue.size());
      errors = errors + 1;
    end
  endtask

  // command strobe, then wait for ctl_done
  task automatic command(input [2:0] op, input bit first, output integer cycles);
    integer start_cycle;
    if (run_gaps)
      ctl_run <= 1'b0;
    ctl_valid <= 1'b1;
    ctl_op <= op;
    ctl_first <= first;
    @(posedge clk);
    start_cycle = cycle - 1;
    ctl_valid <= 1'b0;
    ctl_coef_a <= 16'hxxxx;
    ctl_coef_b <= 16'hxxxx;
    ctl_phase0 <= 16'hxxxx;
    ctl_phase_step <= 16'hxxxx;
    while (!ctl_done)
      @(posedge clk);
    cycles = cycle - start_cycle;
    @(posedge clk);
    ctl_run <= 1'b1;
    if (ctl_done) begin
      $display("ERROR ctl_done longer than one cycle");
      errors = errors + 1;
    end
  endtask

  // load 1,024 words as beats of two, one beat every three cycles
  task automatic load_slice(input integer seed);
    integer q;
    logic [10:0] where;
    integer state;
    state = seed;
    for (q = 0; q < 1024; q = q + 1) begin
      where = locate(0, q);
      xs_req_valid <= 1'b1;
      xs_req_write <= 1'b1;
      xs_req_bank <= where[10:9];
      xs_req_addr <= where[8:0];
      xs_req_data <= {$urandom(state + 4 * q), $urandom(state + 4 * q + 1)};
      @(posedge clk);
      if (q % 2 == 1) begin
        xs_req_valid <= 1'b0;
        @(posedge clk);
      end
    end
    xs_req_valid <= 1'b0;
    xs_req_write <= 1'b0;
  endtask

  task automatic compare_acc(input string label);
    integer q;
    integer bad;
    integer nonzero;
    bad = 0;
    nonzero = 0;
    for (q = 0; q < 1024; q = q + 1) begin
      if (acc[q] != 64'd0)
        nonzero = nonzero + 1;
      if (acc[q] !== expect_acc[q]) begin
        bad = bad + 1;
        if (bad <= 5)
          $display("ERROR %s word %0d: got %016h expected %016h", label, q, acc[q], expect_acc[q]);
      end
    end
    $display("%s: %0d of 1024 accumulator words differ, %0d are not zero", label, bad, nonzero);
    if (nonzero < 256) begin
      $display("ERROR %s: accumulator mostly zero", label);
      errors = errors + 1;
    end
    errors = errors + bad;
  endtask

  // run one INTERP and check it
  task automatic run_interp(input string label, input [15:0] coef_a, input [15:0] coef_b,
                            input [15:0] phase0, input [15:0] phase_step, input bit first);
    integer cycles;
    ctl_coef_a <= coef_a;
    ctl_coef_b <= coef_b;
    ctl_phase0 <= phase0;
    ctl_phase_step <= phase_step;
    reference_interp(coef_a, coef_b, phase0, phase_step, first);
    command(3'd4, first, cycles);
    $display("%s: INTERP took %0d cycles from ctl_valid to ctl_done, longest line %0d stepper cycles",
             label, cycles, max_line_cycles);
    if (cycles > 4130) begin
      $display("ERROR %s: INTERP over 4,130 cycles", label);
      errors = errors + 1;
    end
    read_all(1);
    compare_acc(label);
  endtask

  initial begin
    integer cycles;
    scan_en = $test$plusargs("gates_open");
    run_gaps = $test$plusargs("run_gaps");
    if (scan_en)
      $display("every clock gate held open through scan_en");
    if (run_gaps)
      $display("ctl_run low while a command runs");
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    ctl_run <= 1'b1;
    repeat (3) @(posedge clk);

    // expect no ctl_done from an idle ABORT
    $display("idle ABORT");
    ctl_valid <= 1'b1;
    ctl_op <= 3'd0;
    @(posedge clk);
    ctl_valid <= 1'b0;
    repeat (20) begin
      @(posedge clk);
      if (ctl_done) begin
        $display("ERROR idle ABORT gave ctl_done");
        errors = errors + 1;
      end
    end
    $display("idle ABORT: no ctl_done in 20 cycles");

    $display("ABORT during LOAD_TT");
    ctl_valid <= 1'b1;
    ctl_op <= 3'd1;
    ctl_first <= 1'b1;
    @(posedge clk);
    ctl_valid <= 1'b0;
    repeat (2) @(posedge clk);
    fork
      load_slice(5);
    join_none
    repeat (200) @(posedge clk);
    disable fork;
    xs_req_valid <= 1'b0;
    command(3'd0, 1'b0, cycles);
    $display("ABORT during LOAD_TT: ctl_done %0d cycles after ctl_valid", cycles);
    repeat (20) @(posedge clk);

    $display("loading the working banks through the slave port");
    if (run_gaps)
      ctl_run <= 1'b0;
    ctl_valid <= 1'b1;
    ctl_op <= 3'd1;
    ctl_first <= 1'b1;
    @(posedge clk);
    ctl_valid <= 1'b0;
    repeat (2) @(posedge clk);
    load_slice(17);
    while (!ctl_done)
      @(posedge clk);
    ctl_run <= 1'b1;
    $display("LOAD_TT done at cycle %0d", cycle);
    repeat (4) @(posedge clk);

    read_all(0);
    $display("working banks read back, %0d latency errors", latency_errors);
    errors = errors + latency_errors;

    run_interp("first angle", 16'd256, 16'd128, 16'd1000, 16'd2345, 1'b1);
    run_interp("second angle", 16'd301, 16'd77, 16'd60000, 16'd40000, 1'b0);
    run_interp("third angle", 16'd1000, 16'd20, 16'd7, 16'd65535, 1'b0);
    run_interp("fourth angle", 16'd65535, 16'd65535, 16'd9, 16'd65535, 1'b0);
    run_interp("fifth angle", 16'd40, 16'd900, 16'd0, 16'd123, 1'b0);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
