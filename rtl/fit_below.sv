module fit_below (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic        below
);

  // 4 value(a) < 3 value(b) with value (1024 + m) 2^e. at exponents apart by
  // one or more the answer is fixed, since 4 Ma lies within 4,096 to 8,188
  // and 3 Mb within 3,072 to 6,141.
  logic [5:0]  exponent_a;
  logic [5:0]  exponent_b;
  logic [12:0] four_a;
  logic [12:0] three_b;

  assign exponent_a = a[15:10];
  assign exponent_b = b[15:10];
  assign four_a     = {1'b1, a[9:0], 2'd0};
  assign three_b    = {2'd1, b[9:0]} + {1'b1, b[9:0], 1'b0};

  always_comb begin
    if (a == 16'd0) begin
      below = b != 16'd0;
    end else if (b == 16'd0 || exponent_a > exponent_b) begin
      below = 1'b0;
    end else if (exponent_a == exponent_b) begin
      below = four_a < three_b;
    end else if (exponent_a + 6'd1 == exponent_b) begin
      below = {1'b0, four_a[12:1]} < three_b;
    end else begin
      below = 1'b1;
    end
  end

endmodule
