// Complex multiplier with rounding and split

module mig_complex_mult (
  input  wire        clk,
  input  wire [1:0]  mode,
  input  wire [16:0] z_re,
  input  wire [16:0] z_im,
  input  wire [15:0] w_re,
  input  wire [15:0] w_im,
  input  wire [16:0] s_re,
  input  wire [16:0] s_im,
  output reg  [15:0] first_re,
  output reg  [15:0] first_im,
  output reg  [15:0] second_re,
  output reg  [15:0] second_im
);

  // mode[1] selects the split, mode[0] the rounding by 16 instead of 15

  // saturate to 16 bits
  function automatic [15:0] sat16;
    input signed [21:0] value;
    begin
      if (value > 22'sd32767)
        sat16 = 16'h7fff;
      else if (value < -22'sd32768)
        sat16 = 16'h8000;
      else
        sat16 = value[15:0];
    end
  endfunction

  // input stage
  reg signed [16:0] za_re;
  reg signed [16:0] za_im;
  reg signed [15:0] wa_re;
  reg signed [15:0] wa_im;
  reg signed [16:0] sa_re;
  reg signed [16:0] sa_im;
  reg        [1:0]  mode_a;

  always @(posedge clk) begin
    za_re <= z_re;
    za_im <= z_im;
    wa_re <= w_re;
    wa_im <= w_im;
    sa_re <= s_re;
    sa_im <= s_im;
    mode_a <= mode;
  end

  // product stage, three products:
  // zr*wr - zi*wi = wr*(zr + zi) - zi*(wr + wi)
  // zr*wi + zi*wr = wr*(zr + zi) + zr*(wi - wr)
  wire signed [17:0] z_sum = za_re + za_im;
  wire signed [16:0] w_sum = wa_re + wa_im;
  wire signed [16:0] w_diff = wa_im - wa_re;

  reg signed [33:0] product_shared;
  reg signed [33:0] product_re;
  reg signed [33:0] product_im;
  reg signed [16:0] sb_re;
  reg signed [16:0] sb_im;
  reg        [1:0]  mode_b;

  always @(posedge clk) begin
    product_shared <= wa_re * z_sum;
    product_re <= za_im * w_sum;
    product_im <= za_re * w_diff;
    sb_re <= sa_re;
    sb_im <= sa_im;
    mode_b <= mode_a;
  end

  // sum, round and saturate stage
  wire split = mode_b[1];
  wire scaled = mode_b[0];

  // rnd(x, 17) of S * 2**15 + y is (S + 2) * 2**15 + y shifted by 17
  wire signed [35:0] split_re = {{4{sb_re[16]}}, sb_re, 15'd0} + 36'sd65536;
  wire signed [35:0] split_im = {{4{sb_im[16]}}, sb_im, 15'd0} + 36'sd65536;
  wire signed [35:0] mul_round = scaled ? 36'sd32768 : 36'sd16384;

  // The split's -rnd(Si * 2**15 + Mr, 17) is formed as
  // floor((-(Si * 2**15) - Mr + 2**16 - 1) / 2**17), so that no negation
  // follows the sum. The operands are inverted instead, with the carry in the offset.
  wire signed [17:0] negated_s_im = 18'sd0 - {sb_im[16], sb_im};
  wire signed [35:0] split_negated_im = {{3{negated_s_im[17]}}, negated_s_im, 15'd0} + 36'sd65536;
  wire signed [35:0] product_shared_wide = product_shared;
  wire signed [35:0] product_re_wide = product_re;
  wire signed [35:0] rr_first = split ? ~product_shared_wide : product_shared_wide;
  wire signed [35:0] rr_second = split ? product_re_wide : ~product_re_wide;

  wire signed [35:0] offset_rr = split ? split_negated_im : (mul_round + 36'sd1);
  wire signed [35:0] offset_ri = split ? split_re : mul_round;

  wire signed [35:0] sum_rr = offset_rr + rr_first + rr_second;
  wire signed [35:0] sum_ri = offset_ri + product_shared + product_im;
  wire signed [35:0] sum_mirror_re = split_re - product_shared - product_im;
  wire signed [35:0] sum_mirror_im = split_im - product_shared + product_re;

  wire signed [35:0] rr_by_15 = sum_rr >>> 15;
  wire signed [35:0] rr_by_16 = sum_rr >>> 16;
  wire signed [35:0] rr_by_17 = sum_rr >>> 17;
  wire signed [35:0] ri_by_15 = sum_ri >>> 15;
  wire signed [35:0] ri_by_16 = sum_ri >>> 16;
  wire signed [35:0] ri_by_17 = sum_ri >>> 17;
  wire signed [35:0] mirror_re_by_17 = sum_mirror_re >>> 17;
  wire signed [35:0] mirror_im_by_17 = sum_mirror_im >>> 17;

  wire signed [21:0] shifted_rr = split ? rr_by_17[21:0] : (scaled ? rr_by_16[21:0] : rr_by_15[21:0]);
  wire signed [21:0] shifted_ri = split ? ri_by_17[21:0] : (scaled ? ri_by_16[21:0] : ri_by_15[21:0]);
  wire signed [21:0] shifted_mirror_re = mirror_re_by_17[21:0];
  wire signed [21:0] shifted_mirror_im = mirror_im_by_17[21:0];

  // the butterfly's upper output is rnd(a + b, 1) or a + b
  wire signed [17:0] sum_plus_re = {sb_re[16], sb_re} + 18'sd1;
  wire signed [17:0] sum_plus_im = {sb_im[16], sb_im} + 18'sd1;
  wire signed [21:0] upper_re = scaled ? {{5{sum_plus_re[17]}}, sum_plus_re[17:1]} : {{5{sb_re[16]}}, sb_re};
  wire signed [21:0] upper_im = scaled ? {{5{sum_plus_im[17]}}, sum_plus_im[17:1]} : {{5{sb_im[16]}}, sb_im};

  always @(posedge clk) begin
    if (split) begin
      first_re <= sat16(shifted_ri);
      first_im <= sat16(shifted_mirror_im);
      second_re <= sat16(shifted_mirror_re);
      second_im <= sat16(shifted_rr);
    end else begin
      first_re <= sat16(upper_re);
      first_im <= sat16(upper_im);
      second_re <= sat16(shifted_rr);
      second_im <= sat16(shifted_ri);
    end
  end

endmodule
