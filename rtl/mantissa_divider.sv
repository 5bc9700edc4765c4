module mantissa_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] numerator,
  input  logic [15:0] denominator,
  output logic [11:0] quotient
);

  // only the top 12 bits of floor(numerator 2^16 / denominator) reach a code,
  // so the divider stops there. three bits a cycle, ready four edges after start
  localparam int STEPS = 3;

  logic [15:0]      divisor;
  logic [15:0]      remainder;
  logic [1:0]       rounds;
  logic [15:0]      step_divisor;
  logic [15:0]      partial [STEPS+1];
  logic [16:0]      trial   [STEPS];
  logic [STEPS-1:0] bits;
  logic             active;

  assign step_divisor = start ? denominator : divisor;
  assign partial[0]   = start ? numerator : remainder;
  assign active       = start || rounds != 2'd0;

  // the first step of a division compares the numerator itself
  for (genvar i = 0; i < STEPS; i++) begin : g_step
    if (i == 0) begin : g_first
      assign trial[i] = start ? {1'b0, partial[i]} : {partial[i], 1'b0};
    end else begin : g_next
      assign trial[i] = {partial[i], 1'b0};
    end

    assign bits[STEPS-1-i] = trial[i] >= {1'b0, step_divisor};
    assign partial[i+1]    = bits[STEPS-1-i]
                           ? 16'(trial[i] - {1'b0, step_divisor})
                           : trial[i][15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounds <= 2'd0;
    end else if (start) begin
      rounds <= 2'd3;
    end else if (rounds != 2'd0) begin
      rounds <= rounds - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      divisor   <= step_divisor;
      remainder <= partial[STEPS];
      quotient  <= {quotient[11-STEPS:0], bits};
    end
  end

endmodule
