module multiplier_32x32 (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [63:0] product
);

  logic [31:0] a_q;
  logic [31:0] b_q;
  logic [31:0] low_low;
  logic [31:0] low_high;
  logic [31:0] high_low;
  logic [31:0] high_high;

  // operands
  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // partial products
  always_ff @(posedge clk) begin
    low_low   <= a_q[15:0] * b_q[15:0];
    low_high  <= a_q[15:0] * b_q[31:16];
    high_low  <= a_q[31:16] * b_q[15:0];
    high_high <= a_q[31:16] * b_q[31:16];
  end

  // cross terms and final sum
  always_ff @(posedge clk) begin
    product <= {high_high, low_low} + {15'd0, {1'b0, low_high} + {1'b0, high_low}, 16'd0};
  end

endmodule
