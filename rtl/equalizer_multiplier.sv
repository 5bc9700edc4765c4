module equalizer_multiplier (
  input  logic               clk,
  input  logic signed [15:0] a,
  input  logic [11:0]        b,
  output logic signed [27:0] product
);

  logic signed [21:0] low;
  logic signed [21:0] high;

  // partial products on the two halves of the quotient
  always_ff @(posedge clk) begin
    low  <= 22'(a * $signed({1'b0, b[5:0]}));
    high <= 22'(a * $signed({1'b0, b[11:6]}));
  end

  // a 16-bit signed value times a 12-bit quotient always fits in 28 bits, and
  // the sum is left to the stage that takes it
  assign product = 28'(low) + (28'(high) <<< 6);

endmodule
