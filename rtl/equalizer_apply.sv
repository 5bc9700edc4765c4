module equalizer_apply (
  input  logic               clk,
  input  logic signed [15:0] y_re,
  input  logic signed [15:0] y_im,
  input  logic signed [15:0] e_re,
  input  logic signed [15:0] e_im,
  output logic signed [15:0] z_re,
  output logic signed [15:0] z_im
);

  // apply(y, e, 12) with e in Q4.12, in the three stages of factor_apply
  localparam int SUM_WIDTH = 33;

  localparam logic signed [SUM_WIDTH-1:0] HALF  = 34'sd2048;
  localparam logic signed [SUM_WIDTH-1:0] Z_MAX = 32767;
  localparam logic signed [SUM_WIDTH-1:0] Z_MIN = -32768;

  logic signed [31:0]          re_re;
  logic signed [31:0]          im_im;
  logic signed [31:0]          re_im;
  logic signed [31:0]          im_re;
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  // partial products
  always_ff @(posedge clk) begin
    re_re <= y_re * e_re;
    im_im <= y_im * e_im;
    re_im <= y_re * e_im;
    im_re <= y_im * e_re;
  end

  // sums with the rounding half
  always_ff @(posedge clk) begin
    sum_re <= SUM_WIDTH'(re_re) - SUM_WIDTH'(im_im) + HALF;
    sum_im <= SUM_WIDTH'(re_im) + SUM_WIDTH'(im_re) + HALF;
  end

  // shift and clamp
  function automatic logic signed [15:0] clamp(input logic signed [SUM_WIDTH-1:0] value);
    logic signed [SUM_WIDTH-1:0] shifted;
    shifted = value >>> 12;
    if (shifted > Z_MAX) begin
      clamp = 16'sh7fff;
    end else if (shifted < Z_MIN) begin
      clamp = 16'sh8000;
    end else begin
      clamp = shifted[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    z_re <= clamp(sum_re);
    z_im <= clamp(sum_im);
  end

endmodule
