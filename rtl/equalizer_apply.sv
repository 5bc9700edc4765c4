module equalizer_apply (
  input  logic               clk,
  input  logic signed [15:0] y_re,
  input  logic signed [15:0] y_im,
  input  logic signed [15:0] e_re,
  input  logic signed [15:0] e_im,
  input  logic [2:0]         limit,
  output logic signed [15:0] z_re,
  output logic signed [15:0] z_im,
  output logic [2:0]         drop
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
  logic [2:0]                  drop_next;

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

  // whether the sum, shifted by 12 + e, fits 16 bits
  function automatic logic fits(input logic signed [SUM_WIDTH-1:0] value, input int e);
    logic signed [SUM_WIDTH-1:0] top;
    top = value >>> (27 + e);
    return top == '0 || top == '1;
  endfunction

  // a decision factor drops the least bits, up to the limit, that bring
  // both components within 16 bits. the limit is zero for every bin
  always_comb begin
    drop_next = limit;
    for (int e = 4; e >= 0; e--) begin
      if (3'(e) <= limit && fits(sum_re, e) && fits(sum_im, e)) begin
        drop_next = 3'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    z_re <= clamp(sum_re >>> drop_next);
    z_im <= clamp(sum_im >>> drop_next);
    drop <= drop_next;
  end

endmodule
