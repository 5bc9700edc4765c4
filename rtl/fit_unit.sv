module fit_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [37:0] p_re,
  input  logic signed [37:0] p_im,
  input  logic        [33:0] q,
  input  logic        [41:0] w,
  output logic               busy,
  output logic               done,
  output logic        [15:0] fit
);

  // one step a cycle. a step passes one value through the shared normalizer,
  // and the multiplier takes the operands of the step before. once the
  // normalizer has taken W, its register holds the numerator and then the
  // remainder and quotient of the division.
  localparam logic [4:0] STEP_IM_LENGTH = 5'd0;
  localparam logic [4:0] STEP_A         = 5'd1;
  localparam logic [4:0] STEP_B         = 5'd2;
  localparam logic [4:0] STEP_W         = 5'd3;
  localparam logic [4:0] STEP_Q         = 5'd4;
  localparam logic [4:0] STEP_RE        = 5'd16;
  localparam logic [4:0] STEP_IM        = 5'd17;
  localparam logic [4:0] STEP_NUMERATOR = 5'd18;
  localparam logic [4:0] STEP_DIVIDE    = 5'd19;
  localparam logic [4:0] STEP_LAST      = 5'd30;

  logic [4:0]         step;
  logic signed [37:0] p_re_q;
  logic signed [37:0] p_im_q;
  logic [33:0]        q_q;
  logic [41:0]        w_q;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 5'd0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && step == STEP_LAST && !start;
      if (start) begin
        step <= STEP_IM_LENGTH;
        busy <= 1'b1;
      end else if (busy) begin
        step <= step + 5'd1;
        if (step == STEP_LAST) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // normalizer: bit length of |v| and v 2^15 >> amount, floored
  logic signed [42:0] value;
  logic [41:0]        magnitude;
  logic [5:0]         lead;
  logic               value_zero;
  logic [5:0]         length;
  logic [5:0]         length_max;
  logic [5:0]         amount;
  logic signed [57:0] scaled;
  logic [15:0]        mantissa;
  logic [5:0]         im_length;
  logic [5:0]         a_length;
  logic [5:0]         p_length;

  always_comb begin
    unique case (step)
      STEP_A:                  value = 43'(p_re_q) - 43'($signed({1'b0, q_q}));
      STEP_W, STEP_NUMERATOR:  value = $signed({1'b0, w_q});
      STEP_Q:                  value = $signed({9'd0, q_q});
      STEP_RE:                 value = 43'(p_re_q);
      default:                 value = 43'(p_im_q);
    endcase
  end

  assign magnitude = 42'(value[42] ? -value : value);

  leading_zero_count #(
    .WIDTH (64)
  ) u_lead (
    .value ({magnitude, 22'd0}),
    .count (lead),
    .zero  (value_zero)
  );

  assign length     = value_zero ? 6'd0 : 6'd42 - lead;
  assign length_max = length > im_length ? length : im_length;

  always_comb begin
    unique case (step)
      STEP_A, STEP_RE: amount = length_max;
      STEP_B:          amount = a_length;
      STEP_IM:         amount = p_length;
      STEP_NUMERATOR:  amount = length - 6'd1;
      default:         amount = length;
    endcase
  end

  assign scaled   = {value, 15'd0};
  assign mantissa = 16'(scaled >>> amount);

  // shared exponents of P - Q and P, by the longer component
  always_ff @(posedge clk) begin
    if (busy && step == STEP_IM_LENGTH) begin
      im_length <= length;
    end
    if (busy && step == STEP_A) begin
      a_length <= length_max;
    end
    if (busy && step == STEP_RE) begin
      p_length <= length_max;
    end
  end

  // multiplier, squares and W Q
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [31:0] product;
  logic               take_a;
  logic               take_b;

  assign take_a = busy && (step == STEP_A || step == STEP_B || step == STEP_Q || step == STEP_RE || step == STEP_IM);
  assign take_b = busy && (step == STEP_A || step == STEP_B || step == STEP_W || step == STEP_RE || step == STEP_IM);

  always_ff @(posedge clk) begin
    if (take_a) begin
      operand_a <= mantissa;
    end
    if (take_b) begin
      operand_b <= mantissa;
    end
  end

  assign product = operand_a * operand_b;

  // |P - Q|^2 and then |P|^2, each as two squares, held 2^5 up. in between,
  // |P - Q|^2 2^5 is shifted right by d + 1, four bits or one a step, and
  // the bits shifted out are kept as a sticky bit. d is the exponent of W Q
  // less that of |P - Q|^2. a shift of 37 leaves only the sticky bit, and
  // the eleven steps between STEP_Q and STEP_RE cover it.
  logic [36:0]       sum;
  logic [36:0]       sum_next;
  logic              sum_rest;
  logic signed [8:0] exponent;
  logic signed [8:0] difference;
  logic [5:0]        align_count;
  logic              aligning;
  logic              top_code;
  logic              zero_code;

  assign difference = exponent + $signed({3'd0, length}) - $signed({2'd0, a_length, 1'b0});
  assign sum_next   = sum + {product[31:0], 5'd0};
  assign aligning   = step > STEP_Q && step < STEP_RE;

  always_ff @(posedge clk) begin
    if (busy) begin
      if (step == STEP_B || step == STEP_IM) begin
        sum <= {product[31:0], 5'd0};
      end else if (step == STEP_W || step == STEP_NUMERATOR) begin
        sum <= sum_next;
      end else if (aligning && align_count >= 6'd4) begin
        sum <= sum >> 4;
      end else if (aligning && align_count != 6'd0) begin
        sum <= sum >> 1;
      end

      if (step == STEP_Q) begin
        align_count <= difference > 9'sd36 ? 6'd37 : 6'(difference + 9'sd1);
        sum_rest    <= 1'b0;
      end else if (aligning && align_count >= 6'd4) begin
        align_count <= align_count - 6'd4;
        sum_rest    <= sum_rest || sum[3:0] != 4'd0;
      end else if (aligning && align_count != 6'd0) begin
        align_count <= align_count - 6'd1;
        sum_rest    <= sum_rest || sum[0];
      end
    end
  end

  // numerator 16 W Q - |P - Q|^2 2^(4 - d), floored. the sticky bit counts
  // as a half below the subtrahend, so that one subtraction floors it. where
  // d > 4 the numerator keeps at least 31 bits, so its top 16 bits and its
  // length are those of the exact value.
  logic signed [38:0] numerator_half;
  logic signed [37:0] numerator;

  assign numerator_half = $signed({4'd0, product[29:0], 5'd0}) - $signed({1'b0, sum, sum_rest});
  assign numerator      = numerator_half[38:1];

  // code exponent: length(numerator) + length(W) + length(Q) - 2 length(P)
  // - length(|P|^2) + 43
  logic [5:0]  sum_length;
  logic [15:0] divisor;

  always_comb begin
    if (sum[36]) begin
      sum_length = 6'd32;
      divisor    = sum[36:21];
    end else if (sum[35]) begin
      sum_length = 6'd31;
      divisor    = sum[35:20];
    end else if (sum[34]) begin
      sum_length = 6'd30;
      divisor    = sum[34:19];
    end else begin
      sum_length = 6'd29;
      divisor    = sum[33:18];
    end
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      unique case (step)
        STEP_W:         exponent <= $signed({3'd0, length});
        STEP_Q:         exponent <= exponent + $signed({3'd0, length});
        STEP_NUMERATOR: exponent <= exponent + $signed({3'd0, length}) - $signed({2'd0, p_length, 1'b0}) + 9'sd43;
        STEP_DIVIDE:    exponent <= exponent - $signed({3'd0, sum_length});
        default: begin
        end
      endcase
    end
  end

  // zero for a numerator of zero or less, top code for Q = 0 or P = 0
  always_ff @(posedge clk) begin
    if (start) begin
      top_code  <= 1'b0;
      zero_code <= 1'b0;
    end else if (busy) begin
      if ((step == STEP_Q && length == 6'd0) || (step == STEP_RE && length_max == 6'd0)) begin
        top_code <= 1'b1;
      end
      if ((step == STEP_Q && difference < -9'sd1) || (step == STEP_RE && numerator <= 38'sd0)) begin
        zero_code <= 1'b1;
      end
    end
  end

  // sums, then numerator, remainder and quotient in the place of W
  logic [17:0] remainder_less;
  logic        quotient_bit;

  assign remainder_less = {1'b0, w_q[16:0]} - {2'd0, divisor};
  assign quotient_bit   = !remainder_less[17];

  always_ff @(posedge clk) begin
    if (start) begin
      p_re_q <= p_re;
      p_im_q <= p_im;
      q_q    <= q;
      w_q    <= w;
    end else if (busy && step == STEP_RE) begin
      w_q <= 42'(numerator);
    end else if (busy && step == STEP_NUMERATOR) begin
      w_q[16:0] <= {1'b0, mantissa};
    end else if (busy && step >= STEP_DIVIDE) begin
      w_q[28:17] <= {w_q[27:17], quotient_bit};
      w_q[16:0]  <= {quotient_bit ? remainder_less[15:0] : w_q[15:0], 1'b0};
    end
  end

  evm_encoder u_encoder (
    .quotient         (w_q[28:17]),
    .exponent_base    (exponent),
    .numerator_zero   (zero_code && !top_code),
    .denominator_zero (top_code),
    .code             (fit)
  );

endmodule
