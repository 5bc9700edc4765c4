module complex_multiplier #(
  parameter int A_WIDTH   = 16,
  parameter int B_WIDTH   = 16,
  parameter int SUM_WIDTH = A_WIDTH + B_WIDTH + 1,
  parameter bit CONJUGATE = 1'b0
) (
  input  logic                        clk,
  input  logic signed [A_WIDTH-1:0]   a_re,
  input  logic signed [A_WIDTH-1:0]   a_im,
  input  logic signed [B_WIDTH-1:0]   b_re,
  input  logic signed [B_WIDTH-1:0]   b_im,
  input  logic signed [SUM_WIDTH-1:0] bias,
  output logic signed [SUM_WIDTH-1:0] p_re,
  output logic signed [SUM_WIDTH-1:0] p_im
);

  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [PRODUCT_WIDTH-1:0] re_re;
  logic signed [PRODUCT_WIDTH-1:0] im_im;
  logic signed [PRODUCT_WIDTH-1:0] re_im;
  logic signed [PRODUCT_WIDTH-1:0] im_re;

  // partial products
  always_ff @(posedge clk) begin
    re_re <= a_re * b_re;
    im_im <= a_im * b_im;
    re_im <= a_re * b_im;
    im_re <= a_im * b_re;
  end

  // a * b, or a * conj(b), with the bias given a cycle after the operands
  always_ff @(posedge clk) begin
    if (CONJUGATE) begin
      p_re <= SUM_WIDTH'(re_re) + SUM_WIDTH'(im_im) + bias;
      p_im <= SUM_WIDTH'(im_re) - SUM_WIDTH'(re_im) + bias;
    end else begin
      p_re <= SUM_WIDTH'(re_re) - SUM_WIDTH'(im_im) + bias;
      p_im <= SUM_WIDTH'(re_im) + SUM_WIDTH'(im_re) + bias;
    end
  end

endmodule
