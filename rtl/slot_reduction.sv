module slot_reduction (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        engine_on,
  input  logic [4:0]  cfg_rb_count,
  input  logic        slot_pending_a,
  input  logic        slot_pending_b,
  input  logic        slot_sat_a,
  input  logic        slot_sat_b,
  input  logic [3:0]  slot_symbols,
  input  logic        equalized,
  input  logic        late_event_a,
  input  logic        late_event_b,
  input  logic        full_event,
  output logic        sums_release,
  output logic        equalizer_set,
  output logic        red_rd_a,
  output logic        red_rd_b,
  output logic        red_wr_a,
  output logic        red_wr_b,
  output logic [8:0]  red_addr,
  output logic [63:0] red_wdata_a,
  output logic [63:0] red_wdata_b,
  output logic [31:0] mean_a,
  output logic [31:0] mean_b,
  input  logic [63:0] red_data0_a,
  input  logic [63:0] red_data1_a,
  input  logic [63:0] red_data0_b,
  input  logic [63:0] red_data1_b,
  output logic [31:0] res_data,
  output logic        res_last,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        busy,
  output logic        record_done
);

  // every sums word takes one four-cycle group and each datapath register
  // loads in a fixed phase of it. tag stage k holds the word read k groups ago.
  // a pair's equalizer word is read back in phase 0 and written in phase 3,
  // between the sums reads of phase 1. a group mean writes its first word
  // again in phase 2 of the next group, which no window uses.

  localparam int QUEUE_DEPTH = 4;
  localparam int CAPACITY    = QUEUE_DEPTH + 1;

  typedef enum logic [3:0] {
    IDLE,
    HEADER,
    READ,
    DRAIN,
    SLOT_B,
    CODES,
    SUMMARY,
    FLUSH,
    DONE
  } state_t;

  state_t      state;
  logic [1:0]  phase;
  logic        engine_on_q;
  logic        enable_rise;
  logic        start;
  logic [4:0]  rb_count;
  logic [8:0]  count;
  logic [8:0]  subcarrier;
  logic        read_b;
  logic        group_odd;
  logic        all_read;
  logic [7:0]  record_number;
  logic        sat_a;
  logic        sat_b;
  logic [3:0]  symbols;
  logic        late_seen;
  logic        full_seen;
  logic        aborted;
  logic        overrange_seen;
  logic [2:0]  outstanding;
  logic        credit_one;
  logic        credit_two;
  logic        issue_a;
  logic        issue_b;
  logic        inject;
  logic        pipeline_clear;
  logic        build_summary;
  logic        unit_equalizer;
  logic        holding;
  logic        release_due;
  logic        means_done;
  logic        normalizing;
  logic        normalized;

  // tags per stage
  logic        read_valid;
  logic        read_window;
  logic [3:0]  tag_valid;
  logic [3:0]  tag_window;
  logic [3:0]  tag_slot;
  logic [3:0]  tag_unused;
  logic [3:0]  tag_overrange;
  logic [3:0]  tag_computes;
  logic [3:0]  tag_counts;

  // sums word
  logic [63:0] word0;
  logic [63:0] word1;
  logic [63:0] stage_word0;
  logic [63:0] stage_word1;
  logic [31:0] zx_re;
  logic [31:0] zx_im;
  logic [31:0] xx;
  logic [30:0] zz;
  logic [31:0] re_magnitude;
  logic [31:0] im_magnitude;
  logic [31:0] xx_delay [1:3];

  // products and ratio operands
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [63:0] product;
  logic [64:0] difference;
  logic [63:0] numerator;
  logic [63:0] denominator;
  logic [5:0]  lead_numerator;
  logic [5:0]  lead_denominator;
  logic        numerator_zero;
  logic        denominator_zero;
  logic [5:0]  lead_numerator_q;
  logic [5:0]  lead_denominator_q;
  logic        numerator_zero_q;
  logic        denominator_zero_q;
  logic [63:0] numerator_shifted;
  logic [63:0] denominator_shifted;
  logic [15:0] mantissa_numerator;
  logic [15:0] mantissa_denominator;
  logic signed [8:0] exponent_base;
  logic        ratio_numerator_zero;
  logic        ratio_denominator_zero;
  logic        divide_start;
  logic [15:0] divide_numerator;
  logic [11:0] quotient;
  logic [15:0] ratio_code;
  logic [15:0] code;
  logic [15:0] code_a;

  // weighting and accumulation
  logic        weight_valid;
  logic        weight_window;
  logic [5:0]  weight_shift;
  logic [70:0] weight_wide;
  logic [63:0] term;
  logic [64:0] energy_sum;
  logic [63:0] energy [2];
  logic [40:0] sum_xx [2];

  // equalizer
  logic [4:0]         lead_zx_count;
  logic [4:0]         lead_zx;
  logic [32:0]        re_normalized;
  logic [32:0]        im_normalized;
  logic signed [15:0] zr [1:2];
  logic signed [15:0] zi [1:2];
  logic [4:0]         lead_xx_count;
  logic [5:0]         lead_sum;
  logic [31:0]        xx_normalized;
  logic [15:0]        xx_mantissa;
  logic signed [7:0]  shift_sum;
  logic [5:0]         equalizer_shift;
  logic signed [15:0] equalizer_operand;
  logic signed [27:0] equalizer_product;
  logic signed [27:0] equalizer_term;
  logic signed [44:0] equalizer_wide;
  logic signed [44:0] equalizer_rounded;
  logic signed [15:0] equalizer_re;
  logic signed [15:0] equalizer_im;
  logic               equalizer_negate;
  logic               equalizer_read;
  logic               equalizer_due;
  logic               equalizer_keep;
  logic               equalizer_blend;
  logic               equalizer_sparse;
  logic               group_mean;
  logic [63:0]        equalizer_old;
  logic [31:0]        equalizer_word;
  logic [9:0]         equalizer_count;
  logic [31:0]        pair_high;
  logic [31:0]        pair_low [2];
  logic [1:0]         pair_keep;
  logic [1:0]         pair_blend;
  logic [1:0]         pair_sparse;
  logic [1:0]         group_sparse;
  logic [1:0]         group_rewrite;
  logic [9:0]         group_count;
  logic signed [16:0] high_re;
  logic signed [16:0] high_im;
  logic signed [16:0] low_re;
  logic signed [16:0] low_im;
  logic signed [17:0] group_re;
  logic signed [17:0] group_im;

  // window means of the computed subcarriers, Tzx and Txx
  logic               total_window;
  logic [40:0]        total_zx_sum_re;
  logic [40:0]        total_zx_sum_im;
  logic [40:0]        total_xx_sum;
  logic signed [40:0] total_zx_re [2];
  logic signed [40:0] total_zx_im [2];
  logic [40:0]        total_xx [2];
  logic [1:0]         total_found;
  logic [5:0]         shift_zx [2];
  logic [1:0]         zx_can_shift;
  logic [63:0]        total_xx_shifted;
  logic [5:0]         lead_total_xx;
  logic signed [7:0]  mean_shift;

  // output queue
  logic        push;
  logic [31:0] push_data;
  logic        push_last;
  logic        take;
  logic        out_free;
  logic [32:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_fill;
  logic        queue_pop;
  logic        queue_push;
  logic [2:0]  summary_flags;
  logic [11:0] summary_1;

  // record control
  assign rb_count    = (cfg_rb_count > 5'd25) ? 5'd25 : cfg_rb_count;
  assign enable_rise = engine_on && !engine_on_q;
  assign start       = state == IDLE && engine_on && slot_pending_a && slot_pending_b;
  assign credit_one  = outstanding < 3'(CAPACITY);
  assign credit_two  = outstanding < 3'(CAPACITY - 1);
  assign all_read    = subcarrier == count && !read_b;

  // window A is read an even number of groups after its last read, so each
  // window's reads, and with them the equalizer reads of its words, keep to
  // groups of one parity
  assign issue_a = state == READ && phase == 2'd0 && !all_read && !read_b && credit_one
                && (subcarrier == 9'd0 || !group_odd);
  assign issue_b = state == READ && phase == 2'd0 && read_b;

  assign pipeline_clear = !read_valid && tag_valid[2:0] == 3'd0;
  assign normalizing    = state == DRAIN && !(phase == 2'd0 && tag_valid[0]);
  assign normalized     = zx_can_shift == 2'b00;
  assign inject = phase == 2'd3
               && ((state == DRAIN && pipeline_clear && credit_two && normalized) || state == SLOT_B);

  assign build_summary = state == CODES && phase == 2'd3
                      && tag_valid[3] && tag_slot[3] && tag_window[3];

  // the release follows the cycle of the last pair's write and both means
  assign release_due = holding && means_done && equalizer_count == {count, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      phase          <= 2'd0;
      group_odd      <= 1'b0;
      engine_on_q    <= 1'b0;
      busy           <= 1'b0;
      record_done    <= 1'b0;
      sums_release   <= 1'b0;
      equalizer_set  <= 1'b0;
      holding        <= 1'b0;
      unit_equalizer <= 1'b0;
      count          <= 9'd0;
      subcarrier     <= 9'd0;
      read_b         <= 1'b0;
      record_number  <= 8'd0;
      sat_a          <= 1'b0;
      sat_b          <= 1'b0;
      symbols        <= 4'd0;
      aborted        <= 1'b0;
    end else begin
      phase         <= phase + 2'd1;

      if (issue_a) begin
        group_odd <= 1'b0;
      end else if (phase == 2'd3) begin
        group_odd <= !group_odd;
      end
      engine_on_q   <= engine_on;
      sums_release  <= release_due;
      equalizer_set <= release_due && !aborted && engine_on;
      record_done   <= 1'b0;

      if (release_due) begin
        holding <= 1'b0;
      end

      if (state != IDLE && !engine_on) begin
        aborted <= 1'b1;
      end

      unique case (state)
        IDLE: begin
          if (start) begin
            state          <= HEADER;
            busy           <= 1'b1;
            holding        <= 1'b1;
            unit_equalizer <= !equalized;
            count          <= 9'(rb_count) * 9'd12;
            subcarrier     <= 9'd0;
            read_b         <= 1'b0;
            sat_a          <= slot_sat_a;
            sat_b          <= slot_sat_b;
            symbols        <= slot_symbols;
            aborted        <= 1'b0;
          end
        end

        HEADER: begin
          if (credit_one) begin
            state         <= READ;
            record_number <= record_number + 8'd1;
          end
        end

        READ: begin
          if (issue_a) begin
            read_b <= 1'b1;
          end

          if (issue_b) begin
            read_b     <= 1'b0;
            subcarrier <= subcarrier + 9'd1;
          end

          // the last word is already in the operand flops
          if (phase == 2'd3 && all_read) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (inject) begin
            state <= SLOT_B;
          end
        end

        SLOT_B: begin
          if (inject) begin
            state <= CODES;
          end
        end

        CODES: begin
          if (build_summary) begin
            state <= SUMMARY;
          end
        end

        SUMMARY: begin
          state <= FLUSH;
        end

        FLUSH: begin
          if (take && res_last) begin
            state       <= DONE;
            record_done <= 1'b1;
          end
        end

        // busy outlasts the done pulse so that the gated clock can end it, and
        // the slot stays pending until its sums are released
        DONE: begin
          if (!holding) begin
            state <= IDLE;
            busy  <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (enable_rise) begin
        record_number <= 8'd0;
      end
    end
  end

  // sums reads and equalizer writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      red_rd_a        <= 1'b0;
      red_rd_b        <= 1'b0;
      red_wr_a        <= 1'b0;
      red_wr_b        <= 1'b0;
      red_addr        <= 9'd0;
      read_valid      <= 1'b0;
      read_window     <= 1'b0;
      equalizer_count <= 10'd0;
      group_rewrite   <= 2'b00;
    end else begin
      red_rd_a <= issue_a || (equalizer_read && !tag_window[2]);
      red_rd_b <= issue_b || (equalizer_read && tag_window[2]);
      red_wr_a <= (equalizer_due && equalizer_count[1] && !tag_window[3])
               || (phase == 2'd1 && group_rewrite[0]);
      red_wr_b <= (equalizer_due && equalizer_count[1] && tag_window[3])
               || (phase == 2'd1 && group_rewrite[1]);

      // the training slot reads a group's first word back at its second pair
      if (issue_a || issue_b) begin
        red_addr <= subcarrier;
      end else if (equalizer_read) begin
        red_addr <= 9'd300 + 9'({equalizer_count[9:3], equalizer_count[2] && !unit_equalizer});
      end else if (equalizer_due && equalizer_count[1]) begin
        red_addr <= 9'd300 + 9'(equalizer_count[9:2]);
      end else if (phase == 2'd1 && group_rewrite != 2'b00) begin
        red_addr <= 9'd300 + 9'({group_count[9:3], 1'b0});
      end

      // a group mean writes its first word again in the next phase 2, while
      // the pair registers still hold the mean. the count has passed the
      // group's last word by then.
      if (equalizer_due && equalizer_count[2:1] == 2'b11) begin
        group_rewrite[tag_window[3]] <= group_mean;
      end else if (phase == 2'd1) begin
        group_rewrite <= 2'b00;
      end

      if (start) begin
        equalizer_count <= 10'd0;
      end else if (equalizer_due) begin
        equalizer_count <= equalizer_count + 10'd1;
      end

      if (phase == 2'd0) begin
        read_valid  <= issue_a || issue_b;
        read_window <= issue_b;
      end
    end
  end

  assign word0 = read_window ? red_data0_b : red_data0_a;
  assign word1 = read_window ? red_data1_b : red_data1_a;

  // tag pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid     <= 4'd0;
      tag_window    <= 4'd0;
      tag_slot      <= 4'd0;
      tag_unused    <= 4'd0;
      tag_overrange <= 4'd0;
      tag_computes  <= 4'd0;
    end else if (phase == 2'd3) begin
      tag_valid     <= {tag_valid[2:0], read_valid || inject};
      tag_window    <= {tag_window[2:0], inject ? state == SLOT_B : read_window};
      tag_slot      <= {tag_slot[2:0], inject};
      tag_unused    <= {tag_unused[2:0], word1[31:0] == 32'd0};
      tag_overrange <= {tag_overrange[2:0], word1[63]};
      tag_computes  <= {tag_computes[2:0], word1[31:23] != 9'd0 && !word1[63] && word0 != 64'd0};
    end
  end

  assign tag_counts = tag_valid[3:0] & ~tag_slot[3:0] & ~tag_unused & ~tag_overrange;

  // stage 0 operands straight from the read flops of the word's window,
  // which hold it for the whole group since that window is read only in
  // groups of the other parity
  assign stage_word0 = tag_window[0] ? red_data0_b : red_data0_a;
  assign stage_word1 = tag_window[0] ? red_data1_b : red_data1_a;
  assign zx_re       = stage_word0[31:0];
  assign zx_im       = stage_word0[63:32];
  assign xx          = stage_word1[31:0];
  assign zz          = stage_word1[62:32];

  assign re_magnitude = zx_re[31] ? -zx_re : zx_re;
  assign im_magnitude = zx_im[31] ? -zx_im : zx_im;

  always_comb begin
    unique case (phase)
      2'd0: begin
        mul_a = re_magnitude;
        mul_b = re_magnitude;
      end
      2'd1: begin
        mul_a = im_magnitude;
        mul_b = im_magnitude;
      end
      2'd2: begin
        mul_a = xx;
        mul_b = {1'b0, zz};
      end
      default: begin
        mul_a = xx_delay[3];
        mul_b = {21'd0, 1'b1, code[9:0]};
      end
    endcase
  end

  multiplier_32x32 u_multiplier (
    .clk     (clk),
    .a       (mul_a),
    .b       (mul_b),
    .product (product)
  );

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      xx_delay[1] <= xx;
      xx_delay[2] <= xx_delay[1];
      xx_delay[3] <= xx_delay[2];
    end
  end

  // stage 0 correlation scaled to 16 bits, zr = Szx.re >> k with k = 17 - lead
  leading_zero_count #(
    .WIDTH (32)
  ) u_lead_zx (
    .value (re_magnitude | im_magnitude),
    .count (lead_zx_count),
    .zero  ()
  );

  assign re_normalized = {zx_re[31], zx_re} << lead_zx;
  assign im_normalized = {zx_im[31], zx_im} << lead_zx;

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      lead_zx <= lead_zx_count;
    end

    // a slot entry takes its window's normalized Tzx instead
    if (phase == 2'd3) begin
      if (tag_slot[0]) begin
        zr[1] <= total_zx_re[tag_window[0]][40:25];
        zi[1] <= total_zx_im[tag_window[0]][40:25];
      end else begin
        zr[1] <= re_normalized[32:17];
        zi[1] <= im_normalized[32:17];
      end
      zr[2] <= zr[1];
      zi[2] <= zi[1];
    end
  end

  // window totals of the subcarriers that compute an equalizer, added in
  // phase 0 of stage 0. once the last word is added, Tzx is shifted up one bit
  // a cycle until its top bits are reached, counting the shifts, while Txx is
  // normalized by its leading zeros as its slot entry takes it. a window
  // without such a subcarrier has the unit mean and is not shifted.
  assign total_window    = tag_window[0];
  assign total_zx_sum_re = total_zx_re[total_window] + 41'($signed(zx_re));
  assign total_zx_sum_im = total_zx_im[total_window] + 41'($signed(zx_im));
  assign total_xx_sum    = total_xx[total_window] + 41'(xx);

  // 300 words of at most 2^31 keep Tzx within (-2^40, 2^40), so it is held in
  // 41 bits and normalized one shift short, to within (-2^40, -2^39] or
  // [2^39, 2^40). the shift count and the top bits taken make up for it. a
  // window has found a word when its Txx is not zero, since every word brings
  // at least 2^23.
  for (genvar w = 0; w < 2; w++) begin : g_total
    assign total_found[w]  = total_xx[w] != 41'd0;
    assign zx_can_shift[w] = total_found[w] && shift_zx[w] != 6'd40
                          && (total_zx_re[w][40:39] == 2'b00
                              || (total_zx_re[w][40:39] == 2'b11 && total_zx_re[w][38:0] != 39'd0))
                          && (total_zx_im[w][40:39] == 2'b00
                              || (total_zx_im[w][40:39] == 2'b11 && total_zx_im[w][38:0] != 39'd0));

    always_ff @(posedge clk) begin
      if (start) begin
        total_zx_re[w] <= '0;
        total_zx_im[w] <= '0;
        total_xx[w]    <= '0;
        shift_zx[w]    <= '0;
      end else if (normalizing) begin
        if (zx_can_shift[w]) begin
          total_zx_re[w] <= total_zx_re[w] <<< 1;
          total_zx_im[w] <= total_zx_im[w] <<< 1;
          shift_zx[w]    <= shift_zx[w] + 6'd1;
        end
      end else if (phase == 2'd0 && tag_valid[0] && !tag_slot[0] && tag_computes[0]
                   && total_window == 1'(w)) begin
        total_zx_re[w] <= total_zx_sum_re;
        total_zx_im[w] <= total_zx_sum_im;
        total_xx[w]    <= total_xx_sum;
      end
    end
  end

  // correlation power and residual, three cycles after the operands. the
  // previous word leaves them in phase 3 of its stage 1, so the power can
  // build up in the denominator from then on.
  assign difference = {1'b0, product} - {1'b0, denominator};

  always_ff @(posedge clk) begin
    unique case (phase)
      2'd3: begin
        if (tag_slot[0]) begin
          denominator <= {23'd0, sum_xx[tag_window[0]]};
        end else begin
          denominator <= product;
        end
      end
      2'd0: begin
        if (!tag_slot[1]) begin
          denominator <= denominator + product;
        end
      end
      2'd1: begin
        if (tag_slot[1]) begin
          numerator <= energy[tag_window[1]];
        end else if (difference[64]) begin
          numerator <= 64'd0;
        end else begin
          numerator <= difference[63:0];
        end
      end
      default: begin
      end
    endcase
  end

  // the residual is normalized in phase 3 of stage 1 and divided in phase 0
  // of stage 2
  leading_zero_count #(
    .WIDTH (64)
  ) u_lead_numerator (
    .value (numerator),
    .count (lead_numerator),
    .zero  (numerator_zero)
  );

  leading_zero_count #(
    .WIDTH (64)
  ) u_lead_denominator (
    .value (denominator),
    .count (lead_denominator),
    .zero  (denominator_zero)
  );

  assign numerator_shifted   = numerator << lead_numerator;
  assign denominator_shifted = denominator << lead_denominator;

  // the equalizer ratio takes the top of M in phase 1 and the code takes it
  // again in phase 3. a slot entry divides by the top of its window's Txx
  // first and by that of S 2^24 after.
  leading_zero_count #(
    .WIDTH (64)
  ) u_lead_total_xx (
    .value ({total_xx[tag_window[1]], 23'd0}),
    .count (lead_total_xx),
    .zero  ()
  );

  assign total_xx_shifted = {total_xx[tag_window[1]], 23'd0} << lead_total_xx;

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      if (tag_slot[1]) begin
        mantissa_denominator <= total_xx_shifted[63:48];
      end else begin
        mantissa_denominator <= denominator_shifted[63:48];
      end
    end

    if (phase == 2'd3) begin
      lead_numerator_q     <= lead_numerator;
      lead_denominator_q   <= lead_denominator;
      numerator_zero_q     <= numerator_zero;
      denominator_zero_q   <= denominator_zero;
      mantissa_numerator   <= numerator_shifted[63:48];
      mantissa_denominator <= denominator_shifted[63:48];
    end

    // the slot's denominator is S 2^24
    if (phase == 2'd2) begin
      exponent_base <= $signed({3'd0, lead_denominator_q})
                     - $signed({3'd0, lead_numerator_q})
                     + (tag_slot[2] ? 9'sd23 : 9'sd47);
      ratio_numerator_zero   <= numerator_zero_q;
      ratio_denominator_zero <= denominator_zero_q;
    end
  end

  // equalizer ratio Sxx / M, divided in phase 2 of stage 1, two cycles ahead
  // of the code. a slot entry divides 2^15 by the top of its window's Txx
  leading_zero_count #(
    .WIDTH (32)
  ) u_lead_xx (
    .value (xx_delay[1]),
    .count (lead_xx_count),
    .zero  ()
  );

  assign xx_normalized = xx_delay[1] << lead_xx_count;

  // equalizer shift 16 - t, 32 + lead(Szx) + lead(Sxx) - lead(M) for a word and
  // 28 + shifts(Tzx) - lead(Txx) for a window mean, taken within 0 to 44
  assign mean_shift = 8'sd28
                    + $signed({2'd0, shift_zx[tag_window[2]]})
                    - $signed({2'd0, lead_sum});
  assign shift_sum  = tag_slot[2]
                    ? mean_shift
                    : 8'sd32
                      + $signed({2'd0, lead_sum})
                      - $signed({2'd0, lead_denominator_q});

  // lead(Szx) + lead(Sxx) of a word, taken in the cycle that hands lead_zx to
  // the next word, or the leading zeros of Txx for a slot entry
  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      if (tag_slot[1]) begin
        lead_sum    <= lead_total_xx;
        xx_mantissa <= 16'h8000;
      end else begin
        lead_sum    <= 6'(lead_zx) + 6'(lead_xx_count);
        xx_mantissa <= xx_normalized[31:16];
      end
    end

    // a stage 2 word, in the cycle that hands lead_sum to the next one
    if (phase == 2'd1) begin
      if (shift_sum < 0) begin
        equalizer_shift <= 6'd0;
      end else if (shift_sum > 8'sd44) begin
        equalizer_shift <= 6'd44;
      end else begin
        equalizer_shift <= 6'(shift_sum);
      end
    end
  end

  assign divide_start     = !phase[0];
  assign divide_numerator = phase[1] ? xx_mantissa : mantissa_numerator;

  mantissa_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divide_start),
    .numerator   (divide_numerator),
    .denominator (mantissa_denominator),
    .quotient    (quotient)
  );

  // stage 3 codes
  evm_encoder u_encoder (
    .quotient         (quotient),
    .exponent_base    (exponent_base),
    .numerator_zero   (ratio_numerator_zero),
    .denominator_zero (ratio_denominator_zero),
    .code             (ratio_code)
  );

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      if (tag_slot[3]) begin
        code <= ratio_denominator_zero ? 16'hFFFF : ratio_code;
      end else if (tag_unused[3]) begin
        code <= 16'hFFFF;
      end else if (tag_overrange[3]) begin
        code <= 16'hFFFE;
      end else begin
        code <= ratio_code;
      end
    end

    // window A's slot code follows its last trace code
    if (phase == 2'd3 && !tag_window[3]) begin
      code_a <= code;
    end
  end

  // stage 2 equalizer products zr r and -zi r in phases 2 and 3, for a window
  // mean zr r and zi r
  assign equalizer_operand = phase[0] ? zi[2] : zr[2];

  equalizer_multiplier u_equalizer_multiplier (
    .clk     (clk),
    .a       (equalizer_operand),
    .b       (quotient),
    .product (equalizer_product)
  );

  // scale by 2^t with rounding as ((v 2^(t+1) floored) + 1) >> 1, re then im.
  // no clamp is needed before the rounding, since any value that a clamp to
  // 18 bits would change saturates to the same end of 16 bits after it.
  assign equalizer_negate  = phase == 2'd0 && !tag_slot[3];
  assign equalizer_wide    = $signed({equalizer_term, 17'd0}) >>> equalizer_shift;
  assign equalizer_rounded = (equalizer_wide + 45'sd1) >>> 1;

  function automatic logic signed [15:0] saturate16(input logic signed [44:0] value);
    if (value > 45'sd32767) begin
      return 16'sh7fff;
    end else if (value < -45'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (phase == 2'd3 || phase == 2'd0) begin
      equalizer_term <= equalizer_negate ? -equalizer_product : equalizer_product;
    end

    if (phase == 2'd0) begin
      equalizer_re <= saturate16(equalizer_rounded);
    end

    if (phase == 2'd1) begin
      equalizer_im <= saturate16(equalizer_rounded);
    end
  end

  // stage 3 pairs. the even subcarrier waits in its window's low half, and a
  // subcarrier that computes no equalizer keeps its half of the word read
  // back, or takes the unit equalizer in a slot that had none. one that
  // computes it from less than 2^25 of Sxx, two reference points' worth,
  // takes the mean of the new and the earlier equalizer while that is valid.
  // the even one is averaged when the word comes back, with the odd one.
  //
  // in the training slot the two pairs of a group of four, whose first word
  // is written with its own equalizers, take their mean where all four are
  // computed from less than 2^24 of Sxx, one reference point. the first word
  // is then read back in place of the second and the blend's adders sum it
  // with the second pair, and both words are written with the mean.
  assign equalizer_read  = phase == 2'd3 && tag_valid[2] && !tag_slot[2] && equalizer_count[1];
  assign equalizer_due   = phase == 2'd2 && tag_valid[3] && !tag_slot[3];
  assign equalizer_keep  = !tag_computes[3] && !unit_equalizer;
  assign equalizer_blend = tag_computes[3] && !unit_equalizer && xx_delay[3][31:25] == 7'd0;
  assign equalizer_old   = tag_window[3] ? red_data0_b : red_data0_a;
  assign equalizer_word  = tag_computes[3] ? {equalizer_im, equalizer_re} : {16'd0, 16'd4096};

  assign equalizer_sparse = tag_computes[3] && xx_delay[3][31:24] == 8'd0;
  assign group_mean       = unit_equalizer && equalizer_count[2] && equalizer_sparse
                         && pair_sparse[tag_window[3]] && group_sparse[tag_window[3]];
  assign group_count      = equalizer_count - 10'd1;

  // new + old + 1 per component, halved for the blend, and the two sums
  // added and quartered, floored, for the group mean
  assign high_re  = $signed(equalizer_word[15:0]) + $signed(equalizer_old[47:32]) + 17'sd1;
  assign high_im  = $signed(equalizer_word[31:16]) + $signed(equalizer_old[63:48]) + 17'sd1;
  assign low_re   = $signed(pair_low[tag_window[3]][15:0]) + $signed(equalizer_old[15:0]) + 17'sd1;
  assign low_im   = $signed(pair_low[tag_window[3]][31:16]) + $signed(equalizer_old[31:16]) + 17'sd1;
  assign group_re = high_re + low_re;
  assign group_im = high_im + low_im;

  always_ff @(posedge clk) begin
    if (equalizer_due && !equalizer_count[1]) begin
      pair_low[tag_window[3]]    <= equalizer_word;
      pair_keep[tag_window[3]]   <= equalizer_keep;
      pair_blend[tag_window[3]]  <= equalizer_blend;
      pair_sparse[tag_window[3]] <= equalizer_sparse;
    end

    if (equalizer_due && equalizer_count[2:1] == 2'b01) begin
      group_sparse[tag_window[3]] <= equalizer_sparse && pair_sparse[tag_window[3]];
    end

    if (equalizer_due && equalizer_count[1]) begin
      if (equalizer_keep) begin
        pair_high <= equalizer_old[63:32];
      end else if (equalizer_blend) begin
        pair_high <= {high_im[16:1], high_re[16:1]};
      end else if (group_mean) begin
        pair_high <= {group_im[17:2], group_re[17:2]};
      end else begin
        pair_high <= equalizer_word;
      end

      if (pair_keep[tag_window[3]]) begin
        pair_low[tag_window[3]] <= equalizer_old[31:0];
      end else if (pair_blend[tag_window[3]]) begin
        pair_low[tag_window[3]] <= {low_im[16:1], low_re[16:1]};
      end else if (group_mean) begin
        pair_low[tag_window[3]] <= {group_im[17:2], group_re[17:2]};
      end
    end
  end

  assign red_wdata_a = {pair_high, pair_low[0]};
  assign red_wdata_b = {pair_high, pair_low[1]};

  // window means, unit where no subcarrier computed an equalizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      means_done <= 1'b0;
    end else if (start) begin
      means_done <= 1'b0;
    end else if (phase == 2'd2 && tag_valid[3] && tag_slot[3] && tag_window[3]) begin
      means_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd2 && tag_valid[3] && tag_slot[3]) begin
      if (!tag_window[3]) begin
        mean_a <= total_found[0] ? {equalizer_im, equalizer_re} : {16'd0, 16'd4096};
      end else begin
        mean_b <= total_found[1] ? {equalizer_im, equalizer_re} : {16'd0, 16'd4096};
      end
    end
  end

  // stage 4 weighting term Sxx value(code) 2^24, added as it leaves the
  // multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid  <= 1'b0;
      weight_window <= 1'b0;
    end else if (phase == 2'd3) begin
      weight_valid  <= tag_counts[3] && code[15:10] != 6'd0;
      weight_window <= tag_window[3];
    end
  end

  assign weight_wide = {product[42:0], 28'd0} >> weight_shift;
  assign term        = weight_wide[70:64] != 7'd0 ? '1 : weight_wide[63:0];

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      weight_shift <= 6'd62 - code[15:10];
    end
  end

  // window sums
  assign energy_sum = {1'b0, energy[weight_window]} + {1'b0, term};

  always_ff @(posedge clk) begin
    if (start) begin
      energy[0] <= 64'd0;
      energy[1] <= 64'd0;
      sum_xx[0] <= 41'd0;
      sum_xx[1] <= 41'd0;
    end else begin
      if (phase == 2'd2 && weight_valid) begin
        energy[weight_window] <= energy_sum[64] ? '1 : energy_sum[63:0];
      end

      if (phase == 2'd0 && tag_counts[1]) begin
        sum_xx[tag_window[1]] <= sum_xx[tag_window[1]] + 41'(xx_delay[1]);
      end
    end
  end

  // flags for the summary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_seen      <= 1'b0;
      full_seen      <= 1'b0;
      overrange_seen <= 1'b0;
      summary_flags  <= 3'd0;
    end else begin
      if (enable_rise) begin
        late_seen <= late_event_a || late_event_b;
        full_seen <= full_event;
      end else begin
        late_seen <= (late_seen && !build_summary) || late_event_a || late_event_b;
        full_seen <= (full_seen && !build_summary) || full_event;
      end

      if (start) begin
        overrange_seen <= 1'b0;
      end else if (phase == 2'd0 && tag_valid[0] && !tag_slot[0] && !tag_unused[0]
                   && tag_overrange[0]) begin
        overrange_seen <= 1'b1;
      end

      if (build_summary) begin
        summary_flags <= {aborted || !engine_on, full_seen, late_seen};
      end
    end
  end

  // the other fields hold still until the word is queued, the cycle after
  assign summary_1 = {symbols, unit_equalizer, overrange_seen, summary_flags, sat_b, sat_a,
                      code > code_a};

  // record words
  always_comb begin
    push      = 1'b0;
    push_last = 1'b0;
    push_data = {code, code_a};

    if (state == HEADER && credit_one) begin
      push      = 1'b1;
      push_data = {8'hE5, record_number, 7'd0, count};
    end else if (phase == 2'd3 && tag_valid[3] && tag_window[3] && !tag_slot[3]) begin
      push = 1'b1;
    end else if (build_summary) begin
      push      = 1'b1;
      push_data = {code, code_a};
    end else if (state == SUMMARY) begin
      push      = 1'b1;
      push_last = 1'b1;
      push_data = {20'd0, summary_1};
    end
  end

  // output queue, never full because a word's place is reserved before it is started
  assign take       = res_valid && res_ready;
  assign out_free   = !res_valid || res_ready;
  assign queue_pop  = out_free && queue_fill != 3'd0;
  assign queue_push = push && !(out_free && queue_fill == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid   <= 1'b0;
      res_data    <= 32'd0;
      res_last    <= 1'b0;
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_fill  <= 3'd0;
      outstanding <= 3'd0;
    end else begin
      if (out_free) begin
        if (queue_fill != 3'd0) begin
          res_valid <= 1'b1;
          {res_last, res_data} <= queue[queue_head];
        end else if (push) begin
          res_valid <= 1'b1;
          {res_last, res_data} <= {push_last, push_data};
        end else begin
          res_valid <= 1'b0;
        end
      end

      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end

      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end

      queue_fill <= queue_fill + 3'(queue_push) - 3'(queue_pop);

      outstanding <= outstanding
                   + 3'(state == HEADER && credit_one)
                   + 3'(issue_a)
                   + (inject && state == DRAIN ? 3'd2 : 3'd0)
                   - 3'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= {push_last, push_data};
    end
  end

endmodule
