// Stolt interpolator with accumulate

module mig_interp #(
  parameter MULT_LATENCY = 3
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [1:0]   slice_id,
  input  wire         cycle_odd,
  input  wire         start,
  input  wire         start_first,
  input  wire [15:0]  start_coef_a,
  input  wire [15:0]  start_coef_b,
  input  wire [15:0]  start_phase0,
  input  wire [15:0]  start_phase_step,
  output wire         busy,
  output wire         done,
  output wire         source_valid,
  output wire         source_bank,
  output wire [8:0]   source_addr,
  input  wire [127:0] source_rdata,
  output wire         acc_valid,
  output wire         acc_write,
  output wire         acc_bank,
  output wire [8:0]   acc_addr,
  output wire [63:0]  acc_wdata,
  input  wire [127:0] acc_rdata,
  output wire [33:0]  mult_value,
  output wire [7:0]   mult_phase,
  input  wire [31:0]  mult_product
);

  localparam STATE_IDLE = 2'd0;
  localparam STATE_LOAD0 = 2'd1;
  localparam STATE_LOAD1 = 2'd2;
  localparam STATE_BODY = 2'd3;

  // command parameters
  reg        first;
  reg [15:0] coef_a;
  reg [15:0] coef_b;
  reg [15:0] phase0;
  reg [15:0] phase_step;

  always @(posedge clk) begin
    if (start) begin
      first <= start_first;
      coef_a <= start_coef_a;
      coef_b <= start_coef_b;
      phase0 <= start_phase0;
      phase_step <= start_phase_step;
    end
  end

  // line and state
  reg [1:0] state;
  reg [3:0] line;
  reg       running;

  // stepper
  reg [31:0] q;
  reg [31:0] q_next;
  reg [25:0] dq_next;
  reg [6:0]  index;
  reg [15:0] isq;
  reg [22:0] inext;
  reg [8:0]  inext_step;
  reg [15:0] phase;
  reg [6:0]  kz;

  wire in_body = state == STATE_BODY;
  wire advance = in_body & (index != 7'd127) & ({9'd0, inext} <= q);
  wire emit = in_body & ~advance;
  wire line_end = emit & (kz == 7'd127);
  wire last_line = line == 4'd15;

  // kxs squared of the next line
  wire [3:0] square_line = line + 4'd1;
  wire [5:0] position = {square_line, slice_id};
  wire [5:0] kx = {position[0], position[1], position[2], position[3], position[4], position[5]};
  wire [5:0] kx_magnitude = kx[5] ? 6'd0 - kx : kx;
  reg  [10:0] kx_square;
  wire [15:0] kx_square_bits = {5'd0, kx_square};

  always @(posedge clk) begin
    kx_square <= kx_magnitude * kx_magnitude;
  end

  // Line 0 has kxs of 0, -32, 16 or -16, so its start value coef_b * kxs^2
  // is a shift. The next line's start value is built one bit a cycle in the
  // body of the line before, which lasts at least 128 cycles.
  reg  [26:0] start_q;
  reg  [26:0] start_q_next;
  reg  [17:0] start_dq_next;
  reg  [3:0]  start_count;
  reg         start_sum;
  wire [26:0] line0_q = (slice_id == 2'd0) ? 27'd0
                      : (slice_id == 2'd1) ? {1'b0, start_coef_b, 10'd0}
                      : {3'd0, start_coef_b, 8'd0};

  always @(posedge clk) begin
    if (start) begin
      start_q <= line0_q;
      start_q_next <= line0_q + {11'd0, start_coef_a};
      start_dq_next <= {2'd0, start_coef_a} + {1'd0, start_coef_a, 1'b0};
    end else if ((state == STATE_LOAD1) & (line != 4'd15)) begin
      start_q <= 27'd0;
    end else if (start_count != 4'd0) begin
      start_q <= {start_q[25:0], 1'b0} + (kx_square_bits[start_count - 4'd1] ? {11'd0, coef_b} : 27'd0);
    end else if (start_sum) begin
      start_q_next <= start_q + {11'd0, coef_a};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= 4'd0;
      start_sum <= 1'b0;
    end else begin
      start_sum <= start_count == 4'd1;
      if ((state == STATE_LOAD1) & (line != 4'd15))
        start_count <= 4'd11;
      else if (start_count != 4'd0)
        start_count <= start_count - 4'd1;
    end
  end

  // sequence the lines
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      line <= 4'd0;
    end else if (start) begin
      state <= STATE_LOAD0;
      line <= 4'd0;
    end else begin
      case (state)
        STATE_LOAD0: state <= STATE_LOAD1;
        STATE_LOAD1: state <= STATE_BODY;
        STATE_BODY: begin
          if (line_end) begin
            line <= line + 4'd1;
            state <= last_line ? STATE_IDLE : STATE_LOAD0;
          end
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  // advance or emit, one a cycle
  always @(posedge clk) begin
    if (state == STATE_LOAD1) begin
      q <= {5'd0, start_q};
      q_next <= {5'd0, start_q_next};
      dq_next <= {8'd0, start_dq_next};
      index <= 7'd0;
      isq <= 16'd0;
      inext <= 23'd256;
      inext_step <= 9'd3;
      phase <= phase0;
      kz <= 7'd0;
    end else if (advance) begin
      index <= index + 7'd1;
      isq <= inext[15:0];
      inext <= inext + {6'd0, inext_step, 8'd0};
      inext_step <= inext_step + 9'd2;
      phase <= phase + phase_step;
    end else if (emit) begin
      q <= q_next;
      q_next <= q_next + {6'd0, dq_next};
      dq_next <= dq_next + {9'd0, coef_a, 1'b0};
      kz <= kz + 7'd1;
    end
  end

  // stage 1: event registers
  reg        e1_shift;
  reg        e1_read;
  reg [7:0]  e1_bin;
  reg [3:0]  e1_line;
  reg        e1_emit;
  reg [6:0]  e1_index;
  reg [15:0] e1_offset;
  reg        e1_zero;
  reg [7:0]  e1_phase;

  wire [7:0] new_bin = (state == STATE_LOAD0) ? 8'd0
                     : (state == STATE_LOAD1) ? 8'd1
                     : {1'b0, index} + 8'd2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_shift <= 1'b0;
      e1_read <= 1'b0;
      e1_emit <= 1'b0;
    end else begin
      e1_shift <= (state == STATE_LOAD0) | (state == STATE_LOAD1) | advance;
      e1_read <= (state == STATE_LOAD0) | (state == STATE_LOAD1) | (advance & ~new_bin[7]);
      e1_emit <= emit;
    end
  end

  always @(posedge clk) begin
    e1_bin <= new_bin;
    e1_line <= line;
    e1_index <= index;
    e1_offset <= q[15:0] - isq;
    e1_zero <= q[31:22] != 10'd0;
    e1_phase <= phase[15:8];
  end

  // read the new source bin from the working banks
  wire [5:0] source_word = {e1_bin[0], e1_bin[1], e1_bin[2], e1_bin[3], e1_bin[4], e1_bin[5]};

  assign source_valid = e1_read;
  assign source_bank = source_word[0] ^ source_word[1] ^ source_word[2];
  assign source_addr = {e1_line, source_word[5:1]};

  // source control until the read data lands
  reg [2:0] shift_stage;
  reg [2:0] read_stage;
  reg [2:0] high_stage;
  reg [2:0] bank_stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_stage <= 3'd0;
      read_stage <= 3'd0;
    end else begin
      shift_stage <= {shift_stage[1:0], e1_shift};
      read_stage <= {read_stage[1:0], e1_read};
    end
  end

  always @(posedge clk) begin
    high_stage <= {high_stage[1:0], e1_bin[6]};
    bank_stage <= {bank_stage[1:0], source_bank};
  end

  // stage 2: offset and reciprocal
  wire [15:0] recip;
  reg         e2_emit;
  reg  [15:0] e2_offset;
  reg  [15:0] e2_recip;
  reg         e2_zero;
  reg  [7:0]  e2_phase;

  mig_recip_rom u_recip (
    .index (e1_index),
    .value (recip)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      e2_emit <= 1'b0;
    else
      e2_emit <= e1_emit;
  end

  always @(posedge clk) begin
    e2_offset <= e1_offset;
    e2_recip <= recip;
    e2_zero <= e1_zero;
    e2_phase <= e1_phase;
  end

  // stage 3: offset times reciprocal, partial products
  reg        e3_emit;
  reg [23:0] e3_low;
  reg [23:0] e3_high;
  reg        e3_zero;
  reg [7:0]  e3_phase;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      e3_emit <= 1'b0;
    else
      e3_emit <= e2_emit;
  end

  always @(posedge clk) begin
    e3_low <= e2_offset * e2_recip[7:0];
    e3_high <= e2_offset * e2_recip[15:8];
    e3_zero <= e2_zero;
    e3_phase <= e2_phase;
  end

  // stage 4: weight, clamped to 16 bits
  wire [31:0] weight_full = {8'd0, e3_low} + {e3_high, 8'd0};
  reg         e4_emit;
  reg  [15:0] e4_frac;
  reg         e4_zero;
  reg  [7:0]  e4_phase;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      e4_emit <= 1'b0;
    else
      e4_emit <= e3_emit;
  end

  always @(posedge clk) begin
    e4_frac <= (weight_full[31:24] != 8'd0) ? 16'hFFFF : weight_full[23:8];
    e4_zero <= e3_zero;
    e4_phase <= e3_phase;
  end

  // window of bins i and i + 1, with their difference kept alongside
  wire [63:0] source_word_data = bank_stage[2] ? source_rdata[127:64] : source_rdata[63:0];
  wire [31:0] source_bin = read_stage[2] ? (high_stage[2] ? source_word_data[63:32] : source_word_data[31:0]) : 32'd0;
  reg  [31:0] window_a;
  reg  [31:0] window_b;
  reg  [16:0] diff_re;
  reg  [16:0] diff_im;

  always @(posedge clk) begin
    if (shift_stage[2]) begin
      window_a <= window_b;
      window_b <= source_bin;
      diff_re <= {source_bin[15], source_bin[15:0]} - {window_b[15], window_b[15:0]};
      diff_im <= {source_bin[31], source_bin[31:16]} - {window_b[31], window_b[31:16]};
    end
  end

  // stage 5: (b - a) * frac, partial products
  reg         e5_emit;
  reg  [24:0] e5_re_low;
  reg  [24:0] e5_re_high;
  reg  [24:0] e5_im_low;
  reg  [24:0] e5_im_high;
  reg  [31:0] e5_a;
  reg         e5_zero;
  reg  [7:0]  e5_phase;

  wire signed [8:0]  frac_low = {1'b0, e4_frac[7:0]};
  wire signed [8:0]  frac_high = {1'b0, e4_frac[15:8]};
  wire signed [16:0] diff_re_s = diff_re;
  wire signed [16:0] diff_im_s = diff_im;
  wire signed [24:0] re_low = diff_re_s * frac_low;
  wire signed [24:0] re_high = diff_re_s * frac_high;
  wire signed [24:0] im_low = diff_im_s * frac_low;
  wire signed [24:0] im_high = diff_im_s * frac_high;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      e5_emit <= 1'b0;
    else
      e5_emit <= e4_emit;
  end

  always @(posedge clk) begin
    e5_re_low <= re_low;
    e5_re_high <= re_high;
    e5_im_low <= im_low;
    e5_im_high <= im_high;
    e5_a <= window_a;
    e5_zero <= e4_zero;
    e5_phase <= e4_phase;
  end

  // stage 6: v = sat(a + rnd((b - a) * frac, 16))
  // Fold a in above the binary point, so one sum gives a + rnd(...).
  wire [34:0] re_sum = {{2{e5_re_high[24]}}, e5_re_high, 8'd0}
                     + {{10{e5_re_low[24]}}, e5_re_low}
                     + {{3{e5_a[15]}}, e5_a[15:0], 16'd0}
                     + 35'd32768;
  wire [34:0] im_sum = {{2{e5_im_high[24]}}, e5_im_high, 8'd0}
                     + {{10{e5_im_low[24]}}, e5_im_low}
                     + {{3{e5_a[31]}}, e5_a[31:16], 16'd0}
                     + 35'd32768;
  wire [18:0] re_value = re_sum[34:16];
  wire [18:0] im_value = im_sum[34:16];

  function automatic [15:0] clamp19;
    input [18:0] value;
    begin
      if (!value[18] && value[17:15] != 3'b000)
        clamp19 = 16'h7FFF;
      else if (value[18] && value[17:15] != 3'b111)
        clamp19 = 16'h8000;
      else
        clamp19 = value[15:0];
    end
  endfunction

  reg        e6_emit;
  reg [15:0] e6_re;
  reg [15:0] e6_im;
  reg        e6_zero;
  reg [7:0]  e6_phase;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      e6_emit <= 1'b0;
    else
      e6_emit <= e5_emit;
  end

  always @(posedge clk) begin
    e6_re <= clamp19(re_value);
    e6_im <= clamp19(im_value);
    e6_zero <= e5_zero;
    e6_phase <= e5_phase;
  end

  // phase factor on the lent multiplier
  assign mult_value = {e6_im[15], e6_im, e6_re[15], e6_re};
  assign mult_phase = e6_phase;

  reg [MULT_LATENCY-1:0] product_emit;
  reg [MULT_LATENCY-1:0] product_zero;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_emit <= {MULT_LATENCY{1'b0}};
    else
      product_emit <= {product_emit[MULT_LATENCY-2:0], e6_emit};
  end

  always @(posedge clk) begin
    product_zero <= {product_zero[MULT_LATENCY-2:0], e6_zero};
  end

  // products come in line and kz order, so a count places them
  reg  [10:0] out_count;
  wire        out_valid = product_emit[MULT_LATENCY-1];
  wire [6:0]  out_kz = out_count[6:0];
  wire [3:0]  out_line = out_count[10:7];
  wire [31:0] out_value = product_zero[MULT_LATENCY-1] ? 32'd0 : mult_product;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_count <= 11'd0;
    else if (start)
      out_count <= 11'd0;
    else if (out_valid)
      out_count <= out_count + 11'd1;
  end

  // collect the two bins of an accumulator word
  reg [31:0] low_value;
  reg        word_valid;
  reg [63:0] word_data;
  reg        word_bank;
  reg [8:0]  word_addr;

  wire word_issue = word_valid & (first ? cycle_odd : ~cycle_odd);

  always @(posedge clk) begin
    if (out_valid & ~out_kz[0])
      low_value <= out_value;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else if (out_valid & out_kz[0])
      word_valid <= 1'b1;
    else if (word_issue)
      word_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (out_valid & out_kz[0]) begin
      word_data <= {out_value, low_value};
      word_bank <= out_kz[1] ^ out_kz[2] ^ out_kz[3];
      word_addr <= {out_line, out_kz[6:2]};
    end
  end

  // Read the old word in even cycles and write back three cycles later, in
  // an odd one, so that a read and a write never meet on one bank.
  reg [2:0]  flight_valid;
  reg [2:0]  flight_bank;
  reg [26:0] flight_addr;
  reg        fill_slot;
  reg        drain_slot;
  reg [63:0] slot_data0;
  reg [63:0] slot_data1;

  wire read_issue = word_issue & ~first;
  wire write_back = flight_valid[2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 3'd0;
      fill_slot <= 1'b0;
      drain_slot <= 1'b0;
    end else begin
      flight_valid <= {flight_valid[1:0], read_issue};
      if (read_issue)
        fill_slot <= ~fill_slot;
      if (write_back)
        drain_slot <= ~drain_slot;
    end
  end

  always @(posedge clk) begin
    flight_bank <= {flight_bank[1:0], word_bank};
    flight_addr <= {flight_addr[17:0], word_addr};
    if (read_issue & ~fill_slot)
      slot_data0 <= word_data;
    if (read_issue & fill_slot)
      slot_data1 <= word_data;
  end

  // add with saturation, part by part
  function automatic [15:0] add_sat;
    input [15:0] x;
    input [15:0] y;
    reg   [16:0] sum;
    begin
      sum = {x[15], x} + {y[15], y};
      if (sum[16] != sum[15])
        add_sat = sum[16] ? 16'h8000 : 16'h7FFF;
      else
        add_sat = sum[15:0];
    end
  endfunction

  wire [63:0] old_word = flight_bank[2] ? acc_rdata[127:64] : acc_rdata[63:0];
  wire [63:0] new_word = drain_slot ? slot_data1 : slot_data0;
  wire [63:0] sum_word = {add_sat(old_word[63:48], new_word[63:48]),
                          add_sat(old_word[47:32], new_word[47:32]),
                          add_sat(old_word[31:16], new_word[31:16]),
                          add_sat(old_word[15:0], new_word[15:0])};

  wire first_write = word_issue & first;

  assign acc_valid = first_write | read_issue | write_back;
  assign acc_write = first_write | write_back;
  assign acc_bank = write_back ? flight_bank[2] : word_bank;
  assign acc_addr = write_back ? flight_addr[26:18] : word_addr;
  assign acc_wdata = write_back ? sum_word : word_data;

  // busy until the last write has left
  wire pipe_active = (state != STATE_IDLE) | e1_shift | e1_emit | (|shift_stage)
                   | e2_emit | e3_emit | e4_emit | e5_emit | e6_emit
                   | (|product_emit) | word_valid | (|flight_valid);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      running <= 1'b0;
    else if (start)
      running <= 1'b1;
    else if (~pipe_active)
      running <= 1'b0;
  end

  assign busy = running;
  assign done = running & ~pipe_active;

  // Simulation only: the checks below are judged once the reset has acted.
  // The register starts at zero and is set while the reset is asserted;
  // nothing else reads it, so synthesis removes it.
  reg checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) checks_on <= 1'b1;
  end

  // reads in even cycles, writes in odd ones
  always @(posedge clk) begin
    if (checks_on & rst_n & running) begin
      assert (!(read_issue & write_back));
      assert (!(out_valid & out_kz[0] & word_valid & ~word_issue));
    end
  end

endmodule
