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

  // One value a step passes the shared normalizer, and the multiplier takes
  // one 13x13 partial product a step. |P|^2 comes first, then the term of
  // W Q and |P - Q|^2 with the lower exponent, its alignment and the other
  // term. The order of the two terms is set at STEP_ORDER, so the steps
  // after it depend on order_second (|P - Q|^2 taken first).
  localparam logic [5:0] STEP_IM_LENGTH = 6'd0;
  localparam logic [5:0] STEP_RE        = 6'd1;
  localparam logic [5:0] STEP_A_LENGTH  = 6'd2;
  localparam logic [5:0] STEP_IM        = 6'd4;
  localparam logic [5:0] STEP_W         = 6'd5;
  localparam logic [5:0] STEP_Q_LENGTH  = 6'd6;
  localparam logic [5:0] STEP_ORDER     = 6'd8;
  localparam logic [5:0] STEP_NUMERATOR = 6'd27;
  localparam logic [5:0] STEP_DIVIDE    = 6'd28;
  localparam logic [5:0] STEP_LAST      = 6'd33;

  typedef enum logic [2:0] {
    SOURCE_IM, SOURCE_RE, SOURCE_A, SOURCE_W, SOURCE_Q, SOURCE_N
  } source_t;

  // partial products of a square (low low, low high twice, high high) and
  // of W Q, the operand's half against a half of W's mantissa
  typedef enum logic [2:0] {
    PART_LOW, PART_CROSS, PART_HIGH, PART_W_LOW_LOW, PART_W_LOW_HIGH, PART_W_HIGH_LOW, PART_W_HIGH_HIGH
  } part_t;

  logic [5:0]         step;
  logic signed [37:0] p_re_q;
  logic signed [37:0] p_im_q;
  logic [33:0]        q_q;
  logic [41:0]        w_q;
  logic signed [24:0] operand;
  logic signed [50:0] sum;
  logic [15:0]        divisor;
  logic [5:0]         im_length;
  logic [5:0]         p_length;
  logic [5:0]         a_length;
  logic signed [7:0]  difference;
  logic signed [8:0]  exponent;
  logic               order_second;
  logic               order_next;
  logic               top_code;
  logic               zero_code;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 6'd0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && step == STEP_LAST && !start;
      if (start) begin
        step <= STEP_IM_LENGTH;
        busy <= 1'b1;
      end else if (busy) begin
        step <= step + 6'd1;
        if (step == STEP_LAST) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // step decode
  source_t source;
  logic    take_operand;
  logic    multiply;
  part_t   part;
  logic    subtract;
  logic    carry_one;
  logic    align;

  always_comb begin
    source       = SOURCE_IM;
    take_operand = 1'b0;
    multiply     = 1'b0;
    part         = PART_LOW;
    subtract     = 1'b0;
    carry_one    = 1'b0;
    align        = 1'b0;

    unique case (step)
      STEP_IM_LENGTH: source = SOURCE_IM;
      STEP_RE: begin
        source       = SOURCE_RE;
        take_operand = 1'b1;
      end
      STEP_A_LENGTH: source = SOURCE_A;
      STEP_IM: begin
        source       = SOURCE_IM;
        take_operand = 1'b1;
      end
      STEP_W:        source = SOURCE_W;
      STEP_Q_LENGTH: source = SOURCE_Q;
      STEP_ORDER: begin
        source       = order_next ? SOURCE_A : SOURCE_Q;
        take_operand = 1'b1;
      end
      STEP_NUMERATOR: source = SOURCE_N;
      default: begin
        if (order_second) begin
          // |P - Q|^2 at 9 to 14, alignment at 15 to 22, W Q at 23 to 26
          if (step == 6'd11) begin
            source       = SOURCE_IM;
            take_operand = 1'b1;
          end
          if (step == 6'd14) begin
            source       = SOURCE_Q;
            take_operand = 1'b1;
          end
          align = step >= 6'd15 && step <= 6'd22;
        end else begin
          // W Q at 9 to 12, alignment at 13 to 20, |P - Q|^2 at 21 to 26
          if (step == 6'd12) begin
            source       = SOURCE_A;
            take_operand = 1'b1;
          end
          align = step >= 6'd13 && step <= 6'd20;
          if (step == 6'd23) begin
            source       = SOURCE_IM;
            take_operand = 1'b1;
          end
        end
      end
    endcase

    // multiplier steps
    if (step >= 6'd2 && step <= 6'd7) begin
      multiply = 1'b1;
      part     = step == 6'd2 || step == 6'd5 ? PART_LOW : step == 6'd3 || step == 6'd6 ? PART_CROSS : PART_HIGH;
    end
    if (step >= 6'd9 && step <= 6'd26 && !align) begin
      multiply = 1'b1;
      if (order_second == (step <= 6'd14)) begin
        subtract = 1'b1;
        unique case ((step - (order_second ? 6'd9 : 6'd21)) % 6'd3)
          6'd0:    part = PART_LOW;
          6'd1:    part = PART_CROSS;
          default: part = PART_HIGH;
        endcase
      end else begin
        carry_one = order_second && step == 6'd23;
        unique case (step[1:0] - (order_second ? 2'd3 : 2'd1))
          2'd0:    part = PART_W_LOW_LOW;
          2'd1:    part = PART_W_LOW_HIGH;
          2'd2:    part = PART_W_HIGH_LOW;
          default: part = PART_W_HIGH_HIGH;
        endcase
      end
    end
  end

  // normalizer: bit length of |v| and v 2^24 >> amount, floored. P.im at a
  // shift is b after STEP_IM, shifted by the length of P - Q.
  logic signed [48:0] value;
  logic [47:0]        magnitude;
  logic [5:0]         lead;
  logic               value_zero;
  logic [5:0]         length;
  logic [5:0]         length_max;
  logic [5:0]         amount;
  logic signed [72:0] scaled;
  logic signed [24:0] mantissa;

  always_comb begin
    unique case (source)
      SOURCE_RE: value = 49'(p_re_q);
      SOURCE_A:  value = 49'(p_re_q) - 49'($signed({1'b0, q_q}));
      SOURCE_W:  value = $signed({7'd0, w_q});
      SOURCE_Q:  value = $signed({15'd0, q_q});
      SOURCE_N:  value = $signed({1'b0, sum[47:0]});
      default:   value = 49'(p_im_q);
    endcase
  end

  // the signed values fit in 40 bits, so only those bits are negated
  logic [39:0] negated;

  assign negated   = -value[39:0];
  assign magnitude = value[48] ? {8'd0, negated} : value[47:0];

  leading_zero_count #(
    .WIDTH (64)
  ) u_lead (
    .value ({magnitude, 16'd0}),
    .count (lead),
    .zero  (value_zero)
  );

  assign length     = value_zero ? 6'd0 : 6'd48 - lead;
  assign length_max = length > im_length ? length : im_length;

  always_comb begin
    unique case (source)
      SOURCE_RE: amount = length_max + 6'd9;
      SOURCE_A:  amount = a_length;
      SOURCE_N:  amount = length + 6'd8;
      SOURCE_IM: amount = step == STEP_IM ? p_length + 6'd9 : a_length;
      default:   amount = length;
    endcase
  end

  assign scaled   = {value, 24'd0};
  assign mantissa = 25'(scaled >>> amount);

  always_ff @(posedge clk) begin
    if (busy && take_operand) begin
      operand <= mantissa;
    end
  end

  // own copy of the sums, W replaced by its mantissa once normalized
  always_ff @(posedge clk) begin
    if (start) begin
      p_re_q <= p_re;
      p_im_q <= p_im;
      q_q    <= q;
      w_q    <= w;
    end else if (busy && step == STEP_W) begin
      w_q[23:0] <= mantissa[23:0];
    end
  end

  // lengths, and the exponent difference of W Q and |P - Q|^2, which becomes
  // the count of the alignment at STEP_ORDER
  logic [7:0]        shift_total;
  logic [7:0]        align_shift;

  assign order_next  = !difference[7];
  assign shift_total = order_next ? difference : -difference;

  always_ff @(posedge clk) begin
    if (busy) begin
      unique case (step)
        STEP_IM_LENGTH: im_length <= length;
        STEP_RE:        p_length <= length_max;
        STEP_A_LENGTH: begin
          a_length   <= length_max;
          difference <= -$signed({1'b0, length_max, 1'b0});
        end
        STEP_W, STEP_Q_LENGTH: difference <= difference + $signed({2'd0, length});
        STEP_ORDER: begin
          order_second <= order_next;
          difference   <= shift_total > 8'd50 ? 8'sd50 : shift_total;
        end
        default: begin
          if (align) begin
            difference <= difference - $signed(align_shift);
          end
        end
      endcase
    end
  end

  // top code for Q = 0 or P = 0, taken from the inputs at the start
  always_ff @(posedge clk) begin
    if (start) begin
      top_code <= q == 34'd0 || (p_re == 38'sd0 && p_im == 38'sd0);
    end
  end

  // multiplier, one 13x13 partial product a step
  logic signed [12:0] operand_low;
  logic signed [12:0] operand_high;
  logic signed [12:0] factor_a;
  logic signed [12:0] factor_b;
  logic signed [25:0] product;
  logic signed [50:0] term;

  assign operand_low  = $signed({1'b0, operand[11:0]});
  assign operand_high = operand[24:12];

  always_comb begin
    unique case (part)
      PART_LOW:  {factor_a, factor_b} = {operand_low, operand_low};
      PART_CROSS: {factor_a, factor_b} = {operand_low, operand_high};
      PART_HIGH: {factor_a, factor_b} = {operand_high, operand_high};
      PART_W_LOW_LOW:  {factor_a, factor_b} = {operand_low, 1'b0, w_q[11:0]};
      PART_W_LOW_HIGH: {factor_a, factor_b} = {operand_low, 1'b0, w_q[23:12]};
      PART_W_HIGH_LOW: {factor_a, factor_b} = {operand_high, 1'b0, w_q[11:0]};
      default:         {factor_a, factor_b} = {operand_high, 1'b0, w_q[23:12]};
    endcase
  end

  assign product = factor_a * factor_b;

  always_comb begin
    unique case (part)
      PART_LOW, PART_W_LOW_LOW:          term = 51'(product);
      PART_CROSS:                        term = 51'(product) <<< 13;
      PART_HIGH, PART_W_HIGH_HIGH:       term = 51'(product) <<< 24;
      default:                           term = 51'(product) <<< 12;
    endcase
  end

  // alignment by 16, 4 or 1 bits a step, greedy, so that a shift of up to
  // 50 takes at most eight steps. the lower term, kept in ones' complement
  // where it is |P - Q|^2, is floored by the arithmetic shift.
  assign align_shift = difference >= 8'sd16 ? 8'd16 : difference >= 8'sd4 ? 8'd4 :
                       difference != 8'sd0 ? 8'd1 : 8'd0;

  // sums, then the numerator's top bits, remainder and quotient in the low bits
  logic signed [50:0] sum_base;
  logic signed [50:0] sum_next;
  logic [5:0]         divisor_length;
  logic [16:0]        remainder_less;
  logic               quotient_bit;

  assign sum_base = step == STEP_A_LENGTH ? 51'sd0 : sum;

  // two quotient bits a step
  logic [16:0] remainder_next;
  logic [16:0] remainder_less_next;
  logic        quotient_bit_next;

  assign remainder_next      = {quotient_bit ? remainder_less[15:0] : sum[15:0], 1'b0};
  assign remainder_less_next = remainder_next - {1'b0, divisor};
  assign quotient_bit_next   = !remainder_less_next[16];
  assign sum_next = sum_base + (subtract ? ~term : term) + 51'(subtract || carry_one);

  assign remainder_less = sum[16:0] - {1'b0, divisor};
  assign quotient_bit   = !remainder_less[16];

  always_ff @(posedge clk) begin
    if (busy) begin
      if (multiply) begin
        sum <= sum_next;
      end else if (step == STEP_ORDER) begin
        sum <= order_next ? -51'sd1 : 51'sd0;
      end else if (align) begin
        unique case (align_shift)
          8'd16:   sum <= sum >>> 16;
          8'd4:    sum <= sum >>> 4;
          8'd1:    sum <= sum >>> 1;
          default: sum <= sum;
        endcase
      end else if (step == STEP_NUMERATOR) begin
        sum[28:0] <= {12'd0, 1'b0, mantissa[15:0]};
      end else if (step >= STEP_DIVIDE) begin
        sum[28:17] <= {sum[26:17], quotient_bit, quotient_bit_next};
        sum[16:0]  <= {quotient_bit_next ? remainder_less_next[15:0] : remainder_next[15:0], 1'b0};
      end
    end
  end

  // |P|^2 lies within 2^28 to 2^31
  always_comb begin
    if (sum[31]) begin
      divisor_length = 6'd32;
    end else if (sum[30]) begin
      divisor_length = 6'd31;
    end else if (sum[29]) begin
      divisor_length = 6'd30;
    end else begin
      divisor_length = 6'd29;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && step == STEP_ORDER) begin
      divisor <= 16'(sum[31:0] >> (divisor_length - 6'd16));
    end
  end

  // code exponent: length(N) + eN - length(|P|^2) - 2 kp + 47, with eN the
  // larger exponent
  always_ff @(posedge clk) begin
    if (busy) begin
      unique case (step)
        STEP_RE:        exponent <= 9'sd77 - $signed({2'd0, length_max, 1'b0});
        STEP_ORDER:     exponent <= exponent - $signed({3'd0, divisor_length}) + $signed({2'd0, a_length, 1'b0}) - 9'sd48
                                    + (order_next ? 9'(difference) : 9'sd0);
        STEP_NUMERATOR: exponent <= exponent + $signed({3'd0, length});
        default: begin
        end
      endcase
    end
  end

  // zero for a numerator of zero or less, which W = 0 gives
  always_ff @(posedge clk) begin
    if (start) begin
      zero_code <= 1'b0;
    end else if (busy && step == STEP_NUMERATOR) begin
      zero_code <= sum[50] || sum == 51'sd0;
    end
  end

  evm_encoder u_encoder (
    .quotient         (sum[28:17]),
    .exponent_base    (exponent),
    .numerator_zero   (zero_code && !top_code),
    .denominator_zero (top_code),
    .code             (fit)
  );

endmodule
