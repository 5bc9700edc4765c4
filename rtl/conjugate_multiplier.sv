module conjugate_multiplier (
  input  logic               clk,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [32:0] p_re,
  output logic signed [29:0] p_im
);

  // b is a decision of at most 4,710 on an axis wherever p_im is taken, so the
  // cross products fit in 29 bits and p_im in 30
  logic signed [31:0] re_re;
  logic signed [31:0] im_im;
  logic signed [28:0] re_im;
  logic signed [28:0] im_re;

  // partial products
  always_ff @(posedge clk) begin
    re_re <= a_re * b_re;
    im_im <= a_im * b_im;
    re_im <= 29'(a_re * b_im);
    im_re <= 29'(a_im * b_re);
  end

  // a * conj(b)
  always_ff @(posedge clk) begin
    p_re <= 33'(re_re) + 33'(im_im);
    p_im <= 30'(im_re) - 30'(re_im);
  end

endmodule
