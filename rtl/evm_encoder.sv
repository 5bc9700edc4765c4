module evm_encoder (
  input  logic [11:0]       quotient,
  input  logic signed [8:0] exponent_base,
  input  logic              numerator_zero,
  input  logic              denominator_zero,
  output logic [15:0]       code
);

  logic signed [9:0] exponent;
  logic [9:0]        mantissa;

  // a quotient of 2 or more raises the exponent by one
  assign exponent = exponent_base + $signed({9'd0, quotient[11]});
  assign mantissa = quotient[11] ? quotient[10:1] : quotient[9:0];

  always_comb begin
    if (numerator_zero) begin
      code = 16'h0000;
    end else if (denominator_zero) begin
      code = 16'hFBFF;
    end else if (exponent <= 0) begin
      code = 16'h0000;
    end else if (exponent >= 63) begin
      code = 16'hFBFF;
    end else begin
      code = {exponent[5:0], mantissa};
    end
  end

endmodule
