module factor_apply #(
  parameter int Y_WIDTH = 16
) (
  input  logic                      clk,
  input  logic signed [Y_WIDTH-1:0] y_re,
  input  logic signed [Y_WIDTH-1:0] y_im,
  input  logic signed [15:0]        f_re,
  input  logic signed [15:0]        f_im,
  input  logic [4:0]                shift,
  output logic signed [15:0]        z_re,
  output logic signed [15:0]        z_im
);

  // wide enough for the product plus a rounding bias of up to 2^30
  localparam int SUM_WIDTH = Y_WIDTH + 18;

  localparam logic signed [SUM_WIDTH-1:0] Z_MAX = 32767;
  localparam logic signed [SUM_WIDTH-1:0] Z_MIN = -32768;

  logic signed [SUM_WIDTH-1:0] bias;
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;
  logic [4:0]                  shift_1;
  logic [4:0]                  shift_2;

  // rounding bias, from the shift a cycle behind the operands
  always_comb begin
    bias = '0;
    if (shift_1 != 5'd0) begin
      bias[6'(shift_1) - 6'd1] = 1'b1;
    end
  end

  complex_multiplier #(
    .A_WIDTH   (Y_WIDTH),
    .B_WIDTH   (16),
    .SUM_WIDTH (SUM_WIDTH),
    .CONJUGATE (1'b0)
  ) u_multiplier (
    .clk  (clk),
    .a_re (y_re),
    .a_im (y_im),
    .b_re (f_re),
    .b_im (f_im),
    .bias (bias),
    .p_re (sum_re),
    .p_im (sum_im)
  );

  always_ff @(posedge clk) begin
    shift_1 <= shift;
    shift_2 <= shift_1;
  end

  // shift and clamp
  function automatic logic signed [15:0] scale(input logic signed [SUM_WIDTH-1:0] value,
                                               input logic [4:0] amount);
    logic signed [SUM_WIDTH-1:0] shifted;
    shifted = value >>> amount;
    if (shifted > Z_MAX) begin
      scale = 16'sh7fff;
    end else if (shifted < Z_MIN) begin
      scale = 16'sh8000;
    end else begin
      scale = shifted[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    z_re <= scale(sum_re, shift_2);
    z_im <= scale(sum_im, shift_2);
  end

endmodule
