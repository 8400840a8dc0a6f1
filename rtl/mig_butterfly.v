// Butterfly and split datapath

module mig_butterfly #(
  parameter TAG_WIDTH = 8
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 lend,
  input  wire [33:0]          lend_value,
  input  wire [7:0]           lend_phase,
  input  wire [1:0]           mode,
  input  wire                 conjugate,
  input  wire [31:0]          operand_a,
  input  wire [31:0]          operand_b,
  input  wire [7:0]           twiddle,
  input  wire [TAG_WIDTH-1:0] tag_in,
  output wire [31:0]          first,
  output wire [31:0]          second,
  output wire [TAG_WIDTH-1:0] tag_out
);

  // sign-extend the operands to 17 bits
  wire [16:0] a_re = {operand_a[15], operand_a[15:0]};
  wire [16:0] a_im = {operand_a[31], operand_a[31:16]};
  wire [16:0] b_re = {operand_b[15], operand_b[15:0]};
  wire [16:0] b_im = {operand_b[31], operand_b[31:16]};

  // the split takes a and conj(b)
  wire [16:0] b_im_used = mode[1] ? (17'd0 - b_im) : b_im;

  wire [16:0] sum_re = a_re + b_re;
  wire [16:0] sum_im = a_im + b_im_used;
  wire [16:0] diff_re = a_re - b_re;
  wire [16:0] diff_im = a_im - b_im_used;

  // the interpolator takes the multiplier while the engine is idle
  wire [16:0] z_re = lend ? lend_value[16:0] : diff_re;
  wire [16:0] z_im = lend ? lend_value[33:17] : diff_im;
  wire [16:0] s_re = lend ? 17'd0 : sum_re;
  wire [16:0] s_im = lend ? 17'd0 : sum_im;
  wire [7:0]  index = lend ? lend_phase : twiddle;
  wire        index_conjugate = lend ? 1'b0 : conjugate;
  wire [1:0]  mult_mode = lend ? 2'b00 : mode;

  wire [15:0] w_re;
  wire [15:0] w_im;

  mig_twiddle_rom u_twiddle (
    .index     (index),
    .conjugate (index_conjugate),
    .w_re      (w_re),
    .w_im      (w_im)
  );

  wire [15:0] first_re;
  wire [15:0] first_im;
  wire [15:0] second_re;
  wire [15:0] second_im;

  mig_complex_mult u_mult (
    .clk       (clk),
    .mode      (mult_mode),
    .z_re      (z_re),
    .z_im      (z_im),
    .w_re      (w_re),
    .w_im      (w_im),
    .s_re      (s_re),
    .s_im      (s_im),
    .first_re  (first_re),
    .first_im  (first_im),
    .second_re (second_re),
    .second_im (second_im)
  );

  assign first = {first_im, first_re};
  assign second = {second_im, second_re};

  // carry the tag alongside the three multiplier stages
  reg [TAG_WIDTH-1:0] tag_a;
  reg [TAG_WIDTH-1:0] tag_b;
  reg [TAG_WIDTH-1:0] tag_c;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_a <= {TAG_WIDTH{1'b0}};
      tag_b <= {TAG_WIDTH{1'b0}};
      tag_c <= {TAG_WIDTH{1'b0}};
    end else begin
      tag_a <= lend ? {TAG_WIDTH{1'b0}} : tag_in;
      tag_b <= tag_a;
      tag_c <= tag_b;
    end
  end

  assign tag_out = tag_c;

endmodule
