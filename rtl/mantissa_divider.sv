module mantissa_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] numerator,
  input  logic [15:0] denominator,
  output logic [11:0] quotient
);

  // only the top 12 bits of floor(numerator 2^16 / denominator) are used, so
  // the divider stops there. each half gives six bits at three a cycle and
  // hands on to the next, so a division may start every second cycle and is
  // ready four edges after its start. the denominator must be held for the
  // cycle after the start, which the upper half takes it from directly.
  localparam int STEPS = 3;

  logic        upper_second;
  logic        lower_first;
  logic        lower_second;
  logic [15:0] upper_remainder;
  logic [2:0]  upper_bits;
  logic [15:0] lower_divisor;
  logic [15:0] lower_remainder;
  logic [8:0]  lower_bits;

  logic [15:0]      upper_partial [STEPS+1];
  logic [16:0]      upper_trial   [STEPS];
  logic [STEPS-1:0] upper_step_bits;
  logic [15:0]      lower_partial [STEPS+1];
  logic [16:0]      lower_trial   [STEPS];
  logic [STEPS-1:0] lower_step_bits;

  // upper half, from the numerator or from its own remainder
  assign upper_partial[0] = start ? numerator : upper_remainder;

  // the first step of a division compares the numerator itself
  for (genvar i = 0; i < STEPS; i++) begin : g_upper
    if (i == 0) begin : g_first
      assign upper_trial[i] = start ? {1'b0, upper_partial[i]} : {upper_partial[i], 1'b0};
    end else begin : g_next
      assign upper_trial[i] = {upper_partial[i], 1'b0};
    end

    assign upper_step_bits[STEPS-1-i] = upper_trial[i] >= {1'b0, denominator};
    assign upper_partial[i+1]         = upper_step_bits[STEPS-1-i]
                                      ? 16'(upper_trial[i] - {1'b0, denominator})
                                      : upper_trial[i][15:0];
  end

  // lower half
  assign lower_partial[0] = lower_remainder;

  for (genvar i = 0; i < STEPS; i++) begin : g_lower
    assign lower_trial[i]             = {lower_partial[i], 1'b0};
    assign lower_step_bits[STEPS-1-i] = lower_trial[i] >= {1'b0, lower_divisor};
    assign lower_partial[i+1]         = lower_step_bits[STEPS-1-i]
                                      ? 16'(lower_trial[i] - {1'b0, lower_divisor})
                                      : lower_trial[i][15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_second <= 1'b0;
      lower_first  <= 1'b0;
      lower_second <= 1'b0;
    end else begin
      upper_second <= start;
      lower_first  <= upper_second;
      lower_second <= lower_first;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      upper_remainder <= upper_partial[STEPS];
      upper_bits      <= upper_step_bits;
    end

    if (upper_second) begin
      lower_divisor   <= denominator;
      lower_remainder <= upper_partial[STEPS];
      lower_bits[5:0] <= {upper_bits, upper_step_bits};
    end else if (lower_first) begin
      lower_remainder <= lower_partial[STEPS];
      lower_bits      <= {lower_bits[5:0], lower_step_bits};
    end

    if (lower_second) begin
      quotient <= {lower_bits, lower_step_bits};
    end
  end

endmodule
