module fft_butterfly #(
  parameter int WORD_WIDTH = 16
) (
  input  logic                         clk,

  input  logic signed [WORD_WIDTH-1:0] a_re,
  input  logic signed [WORD_WIDTH-1:0] a_im,
  input  logic signed [WORD_WIDTH-1:0] b_re,
  input  logic signed [WORD_WIDTH-1:0] b_im,
  input  logic signed [15:0]           w_re,
  input  logic signed [15:0]           w_im,
  input  logic                         rotate,

  output logic signed [WORD_WIDTH-1:0] x_re,
  output logic signed [WORD_WIDTH-1:0] x_im,
  output logic signed [WORD_WIDTH-1:0] y_re,
  output logic signed [WORD_WIDTH-1:0] y_im,
  output logic                         saturated
);

  // the largest partial product, (-2^(W-1)) (-128), still fits in W + 8 bits
  localparam int W       = WORD_WIDTH;
  localparam int PART    = W + 8;
  localparam int SUM     = W + 17;
  localparam int HIGH    = SUM - 14;

  // each 16-bit twiddle is split into a signed high byte and an unsigned low byte
  logic signed [8:0] w_re_high;
  logic signed [8:0] w_re_low;
  logic signed [8:0] w_im_high;
  logic signed [8:0] w_im_low;

  assign w_re_high = {w_re[15], w_re[15:8]};
  assign w_re_low  = {1'b0, w_re[7:0]};
  assign w_im_high = {w_im[15], w_im[15:8]};
  assign w_im_low  = {1'b0, w_im[7:0]};

  // partial products
  logic signed [PART-1:0] re_re_high;
  logic signed [PART-1:0] re_re_low;
  logic signed [PART-1:0] im_im_high;
  logic signed [PART-1:0] im_im_low;
  logic signed [PART-1:0] re_im_high;
  logic signed [PART-1:0] re_im_low;
  logic signed [PART-1:0] im_re_high;
  logic signed [PART-1:0] im_re_low;
  logic signed [W-1:0]    a_re_1;
  logic signed [W-1:0]    a_im_1;
  logic                   rotate_1;

  always_ff @(posedge clk) begin
    re_re_high  <= b_re * w_re_high;
    re_re_low   <= b_re * w_re_low;
    im_im_high  <= b_im * w_im_high;
    im_im_low   <= b_im * w_im_low;
    re_im_high  <= b_re * w_im_high;
    re_im_low   <= b_re * w_im_low;
    im_re_high  <= b_im * w_re_high;
    im_re_low   <= b_im * w_re_low;
    a_re_1      <= a_re;
    a_im_1      <= a_im;
    rotate_1    <= rotate;
  end

  // product sums
  logic signed [SUM-1:0] t_re;
  logic signed [SUM-1:0] t_im;

  assign t_re = (SUM'(re_re_high) <<< 8) + SUM'(re_re_low)
              - (SUM'(im_im_high) <<< 8) - SUM'(im_im_low);
  assign t_im = (SUM'(re_im_high) <<< 8) + SUM'(re_im_low)
              + (SUM'(im_re_high) <<< 8) + SUM'(im_re_low);

  // an index of 128 or more takes b w (-j), applied as a swap here and in the last stage
  // Only bits 14 and up of t are kept, with a flag for a nonzero rest. Below bit 14 the rounded
  // base is zero, so the rest never carries into the sum and borrows one from the difference.
  logic signed [HIGH-1:0] u_re;
  logic signed [HIGH-1:0] u_im;
  logic                   u_re_rest;
  logic                   u_im_rest;
  logic signed [W-1:0]    a_re_2;
  logic signed [W-1:0]    a_im_2;
  logic                   rotate_2;

  always_ff @(posedge clk) begin
    u_re      <= rotate_1 ? t_im[SUM-1:14] : t_re[SUM-1:14];
    u_im      <= rotate_1 ? t_re[SUM-1:14] : t_im[SUM-1:14];
    u_re_rest <= rotate_1 ? |t_im[13:0] : |t_re[13:0];
    u_im_rest <= rotate_1 ? |t_re[13:0] : |t_im[13:0];
    a_re_2    <= a_re_1;
    a_im_2    <= a_im_1;
    rotate_2  <= rotate_1;
  end

  // rounded sum and difference, from bit 14 up
  logic signed [HIGH-1:0] base_re;
  logic signed [HIGH-1:0] base_im;
  logic signed [HIGH-1:0] sum_re;
  logic signed [HIGH-1:0] diff_re;
  logic signed [HIGH-1:0] sum_im;
  logic signed [HIGH-1:0] diff_im;

  assign base_re = HIGH'(a_re_2) + HIGH'(1);
  assign base_im = HIGH'(a_im_2) + HIGH'(1);
  assign sum_re  = base_re + u_re;
  assign diff_re = base_re - u_re - HIGH'(u_re_rest);
  assign sum_im  = base_im + u_im;
  assign diff_im = base_im - u_im - HIGH'(u_im_rest);

  // saturation
  logic signed [W-1:0] sum_re_sat;
  logic signed [W-1:0] diff_re_sat;
  logic signed [W-1:0] sum_im_sat;
  logic signed [W-1:0] diff_im_sat;
  logic [3:0]          clamped;

  function automatic logic overflow(input logic signed [HIGH-1:0] value);
    logic [HIGH-W-1:0] top;
    top = value[HIGH-1:W];
    return !((&top) || !(|top));
  endfunction

  function automatic logic signed [W-1:0] clamp(input logic signed [HIGH-1:0] value);
    if (!overflow(value)) begin
      return value[W:1];
    end else if (value[HIGH-1]) begin
      return {1'b1, {(W - 1){1'b0}}};
    end else begin
      return {1'b0, {(W - 1){1'b1}}};
    end
  endfunction

  assign sum_re_sat  = clamp(sum_re);
  assign diff_re_sat = clamp(diff_re);
  assign sum_im_sat  = clamp(sum_im);
  assign diff_im_sat = clamp(diff_im);
  assign clamped     = {overflow(sum_re), overflow(diff_re), overflow(sum_im), overflow(diff_im)};

  assign x_re      = sum_re_sat;
  assign y_re      = diff_re_sat;
  assign x_im      = rotate_2 ? diff_im_sat : sum_im_sat;
  assign y_im      = rotate_2 ? sum_im_sat : diff_im_sat;
  assign saturated = |clamped;

endmodule
