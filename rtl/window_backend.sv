module window_backend #(
  parameter int WORD_WIDTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        engine_on,
  input  logic [8:0]  cfg_first_sc,
  input  logic [4:0]  cfg_rb_count,
  input  logic [14:0] cfg_gain_mantissa,
  input  logic [4:0]  cfg_gain_shift,
  input  logic        bins_ready,
  input  logic        bins_sat,
  output logic        bin_rd,
  output logic [8:0]  bin_addr,
  input  logic [31:0] bin_data,
  output logic        release_bins,
  input  logic        dsc_avail,
  input  logic        dsc_first,
  input  logic        dsc_final,
  input  logic        dsc_dc_skip,
  output logic [4:0]  dsc_rb,
  input  logic [3:0]  dsc_code,
  input  logic [23:0] dsc_ref,
  output logic        dsc_done,
  output logic        late_event,
  output logic        slot_pending,
  output logic        slot_sat,
  output logic [3:0]  slot_symbols,
  input  logic        sums_release,
  input  logic        red_rd,
  input  logic [8:0]  red_addr,
  output logic [63:0] red_data0,
  output logic [63:0] red_data1
);

  typedef enum logic [3:0] {
    IDLE,
    DESCRIPTOR_WAIT,
    PASS1,
    SOLVE,
    SUMS_WAIT,
    PASS2,
    RELEASE_WAIT
  } state_t;

  typedef struct packed {
    logic [8:0] word;
    logic       used;
    logic [3:0] code;
    logic [1:0] ref_sign;
  } tag_t;

  // pipeline stages, counted in cycles from the bin read
  localparam int APPLY_STAGE  = 3;
  localparam int ZS_STAGE     = 6;
  localparam int X_STAGE      = 7;
  localparam int SQUARE_STAGE = 8;
  localparam int CROSS_STAGE  = 9;
  localparam int WRITE_STAGE  = 10;

  state_t state;

  // symbol
  logic       fresh;
  logic       symbol_first;
  logic       symbol_final;
  logic       symbol_dc_skip;
  logic       second_pass;
  logic [8:0] sc_total;
  logic [8:0] sc_half;
  logic       previous_closed;
  logic       slot_sat_acc;
  logic [3:0] slot_count;
  logic       start_symbol;
  logic [4:0] rb_limit;

  // issue
  logic       issue_start;
  logic       issue_busy;
  logic       issue_hold;
  logic [8:0] next_word;
  logic [3:0] next_sc;
  logic [4:0] next_rb;
  logic [8:0] next_bin;
  logic [8:0] word_0;
  logic [3:0] sc_0;
  logic [8:0] word_1;
  logic [3:0] sc_1;

  // pipeline
  logic [WRITE_STAGE:1] valid;
  tag_t                 tag [2:WRITE_STAGE];
  logic                 pipe_busy;

  logic signed [WORD_WIDTH-1:0] y_re [APPLY_STAGE:X_STAGE];
  logic signed [WORD_WIDTH-1:0] y_im [APPLY_STAGE:X_STAGE];
  logic signed [15:0] factor_re;
  logic signed [15:0] factor_im;
  logic [4:0]         factor_shift;
  logic signed [15:0] z_re;
  logic signed [15:0] z_im;
  logic signed [15:0] za_re;
  logic signed [15:0] za_im;
  logic signed [13:0] x_re;
  logic signed [13:0] x_im;
  logic [25:0]        x_power;
  logic [25:0]        x_power_cross;
  logic [25:0]        x_power_write;
  logic signed [15:0] correlator_a_re;
  logic signed [15:0] correlator_a_im;
  logic signed [15:0] correlator_b_re;
  logic signed [15:0] correlator_b_im;
  logic signed [32:0] correlator_re;
  logic signed [32:0] correlator_im;

  // factor
  logic               solver_init;
  logic               solver_start;
  logic               solver_done;
  logic signed [15:0] f_re;
  logic signed [15:0] f_im;
  logic [4:0]         f_shift;
  logic signed [15:0] fa_re;
  logic signed [15:0] fa_im;
  logic [4:0]         fa_shift;

  // pass 1 sums
  logic signed [37:0] p_re;
  logic signed [37:0] p_im;
  logic [33:0]        q_sum;

  // sums macros
  logic               owner;
  logic               mem_ce;
  logic               mem_we;
  logic [8:0]         mem_addr;
  logic [63:0]        mem_wdata0;
  logic [63:0]        mem_wdata1;
  logic               sums_ce;
  logic               sums_we;
  logic [8:0]         sums_addr;
  logic [63:0]        sums_rdata0;
  logic [63:0]        sums_rdata1;
  logic signed [30:0] cross_re;
  logic signed [30:0] cross_im;
  logic [63:0]        next_sums0;
  logic [63:0]        next_sums1;

  assign rb_limit     = (cfg_rb_count > 5'd25) ? 5'd25 : cfg_rb_count;
  assign start_symbol = engine_on && bins_ready && dsc_avail
                        && (state == IDLE || state == DESCRIPTOR_WAIT);
  assign pipe_busy    = bin_rd || (valid != '0) || mem_ce;
  assign solver_init  = !engine_on || (fresh && (state == IDLE || state == DESCRIPTOR_WAIT));

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      fresh          <= 1'b1;
      symbol_first   <= 1'b0;
      symbol_final   <= 1'b0;
      symbol_dc_skip <= 1'b0;
      second_pass    <= 1'b0;
      sc_total       <= '0;
      sc_half        <= '0;
      previous_closed <= 1'b1;
      slot_sat_acc   <= 1'b0;
      slot_count     <= '0;
      issue_start    <= 1'b0;
      solver_start   <= 1'b0;
      owner          <= 1'b0;
      late_event     <= 1'b0;
      release_bins   <= 1'b0;
      dsc_done       <= 1'b0;
      slot_pending   <= 1'b0;
      slot_sat       <= 1'b0;
      slot_symbols   <= '0;
    end else if (!engine_on) begin
      state        <= IDLE;
      fresh        <= 1'b1;
      second_pass  <= 1'b0;
      previous_closed <= 1'b1;
      slot_sat_acc <= 1'b0;
      slot_count   <= '0;
      issue_start  <= 1'b0;
      solver_start <= 1'b0;
      owner        <= 1'b0;
      late_event   <= 1'b0;
      release_bins <= 1'b0;
      dsc_done     <= 1'b0;
      slot_pending <= 1'b0;
    end else begin
      issue_start  <= 1'b0;
      solver_start <= 1'b0;
      late_event   <= 1'b0;
      release_bins <= 1'b0;
      dsc_done     <= 1'b0;

      if (sums_release) begin
        slot_pending <= 1'b0;
      end

      // symbol start and slot bookkeeping
      if (start_symbol) begin
        fresh          <= 1'b0;
        symbol_first   <= dsc_first || previous_closed;
        symbol_final   <= dsc_final;
        symbol_dc_skip <= dsc_dc_skip;
        sc_total       <= 9'(rb_limit) * 9'd12;
        sc_half        <= 9'(rb_limit) * 9'd6;
        issue_start    <= 1'b1;
        if (dsc_first || previous_closed) begin
          slot_sat_acc <= bins_sat;
          slot_count   <= 4'd1;
        end else begin
          slot_sat_acc <= slot_sat_acc || bins_sat;
          slot_count   <= (slot_count == 4'd15) ? 4'd15 : slot_count + 4'd1;
        end
      end

      unique case (state)
        IDLE: begin
          if (start_symbol) begin
            state <= PASS1;
          end else if (bins_ready) begin
            late_event <= 1'b1;
            state      <= DESCRIPTOR_WAIT;
          end
        end

        DESCRIPTOR_WAIT: begin
          if (start_symbol) begin
            state <= PASS1;
          end
        end

        PASS1: begin
          if (!issue_start && !issue_busy && !pipe_busy) begin
            solver_start <= 1'b1;
            state        <= SOLVE;
          end
        end

        SOLVE: begin
          if (solver_done) begin
            state <= SUMS_WAIT;
          end
        end

        // the reduction still reads the slot before
        SUMS_WAIT: begin
          if (!slot_pending) begin
            second_pass <= 1'b1;
            owner       <= 1'b1;
            issue_start <= 1'b1;
            state       <= PASS2;
          end
        end

        PASS2: begin
          if (!issue_start && !issue_busy && !pipe_busy) begin
            second_pass  <= 1'b0;
            owner        <= 1'b0;
            release_bins <= 1'b1;
            dsc_done     <= 1'b1;
            previous_closed <= symbol_final;
            if (symbol_final) begin
              slot_pending <= 1'b1;
              slot_sat     <= slot_sat_acc;
              slot_symbols <= slot_count;
            end
            state <= RELEASE_WAIT;
          end
        end

        // bins_ready may still be high in the cycle after the release
        RELEASE_WAIT: begin
          if (!bins_ready) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // subcarrier issue, one a cycle in pass 1 and one every two cycles in pass 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_busy <= 1'b0;
      issue_hold <= 1'b0;
      next_word  <= '0;
      next_sc    <= '0;
      next_rb    <= '0;
      next_bin   <= '0;
      bin_rd     <= 1'b0;
      bin_addr   <= '0;
      dsc_rb     <= '0;
      word_0     <= '0;
      sc_0       <= '0;
    end else if (!engine_on) begin
      issue_busy <= 1'b0;
      issue_hold <= 1'b0;
      bin_rd     <= 1'b0;
    end else if (issue_start) begin
      issue_busy <= (sc_total != '0);
      issue_hold <= 1'b0;
      next_word  <= '0;
      next_sc    <= '0;
      next_rb    <= '0;
      next_bin   <= cfg_first_sc;
      bin_rd     <= 1'b0;
    end else if (issue_busy && !issue_hold) begin
      bin_rd     <= 1'b1;
      bin_addr   <= next_bin;
      dsc_rb     <= next_rb;
      word_0     <= next_word;
      sc_0       <= next_sc;
      issue_hold <= second_pass;
      next_word  <= next_word + 9'd1;
      if (symbol_dc_skip && next_word + 9'd1 == sc_half) begin
        next_bin <= next_bin + 9'd2;
      end else begin
        next_bin <= next_bin + 9'd1;
      end
      if (next_sc == 4'd11) begin
        next_sc <= '0;
        next_rb <= next_rb + 5'd1;
      end else begin
        next_sc <= next_sc + 4'd1;
      end
      if (next_word + 9'd1 == sc_total) begin
        issue_busy <= 1'b0;
      end
    end else begin
      bin_rd     <= 1'b0;
      issue_hold <= 1'b0;
    end
  end

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (!engine_on) begin
      valid <= '0;
    end else begin
      valid <= {valid[WRITE_STAGE-1:1], bin_rd};
    end
  end

  // stage tags, with the code one cycle after the read and the bin two
  always_ff @(posedge clk) begin
    word_1          <= word_0;
    sc_1            <= sc_0;
    tag[2].word     <= word_1;
    tag[2].code     <= dsc_code;
    tag[2].used     <= (dsc_code >= 4'd1) && (dsc_code <= 4'd5);
    tag[2].ref_sign <= 2'(dsc_ref >> {sc_1, 1'b0});
    for (int i = 3; i <= WRITE_STAGE; i++) begin
      tag[i] <= tag[i-1];
    end
  end

  // bins
  always_ff @(posedge clk) begin
    if (valid[2]) begin
      y_re[APPLY_STAGE] <= bin_data[WORD_WIDTH-1:0];
      y_im[APPLY_STAGE] <= bin_data[16 +: WORD_WIDTH];
    end
    for (int i = APPLY_STAGE + 1; i <= X_STAGE; i++) begin
      y_re[i] <= y_re[i-1];
      y_im[i] <= y_im[i-1];
    end
  end

  // pass 2 sends each bin through twice, with F for the decision and then with Fa
  always_ff @(posedge clk) begin
    if (second_pass && valid[APPLY_STAGE]) begin
      factor_re    <= fa_re;
      factor_im    <= fa_im;
      factor_shift <= fa_shift;
    end else begin
      factor_re    <= f_re;
      factor_im    <= f_im;
      factor_shift <= f_shift;
    end
  end

  factor_apply #(
    .Y_WIDTH (WORD_WIDTH)
  ) u_apply (
    .clk   (clk),
    .y_re  (y_re[APPLY_STAGE]),
    .y_im  (y_im[APPLY_STAGE]),
    .f_re  (factor_re),
    .f_im  (factor_im),
    .shift (factor_shift),
    .z_re  (z_re),
    .z_im  (z_im)
  );

  qam_slicer u_slicer (
    .clk      (clk),
    .z_re     (z_re),
    .z_im     (z_im),
    .code     (tag[ZS_STAGE].code),
    .ref_sign (tag[ZS_STAGE].ref_sign),
    .x_re     (x_re),
    .x_im     (x_im),
    .x_power  (x_power)
  );

  // Y conj(X) in pass 1, then Za conj(X) and Za conj(Za) in pass 2
  always_ff @(posedge clk) begin
    za_re <= z_re;
    za_im <= z_im;
  end

  always_comb begin
    if (!second_pass) begin
      correlator_a_re = 16'(y_re[X_STAGE]);
      correlator_a_im = 16'(y_im[X_STAGE]);
      correlator_b_re = 16'(x_re);
      correlator_b_im = 16'(x_im);
    end else if (valid[SQUARE_STAGE]) begin
      correlator_a_re = za_re;
      correlator_a_im = za_im;
      correlator_b_re = za_re;
      correlator_b_im = za_im;
    end else begin
      correlator_a_re = z_re;
      correlator_a_im = z_im;
      correlator_b_re = 16'(x_re);
      correlator_b_im = 16'(x_im);
    end
  end

  complex_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .SUM_WIDTH (33),
    .CONJUGATE (1'b1)
  ) u_correlate (
    .clk  (clk),
    .a_re (correlator_a_re),
    .a_im (correlator_a_im),
    .b_re (correlator_b_re),
    .b_im (correlator_b_im),
    .bias ('0),
    .p_re (correlator_re),
    .p_im (correlator_im)
  );

  // pass 1 sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_re  <= '0;
      p_im  <= '0;
      q_sum <= '0;
    end else if (start_symbol) begin
      p_re  <= '0;
      p_im  <= '0;
      q_sum <= '0;
    end else if (!second_pass) begin
      if (valid[CROSS_STAGE] && tag[CROSS_STAGE].used) begin
        p_re <= p_re + 38'(correlator_re);
        p_im <= p_im + 38'(correlator_im);
      end
      if (valid[SQUARE_STAGE] && tag[SQUARE_STAGE].used) begin
        q_sum <= q_sum + 34'(x_power);
      end
    end
  end

  factor_solver u_solver (
    .clk        (clk),
    .rst_n      (rst_n),
    .init       (solver_init),
    .init_gain  (cfg_gain_mantissa),
    .init_shift (cfg_gain_shift),
    .start      (solver_start),
    .slot_first (symbol_first),
    .p_re       (p_re),
    .p_im       (p_im),
    .q          (q_sum),
    .done       (solver_done),
    .f_re       (f_re),
    .f_im       (f_im),
    .f_shift    (f_shift),
    .fa_re      (fa_re),
    .fa_im      (fa_im),
    .fa_shift   (fa_shift)
  );

  // pass 2 terms, aligned with the sums read back
  always_ff @(posedge clk) begin
    if (valid[CROSS_STAGE]) begin
      cross_re <= 31'(correlator_re >>> 2);
      cross_im <= 31'(correlator_im >>> 2);
    end
    x_power_cross <= x_power;
    x_power_write <= x_power_cross;
  end

  // saturating update of one subcarrier's sums
  always_comb begin
    logic signed [31:0] old_re;
    logic signed [31:0] old_im;
    logic [30:0]        old_zz;
    logic [31:0]        old_xx;
    logic               old_over;
    logic signed [32:0] sum_re;
    logic signed [32:0] sum_im;
    logic [31:0]        sum_zz;
    logic [32:0]        sum_xx;
    logic               over;

    if (symbol_first) begin
      old_re   = '0;
      old_im   = '0;
      old_zz   = '0;
      old_xx   = '0;
      old_over = 1'b0;
    end else begin
      old_re   = red_data0[31:0];
      old_im   = red_data0[63:32];
      old_zz   = red_data1[62:32];
      old_xx   = red_data1[31:0];
      old_over = red_data1[63];
    end

    sum_re = 33'(old_re) + 33'(cross_re);
    sum_im = 33'(old_im) + 33'(cross_im);
    sum_zz = 32'(old_zz) + 32'(correlator_re[32:4]);
    sum_xx = 33'(old_xx) + 33'(x_power_write);
    over   = old_over;

    if (sum_re[32] != sum_re[31]) begin
      sum_re = sum_re[32] ? -33'sh80000000 : 33'sh7fffffff;
      over   = 1'b1;
    end
    if (sum_im[32] != sum_im[31]) begin
      sum_im = sum_im[32] ? -33'sh80000000 : 33'sh7fffffff;
      over   = 1'b1;
    end
    if (sum_zz[31]) begin
      sum_zz = 32'h7fffffff;
      over   = 1'b1;
    end
    if (sum_xx[32]) begin
      sum_xx = 33'hffffffff;
      over   = 1'b1;
    end

    if (tag[WRITE_STAGE].used) begin
      next_sums0 = {sum_im[31:0], sum_re[31:0]};
      next_sums1 = {over, sum_zz[30:0], sum_xx[31:0]};
    end else begin
      next_sums0 = '0;
      next_sums1 = '0;
    end
  end

  // sums port, with reads set up at stage 7 and writes at stage 10, never in one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_ce     <= 1'b0;
      mem_we     <= 1'b0;
      mem_addr   <= '0;
      mem_wdata0 <= '0;
      mem_wdata1 <= '0;
    end else begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      if (engine_on && second_pass) begin
        if (valid[X_STAGE] && tag[X_STAGE].used && !symbol_first) begin
          mem_ce   <= 1'b1;
          mem_addr <= tag[X_STAGE].word;
        end
        if (valid[WRITE_STAGE] && (tag[WRITE_STAGE].used || symbol_first)) begin
          mem_ce     <= 1'b1;
          mem_we     <= 1'b1;
          mem_addr   <= tag[WRITE_STAGE].word;
          mem_wdata0 <= next_sums0;
          mem_wdata1 <= next_sums1;
        end
      end
    end
  end

  // the reduction owns the port outside pass 2
  assign sums_ce   = owner ? mem_ce : red_rd;
  assign sums_we   = owner && mem_we;
  assign sums_addr = owner ? mem_addr : red_addr;

  sram_sp_512x64 u_sums0 (
    .clk   (clk),
    .ce    (sums_ce),
    .we    (sums_we),
    .addr  (sums_addr),
    .wdata (mem_wdata0),
    .rdata (sums_rdata0)
  );

  sram_sp_512x64 u_sums1 (
    .clk   (clk),
    .ce    (sums_ce),
    .we    (sums_we),
    .addr  (sums_addr),
    .wdata (mem_wdata1),
    .rdata (sums_rdata1)
  );

  // read data straight into flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      red_data0 <= '0;
      red_data1 <= '0;
    end else begin
      red_data0 <= sums_rdata0;
      red_data1 <= sums_rdata1;
    end
  end

endmodule
