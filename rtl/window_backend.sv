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
  input  logic [24:0] dsc_used,
  input  logic [24:0] dsc_rank,
  input  logic [23:0] dsc_ref,
  output logic        dsc_done,
  output logic        late_event,
  output logic        slot_pending,
  output logic        slot_sat,
  output logic [3:0]  slot_symbols,
  input  logic        sums_release,
  input  logic        equalizer_set,
  output logic        equalizer_valid,
  input  logic [31:0] mean_coefficient,
  input  logic        red_rd,
  input  logic        red_wr,
  input  logic [8:0]  red_addr,
  input  logic [63:0] red_wdata,
  output logic [63:0] red_data0,
  output logic [63:0] red_data1,
  output logic        busy
);

  typedef enum logic [3:0] {
    IDLE,
    DESCRIPTOR_WAIT,
    SUMS_WAIT,
    LOAD,
    PASS1,
    RANK_END,
    CHECK,
    CHOOSE,
    SOLVE,
    FACTOR,
    PASS2,
    MEAN,
    MEAN_SOLVE,
    RELEASE_WAIT
  } state_t;

  // which pass 1 runs: the only one of a wide symbol, a start's ranking pass,
  // or one of the two rounds
  typedef enum logic [1:0] {
    STEP_ONLY,
    STEP_RANK,
    STEP_FIRST,
    STEP_SECOND
  } step_t;

  // what the fit unit forms: a ranking fit, the kept start's fit or the
  // second round's fit
  typedef enum logic [1:0] {
    FIT_RANK,
    FIT_KEPT,
    FIT_CHECK
  } fit_role_t;

  // a start is the held factor, or the factor before turned by 0 or +-5
  // degrees and scaled by 1, 9/8 or 7/8
  typedef struct packed {
    logic       held;
    logic [1:0] turn;
    logic [1:0] scale;
  } start_t;

  localparam logic [1:0] TURN_PLUS   = 2'd1;
  localparam logic [1:0] TURN_MINUS  = 2'd2;
  localparam logic [1:0] SCALE_UP    = 2'd1;
  localparam logic [1:0] SCALE_DOWN  = 2'd2;
  localparam logic signed [15:0] COS_5 = 16'sd16322;
  localparam logic signed [15:0] SIN_5 = 16'sd1428;

  // the slicer's grid is its order, or on a reference subcarrier the signs
  // of the reference point
  typedef struct packed {
    logic       last;
    logic       odd;
    logic       used;
    logic       reference;
    logic [1:0] grid;
  } tag_t;

  // pipeline stages, counted in cycles from the bin read
  localparam int APPLY_STAGE     = 3;
  localparam int EQUALIZER_STAGE = 5;
  localparam int ZA_STAGE        = 7;
  localparam int ZE_STAGE        = 9;
  localparam int READ_STAGE      = 9;
  localparam int X_STAGE         = 10;
  localparam int SQUARE_STAGE    = 11;
  localparam int CROSS_STAGE     = 12;
  localparam int WRITE_STAGE     = 12;
  localparam int UPDATE_STAGE    = 13;

  state_t state;

  // symbol
  logic       fresh;
  logic       symbol_first;
  logic       symbol_final;
  logic       symbol_dc_skip;
  logic       second_pass;
  logic [8:0] sc_total;
  logic       previous_closed;
  logic       slot_sat_acc;
  logic [3:0] slot_count;
  logic       start_symbol;
  logic [4:0] rb_limit;
  logic       narrow;
  logic       two_rounds;
  step_t      step;
  step_t      next_step;
  logic       next_pass2;
  logic       unmeasured;
  logic       first_trusted;

  // issue
  logic       issue_start;
  logic       issue_busy;
  logic [1:0] issue_gap;
  logic       issue_first;
  logic [8:0] issue_word;
  logic [24:0] range_blocks;
  logic [24:0] issue_blocks;
  logic [24:0] rank_set;
  logic [24:0] rank_mask;
  logic        rank_count;
  logic [24:0] blocks_after;
  logic [4:0]  next_block;
  logic        next_found;
  logic        block_start;
  logic [8:0]  block_word;
  logic        issue_last;
  logic [4:0]  used_count;
  logic [8:0] word_0;
  logic [3:0] sc_0;
  logic       odd_1;
  logic [3:0] sc_1;
  logic       code_used;
  logic       code_counted;

  // pipeline
  logic [WRITE_STAGE:1] valid;
  tag_t                 tag [2:UPDATE_STAGE];
  logic                 pipe_busy;
  logic [8:0]           sums_word;
  logic [4:0]           sums_block;
  logic [8:0]           write_word;
  logic [24:0]          sums_after;
  logic [4:0]           sums_next;

  logic signed [WORD_WIDTH-1:0] y_re;
  logic signed [WORD_WIDTH-1:0] y_im;
  logic signed [15:0] factor_re;
  logic signed [15:0] factor_im;
  logic [4:0]         factor_shift;
  logic               forming;
  logic [2:0]         factor_count;
  logic               factor_token;
  logic signed [15:0] decision_re;
  logic signed [15:0] decision_im;
  logic [4:0]         decision_shift;
  logic [2:0]         drop_limit;
  logic [2:0]         decision_drop;
  logic signed [15:0] z_re;
  logic signed [15:0] z_im;
  logic               mean_load;
  logic               equalizer_load;
  logic               equalizer_even;
  logic signed [15:0] equalizer_re;
  logic signed [15:0] equalizer_im;
  logic [31:0]        equalizer_odd;
  logic signed [15:0] ze_re;
  logic signed [15:0] ze_im;
  logic signed [15:0] za_early_re;
  logic signed [15:0] za_early_im;
  logic signed [15:0] za_re;
  logic signed [15:0] za_im;
  logic signed [13:0] x_re;
  logic signed [13:0] x_im;
  logic [25:0]        x_power;
  logic               trust;
  logic [CROSS_STAGE:X_STAGE] trusted;
  logic signed [15:0] correlator_a_re;
  logic signed [15:0] correlator_a_im;
  logic signed [15:0] correlator_b_re;
  logic signed [15:0] correlator_b_im;
  logic signed [32:0] correlator_re;
  logic signed [29:0] correlator_im;

  // factor
  logic               solver_init;
  logic               solver_start;
  logic               solver_done;
  logic               solver_loaded;
  logic               solver_load;
  logic               solver_side;
  logic signed [15:0] saved_u_re;
  logic signed [15:0] saved_u_im;
  logic [14:0]        saved_gain;
  logic [4:0]         saved_shift;
  logic signed [37:0] saved_p_re;
  logic signed [37:0] saved_p_im;
  logic [33:0]        saved_q;
  logic [41:0]        saved_w;
  logic signed [15:0] load_u_re;
  logic signed [15:0] load_u_im;
  logic [14:0]        load_gain;
  logic [4:0]         load_shift;
  logic [14:0]        low_gain;
  logic [4:0]         low_shift;
  logic [14:0]        high_gain;
  logic [4:0]         high_shift;
  logic               use_saved;
  logic               took_trusted;
  logic               start_pass;
  logic               pass_done;
  logic               rank_done;
  logic               load_next;
  logic               next_loading;
  logic               next_waiting;
  logic               next_token;
  logic               next_busy;
  logic               unit_base;
  logic [4:0]         unit_shift;
  logic signed [15:0] factor_u_re;
  logic signed [15:0] factor_u_im;
  logic [14:0]        factor_gain;
  logic [4:0]         factor_step_shift;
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
  logic signed [37:0] trusted_re;
  logic signed [37:0] trusted_im;
  logic [33:0]        trusted_q;
  logic [8:0]         trusted_count;
  logic signed [38:0] trusted_gap;
  logic signed [38:0] trusted_imag;
  logic signed [38:0] trusted_bound;
  logic signed [38:0] trusted_bound_wide;
  logic               trusted_near;
  logic               trusted_near_wide;
  logic               take_trusted;
  logic               reference_sums;

  // mean factor of the current slot and of the slot held
  logic signed [19:0] current_u_re;
  logic signed [19:0] current_u_im;
  logic [19:0]        current_gain;
  logic [4:0]         current_shift;
  logic [3:0]         current_count;
  logic signed [19:0] held_u_re;
  logic signed [19:0] held_u_im;
  logic [19:0]        held_gain;
  logic [4:0]         held_shift;
  logic               held_valid;
  logic signed [5:0]  mean_step;
  logic               mean_add;

  // mean factors of the held sums and of the current ones, solved while the
  // next symbol loads. the current one stays in the solver's side registers
  logic               mean_phase;
  logic               held_mean_loaded;
  logic signed [15:0] held_mean_u_re;
  logic signed [15:0] held_mean_u_im;
  logic [14:0]        held_mean_gain;
  logic [4:0]         held_mean_shift;
  logic               side_loaded;
  logic signed [15:0] side_u_re;
  logic signed [15:0] side_u_im;
  logic [14:0]        side_gain;
  logic [4:0]         side_shift;
  logic               held_from_current;
  logic               held_start_on;

  // start search
  logic signed [29:0] re_cos;
  logic signed [29:0] im_cos;
  logic signed [26:0] re_sin;
  logic signed [26:0] im_sin;
  logic [3:0]         position;
  logic [3:0]         next_position;
  logic [3:0]         last_position;
  logic [3:0]         cut_position;
  logic [3:0]         held_position;
  start_t             position_start;
  start_t             next_start;
  start_t             best_start;
  start_t             fit_start;
  logic [15:0]        best_fit;
  logic               best_set;

  // fit unit
  logic               fit_go;
  logic               rank_last;
  start_t             final_start;
  logic               final_worse;
  logic               fit_pending;
  fit_role_t          fit_role;
  logic               fit_done;
  logic [15:0]        fit_code;
  logic               fit_wins;
  logic [15:0]        kept_fit;
  logic               check_worse;
  logic signed [37:0] fit_p_re;
  logic signed [37:0] fit_p_im;
  logic [33:0]        fit_q;
  logic [41:0]        fit_w;

  // squared distance of the equalized bins from their decisions
  logic [15:0]        error_re;
  logic [15:0]        error_im;
  logic [31:0]        square_re;
  logic [31:0]        square_im;
  logic               square_valid;
  logic [41:0]        w_sum;

  // sums macros
  logic               owner;
  logic               mem_ce0;
  logic               mem_ce1;
  logic               mem_we;
  logic [8:0]         mem_addr;
  logic               sums_ce0;
  logic               sums_ce1;
  logic               sums_we0;
  logic               sums_we1;
  logic [8:0]         sums_addr;
  logic [63:0]        sums_wdata0;
  logic [63:0]        sums_rdata0;
  logic [63:0]        sums_rdata1;
  logic signed [27:0] cross_re;
  logic signed [27:0] cross_im;
  logic [63:0]        next_sums0;
  logic [63:0]        next_sums1;

  assign rb_limit     = (cfg_rb_count > 5'd25) ? 5'd25 : cfg_rb_count;

  // a symbol that uses up to ten blocks searches its start, and one of up to
  // sixteen runs two rounds from the factor before, except where it opens a
  // slot on a wider range, whose pass 2 writes every subcarrier of the range
  always_comb begin
    used_count = '0;
    for (int r = 0; r < 25; r++) begin
      used_count = used_count + 5'(dsc_used[r]);
    end
  end
  assign start_symbol = engine_on && bins_ready && dsc_avail
                        && (state == IDLE || state == DESCRIPTOR_WAIT);
  assign pipe_busy    = bin_rd || (valid != '0) || mem_ce0 || mem_ce1;
  assign solver_init  = !engine_on || (fresh && (state == IDLE || state == DESCRIPTOR_WAIT));
  assign busy         = state != IDLE;

  // ranking block: the first used block of the highest order
  assign rank_set   = dsc_rank & range_blocks;
  assign rank_mask  = rank_set & (~rank_set + 25'd1);
  assign rank_count = rank_set != '0;

  // starts in their order of priority, which a slot's first symbol changes
  function automatic start_t start_at(input logic [3:0] at, input logic opens);
    start_t start;
    start = '0;
    if (!opens) begin
      unique case (at)
        4'd1:    start.held = 1'b1;
        4'd2:    start.turn = TURN_PLUS;
        4'd3:    start.turn = TURN_MINUS;
        4'd4:    start.scale = SCALE_UP;
        4'd5:    start.scale = SCALE_DOWN;
        4'd6:    start = '{held: 1'b0, turn: TURN_PLUS, scale: SCALE_UP};
        4'd7:    start = '{held: 1'b0, turn: TURN_PLUS, scale: SCALE_DOWN};
        4'd8:    start = '{held: 1'b0, turn: TURN_MINUS, scale: SCALE_UP};
        4'd9:    start = '{held: 1'b0, turn: TURN_MINUS, scale: SCALE_DOWN};
        default: start = '0;
      endcase
    end else begin
      unique case (at)
        4'd1:    start.scale = SCALE_UP;
        4'd2:    start.scale = SCALE_DOWN;
        4'd3:    start.turn = TURN_PLUS;
        4'd4:    start.turn = TURN_MINUS;
        4'd5:    start = '{held: 1'b0, turn: TURN_PLUS, scale: SCALE_UP};
        4'd6:    start = '{held: 1'b0, turn: TURN_PLUS, scale: SCALE_DOWN};
        4'd7:    start = '{held: 1'b0, turn: TURN_MINUS, scale: SCALE_UP};
        4'd8:    start = '{held: 1'b0, turn: TURN_MINUS, scale: SCALE_DOWN};
        4'd9:    start.held = 1'b1;
        default: start = '0;
      endcase
    end
    return start;
  endfunction

  assign held_position  = symbol_first ? 4'd9 : 4'd1;
  assign next_position  = (position + 4'd1 == held_position && !held_start_on) ? position + 4'd2
                                                                                : position + 4'd1;
  assign position_start = start_at(position, symbol_first);
  assign next_start     = start_at(next_position, symbol_first);

  // the groups of starts that keep the path within 4,000 cycles,
  // 3,104 + 12 R + 24 B + 30 N + 40 K with N the blocks that pass 2 visits
  always_comb begin
    logic [11:0] path_base;
    logic [3:0]  held_count;
    path_base  = 12'(used_count) * 12'd24 + 12'(symbol_first ? rb_limit : used_count) * 12'd30
                 + (rank_count ? 12'd12 : 12'd0);
    held_count = {3'd0, held_start_on};
    if (symbol_first) begin
      if (path_base + 12'(4'd9 + held_count) * 12'd40 <= 12'd896) begin
        cut_position = 4'd9;
      end else if (path_base + 12'd9 * 12'd40 <= 12'd896) begin
        cut_position = 4'd8;
      end else if (path_base + 12'd5 * 12'd40 <= 12'd896) begin
        cut_position = 4'd4;
      end else if (path_base + 12'd3 * 12'd40 <= 12'd896) begin
        cut_position = 4'd2;
      end else begin
        cut_position = 4'd0;
      end
    end else begin
      if (path_base + 12'(4'd9 + held_count) * 12'd40 <= 12'd896) begin
        cut_position = 4'd9;
      end else if (path_base + 12'(4'd5 + held_count) * 12'd40 <= 12'd896) begin
        cut_position = 4'd5;
      end else if (path_base + 12'(4'd3 + held_count) * 12'd40 <= 12'd896) begin
        cut_position = 4'd3;
      end else if (path_base + 12'(4'd1 + held_count) * 12'd40 <= 12'd896) begin
        cut_position = 4'd1;
      end else begin
        cut_position = 4'd0;
      end
    end
  end

  // u turned by +-5 degrees, cos and sin in Q2.14, not normalized, from
  // the products that the symbol's start keeps
  function automatic logic signed [15:0] turned(input logic signed [29:0] cosine_part,
                                                input logic signed [26:0] sine_part);
    logic signed [30:0] sum;
    sum = 31'(cosine_part) + 31'(sine_part);
    return 16'(sum >>> 14);
  endfunction

  // g + g/8 and g - g/8 of the factor before, kept to 15 significant bits
  always_comb begin
    logic [15:0] lower;
    logic [15:0] upper;
    lower = 16'(saved_gain) - 16'(saved_gain >> 3);
    upper = 16'(saved_gain) + 16'(saved_gain >> 3);
    if (!lower[14]) begin
      low_gain  = 15'({lower[13:0], 1'b0});
      low_shift = (saved_shift == 5'd31) ? 5'd31 : saved_shift + 5'd1;
    end else begin
      low_gain  = lower[14:0];
      low_shift = saved_shift;
    end
    if (upper[15]) begin
      high_gain  = upper[15:1];
      high_shift = (saved_shift == 5'd0) ? 5'd0 : saved_shift - 5'd1;
    end else begin
      high_gain  = upper[14:0];
      high_shift = saved_shift;
    end
  end

  // factor of a start
  function automatic logic [51:0] start_factor(input start_t start);
    logic signed [15:0] u_re;
    logic signed [15:0] u_im;
    logic [14:0]        gain;
    logic [4:0]         shift;
    unique case (start.turn)
      TURN_PLUS: begin
        u_re = turned(re_cos, -im_sin);
        u_im = turned(im_cos, re_sin);
      end
      TURN_MINUS: begin
        u_re = turned(re_cos, im_sin);
        u_im = turned(im_cos, -re_sin);
      end
      default: begin
        u_re = saved_u_re;
        u_im = saved_u_im;
      end
    endcase
    unique case (start.scale)
      SCALE_UP: begin
        gain  = high_gain;
        shift = high_shift;
      end
      SCALE_DOWN: begin
        gain  = low_gain;
        shift = low_shift;
      end
      default: begin
        gain  = saved_gain;
        shift = saved_shift;
      end
    endcase
    if (start.held && held_from_current) begin
      u_re  = side_u_re;
      u_im  = side_u_im;
      gain  = side_gain;
      shift = side_shift;
    end else if (start.held) begin
      u_re  = held_mean_u_re;
      u_im  = held_mean_u_im;
      gain  = held_mean_gain;
      shift = held_mean_shift;
    end
    return {u_re, u_im, gain, shift};
  endfunction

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
      narrow         <= 1'b0;
      two_rounds     <= 1'b0;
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
      equalizer_valid <= 1'b0;
      forming        <= 1'b0;
      factor_count   <= '0;
      step           <= STEP_ONLY;
      next_step      <= STEP_ONLY;
      next_pass2     <= 1'b0;
      solver_load    <= 1'b0;
      solver_side    <= 1'b0;
      load_next      <= 1'b0;
      next_loading   <= 1'b0;
      next_waiting   <= 1'b0;
      saved_u_re     <= '0;
      saved_u_im     <= '0;
      saved_gain     <= '0;
      saved_shift    <= '0;
      saved_p_re     <= '0;
      saved_p_im     <= '0;
      saved_q        <= '0;
      saved_w        <= '0;
      load_u_re      <= '0;
      load_u_im      <= '0;
      load_gain      <= '0;
      load_shift     <= '0;
      re_cos         <= '0;
      im_cos         <= '0;
      re_sin         <= '0;
      im_sin         <= '0;
      use_saved      <= 1'b0;
      unit_base      <= 1'b0;
      unit_shift     <= '0;
      mean_phase     <= 1'b0;
      held_mean_loaded <= 1'b0;
      held_mean_u_re <= '0;
      held_mean_u_im <= '0;
      held_mean_gain <= '0;
      held_mean_shift <= '0;
      held_from_current <= 1'b0;
      held_start_on  <= 1'b0;
      position       <= '0;
      last_position  <= '0;
      best_start     <= '0;
      best_fit       <= '0;
      best_set       <= 1'b0;
      fit_pending    <= 1'b0;
      fit_role       <= FIT_RANK;
      fit_start      <= '0;
      kept_fit       <= '0;
      check_worse    <= 1'b0;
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
      equalizer_valid <= 1'b0;
      forming      <= 1'b0;
      step         <= STEP_ONLY;
      next_pass2   <= 1'b0;
      solver_load  <= 1'b0;
      solver_side  <= 1'b0;
      load_next    <= 1'b0;
      next_loading <= 1'b0;
      next_waiting <= 1'b0;
      unit_base    <= 1'b0;
      use_saved    <= 1'b0;
      mean_phase   <= 1'b0;
      held_mean_loaded <= 1'b0;
      fit_pending  <= 1'b0;
    end else begin
      issue_start  <= 1'b0;
      solver_start <= 1'b0;
      solver_load  <= 1'b0;
      late_event   <= 1'b0;
      release_bins <= 1'b0;
      dsc_done     <= 1'b0;

      if (sums_release) begin
        slot_pending <= 1'b0;
      end

      if (sums_release && equalizer_set) begin
        equalizer_valid <= 1'b1;
      end

      // Fd = F Cm through both multipliers, after a solve and after
      // a release that brings a new Cm, ready seven cycles later
      if (factor_token) begin
        forming      <= 1'b1;
        factor_count <= '0;
      end else if (forming) begin
        factor_count <= factor_count + 3'd1;
        if (factor_count == 3'd6) begin
          forming <= 1'b0;
        end
      end

      // the next start's F and Fa are loaded as a ranking pass begins, and
      // its Fd is formed behind the pass's last subcarrier
      if (solver_done) begin
        next_loading <= 1'b0;
      end
      if ((next_loading && solver_done) || next_waiting) begin
        next_waiting <= !next_token;
      end

      // fits: a later start is the best only below 3/4 of the best's fit
      if (fit_done && fit_pending) begin
        fit_pending <= 1'b0;
        unique case (fit_role)
          FIT_RANK: begin
            if (!best_set || fit_wins) begin
              best_fit   <= fit_code;
              best_start <= fit_start;
              best_set   <= 1'b1;
            end
          end
          FIT_KEPT: kept_fit    <= fit_code;
          default:  check_worse <= fit_code > kept_fit;
        endcase
      end

      // symbol start and slot bookkeeping. the held start is the mean of the
      // current sums where they become the held ones or none are held
      if (start_symbol) begin
        fresh          <= 1'b0;
        symbol_first   <= dsc_first || previous_closed;
        symbol_final   <= dsc_final;
        symbol_dc_skip <= dsc_dc_skip;
        sc_total       <= 9'(rb_limit) * 9'd12;
        narrow         <= (used_count <= 5'd10) && (rb_limit <= 5'd10 || !(dsc_first || previous_closed));
        two_rounds     <= (used_count <= 5'd16) && (rb_limit <= 5'd16 || !(dsc_first || previous_closed));
        if ((dsc_first || previous_closed) && current_count != '0) begin
          held_from_current <= 1'b1;
          held_start_on     <= side_loaded;
        end else if (held_valid) begin
          held_from_current <= 1'b0;
          held_start_on     <= held_mean_loaded;
        end else begin
          held_from_current <= 1'b1;
          held_start_on     <= current_count != '0 && side_loaded;
        end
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
            state <= SUMS_WAIT;
          end else if (bins_ready) begin
            late_event <= 1'b1;
            state      <= DESCRIPTOR_WAIT;
          end
        end

        DESCRIPTOR_WAIT: begin
          if (start_symbol) begin
            state <= SUMS_WAIT;
          end
        end

        // the reduction still holds the slot before, and its equalizers. a
        // narrow symbol ranks its starts, the factor before first, which is
        // kept aside with its turned phasors
        SUMS_WAIT: begin
          if (!slot_pending && !forming) begin
            owner         <= 1'b1;
            issue_start   <= 1'b1;
            state         <= PASS1;
            saved_u_re    <= factor_u_re;
            saved_u_im    <= factor_u_im;
            saved_gain    <= factor_gain;
            saved_shift   <= factor_step_shift;
            re_cos        <= 30'(factor_u_re) * 30'(COS_5);
            im_cos        <= 30'(factor_u_im) * 30'(COS_5);
            re_sin        <= 27'(factor_u_re) * 27'(SIN_5);
            im_sin        <= 27'(factor_u_im) * 27'(SIN_5);
            position      <= '0;
            last_position <= cut_position;
            best_set      <= 1'b0;
            if (!two_rounds) begin
              step <= STEP_ONLY;
            end else if (narrow && !unmeasured) begin
              step      <= STEP_RANK;
              load_next <= 1'b1;
            end else begin
              step <= STEP_FIRST;
            end
          end
        end

        // a start's F, Fa and then Fd
        LOAD: begin
          if (solver_done) begin
            next_pass2 <= 1'b0;
            state      <= FACTOR;
          end
        end

        PASS1: begin
          if (load_next) begin
            load_next <= 1'b0;
            if (next_position <= last_position) begin
              {load_u_re, load_u_im, load_gain, load_shift} <= start_factor(next_start);
              solver_load  <= 1'b1;
              next_loading <= 1'b1;
            end
          end
          if (!issue_start && !issue_busy && !pipe_busy) begin
            unique case (step)
              // the pass's sums are held for its fit while the next start
              // runs its pass, whose Fd is formed already
              STEP_RANK: begin
                if (rank_done) begin
                  saved_p_re  <= p_re;
                  saved_p_im  <= p_im;
                  saved_q     <= q_sum;
                  saved_w     <= w_sum;
                  fit_pending <= 1'b1;
                  fit_role    <= FIT_RANK;
                  fit_start   <= position_start;
                  if (next_position <= last_position) begin
                    position    <= next_position;
                    issue_start <= 1'b1;
                    load_next   <= 1'b1;
                  end else begin
                    state <= RANK_END;
                  end
                end
              end

              // the first round's factor stands unless the trusted sums gave
              // it and its own decisions fit worse than the kept start's
              STEP_SECOND: begin
                if (!took_trusted) begin
                  state <= CHOOSE;
                end else if (!fit_pending) begin
                  fit_pending <= 1'b1;
                  fit_role    <= FIT_CHECK;
                  state       <= CHECK;
                end
              end

              // the pass that gives the first round its sums is the kept
              // start, with its sums and its fit
              default: begin
                if (start_pass) begin
                  saved_u_re  <= factor_u_re;
                  saved_u_im  <= factor_u_im;
                  saved_gain  <= factor_gain;
                  saved_shift <= factor_step_shift;
                  saved_p_re  <= p_re;
                  saved_p_im  <= p_im;
                  saved_q     <= q_sum;
                  saved_w     <= w_sum;
                  fit_pending <= 1'b1;
                  fit_role    <= FIT_KEPT;
                end
                state <= CHOOSE;
              end
            endcase
          end
        end

        // the best start loads again for its pass over every used block
        RANK_END: begin
          if (rank_last) begin
            {load_u_re, load_u_im, load_gain, load_shift} <= start_factor(final_start);
            solver_load <= 1'b1;
            next_step   <= STEP_FIRST;
            state       <= LOAD;
          end
        end

        // the kept start's P and Q are solved, composed with it
        CHECK: begin
          if (!fit_pending || fit_done) begin
            if (final_worse) begin
              use_saved  <= 1'b1;
              load_u_re  <= saved_u_re;
              load_u_im  <= saved_u_im;
              load_gain  <= saved_gain;
              load_shift <= saved_shift;
            end
            state <= CHOOSE;
          end
        end

        CHOOSE: begin
          solver_start <= 1'b1;
          solver_side  <= 1'b0;
          unit_base    <= reference_sums;
          unit_shift   <= 5'd14;
          state        <= SOLVE;
        end

        SOLVE: begin
          if (solver_done) begin
            next_step  <= STEP_SECOND;
            next_pass2 <= step != STEP_FIRST;
            use_saved  <= 1'b0;
            state      <= FACTOR;
          end
        end

        FACTOR: begin
          if (forming && factor_count == 3'd6) begin
            issue_start <= 1'b1;
            if (next_pass2) begin
              second_pass <= 1'b1;
              state       <= PASS2;
            end else begin
              step  <= next_step;
              state <= PASS1;
            end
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
            mean_phase <= 1'b0;
            state      <= MEAN;
          end
        end

        // while the next symbol loads, the held sums and then the current ones
        // are solved to their mean factors, which P and Q take in this cycle.
        // these solves load nothing
        MEAN: begin
          solver_start <= 1'b1;
          solver_side  <= 1'b1;
          unit_base    <= 1'b1;
          unit_shift   <= mean_phase ? current_shift : held_shift;
          state        <= MEAN_SOLVE;
        end

        MEAN_SOLVE: begin
          if (solver_done) begin
            if (!mean_phase) begin
              held_mean_loaded <= side_loaded;
              held_mean_u_re   <= side_u_re;
              held_mean_u_im   <= side_u_im;
              held_mean_gain   <= side_gain;
              held_mean_shift  <= side_shift;
              mean_phase       <= 1'b1;
              state            <= MEAN;
            end else begin
              state <= RELEASE_WAIT;
            end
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

  // the factor is unmeasured until a solve of reference sums loads it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unmeasured <= 1'b1;
    end else if (!engine_on) begin
      unmeasured <= 1'b1;
    end else if (state == SOLVE && solver_done && unit_base && solver_loaded) begin
      unmeasured <= 1'b0;
    end
  end

  assign pass_done = state == PASS1 && !issue_start && !issue_busy && !pipe_busy;

  // a ranking pass ends after the fit of the pass before it, and once the
  // next start's Fd is formed
  assign next_busy = load_next || next_loading || next_waiting || forming;
  assign rank_done = pass_done && step == STEP_RANK && !fit_pending && !next_busy;

  // whether the first round took the trusted sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      took_trusted <= 1'b0;
    end else if (state == CHOOSE && step == STEP_FIRST) begin
      took_trusted <= first_trusted;
    end
  end

  // the start of two measured rounds
  assign start_pass = two_rounds && !unmeasured && step == STEP_FIRST;

  // the factor after the last solve of each symbol joins the current
  // slot's sums, with its gain at the shift of the first one.
  // the sums of a slot become the held ones when the next slot opens.
  assign mean_step = $signed({1'b0, factor_step_shift}) - $signed({1'b0, current_shift});
  assign mean_add  = state == FACTOR && forming && factor_count == 3'd6 && next_pass2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_u_re  <= '0;
      current_u_im  <= '0;
      current_gain  <= '0;
      current_shift <= '0;
      current_count <= '0;
      held_u_re     <= '0;
      held_u_im     <= '0;
      held_gain     <= '0;
      held_shift    <= '0;
      held_valid    <= 1'b0;
    end else if (!engine_on || (state == SOLVE && solver_done && unit_base && solver_loaded)) begin
      current_count <= '0;
      held_valid    <= 1'b0;
    end else if ((state == CHOOSE && symbol_first && first_trusted)
                 || (rank_last && symbol_first && !final_start.held && final_start.scale != '0)) begin
      // a step found at a slot's first symbol: the later symbols of the slot
      // start from the mean of this slot's symbols, not of the slot before
      held_valid <= 1'b0;
    end else if (start_symbol && (dsc_first || previous_closed) && current_count != '0) begin
      held_u_re     <= current_u_re;
      held_u_im     <= current_u_im;
      held_gain     <= current_gain;
      held_shift    <= current_shift;
      held_valid    <= 1'b1;
      current_count <= '0;
    end else if (mean_add && current_count == '0) begin
      current_u_re  <= 20'(factor_u_re);
      current_u_im  <= 20'(factor_u_im);
      current_gain  <= 20'(factor_gain);
      current_shift <= factor_step_shift;
      current_count <= 4'd1;
    end else if (mean_add && current_count != 4'd15 && mean_step >= -6'sd1 && mean_step <= 6'sd1) begin
      current_u_re  <= current_u_re + 20'(factor_u_re);
      current_u_im  <= current_u_im + 20'(factor_u_im);
      if (mean_step == 6'sd1) begin
        current_gain <= current_gain + 20'(factor_gain >> 1);
      end else if (mean_step == -6'sd1) begin
        current_gain <= current_gain + {4'd0, factor_gain, 1'b0};
      end else begin
        current_gain <= current_gain + 20'(factor_gain);
      end
      current_count <= current_count + 4'd1;
    end
  end

  // |Ye - X| of each axis, Ye and X both at stage 10, squared a stage later
  // and summed into W at stage 12
  always_ff @(posedge clk) begin
    logic signed [16:0] difference_re;
    logic signed [16:0] difference_im;
    difference_re = 17'(za_re) - 17'(x_re);
    difference_im = 17'(za_im) - 17'(x_im);
    error_re <= 16'(difference_re[16] ? -difference_re : difference_re);
    error_im <= 16'(difference_im[16] ? -difference_im : difference_im);
    square_re <= error_re * error_re;
    square_im <= error_im * error_im;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= valid[SQUARE_STAGE] && tag[SQUARE_STAGE].used && !second_pass;
    end
  end

  // a fit starts in the cycle that ends its pass, from the sums in place,
  // which the held copy keeps from the next cycle on. the second round's
  // sums stay in place through their fit
  assign fit_go = rank_done
                  || (pass_done && (start_pass || (step == STEP_SECOND && took_trusted && !fit_pending)));

  assign fit_p_re = (fit_go || fit_role == FIT_CHECK) ? p_re : saved_p_re;
  assign fit_p_im = (fit_go || fit_role == FIT_CHECK) ? p_im : saved_p_im;
  assign fit_q    = (fit_go || fit_role == FIT_CHECK) ? q_sum : saved_q;
  assign fit_w    = (fit_go || fit_role == FIT_CHECK) ? w_sum : saved_w;

  // the best start and the check's outcome as they stand after a fit that
  // ends in this cycle
  assign rank_last   = state == RANK_END && (!fit_pending || fit_done);
  assign final_start = (fit_done && fit_pending && (!best_set || fit_wins)) ? fit_start : best_start;
  assign final_worse = (fit_done && fit_pending) ? fit_code > kept_fit : check_worse;

  fit_unit u_fit (
    .clk   (clk),
    .rst_n (rst_n),
    .start (fit_go),
    .p_re  (fit_p_re),
    .p_im  (fit_p_im),
    .q     (fit_q),
    .w     (fit_w),
    .busy  (),
    .done  (fit_done),
    .fit   (fit_code)
  );

  fit_below u_below (
    .a     (fit_code),
    .b     (best_fit),
    .below (fit_wins)
  );

  // subcarrier issue, one a cycle in pass 1, and in pass 2 a pair every five
  // cycles, the odd subcarrier three cycles after the even one. the issue
  // visits the used blocks alone, or the ranking blocks in a ranking pass,
  // except in pass 2 of a symbol that opens a slot, which writes every
  // subcarrier of the range. within a block the
  // word, bin and subcarrier count on from their last values.
  assign range_blocks = 25'((26'd1 << rb_limit) - 26'd1);
  assign issue_blocks = (second_pass && symbol_first) ? range_blocks
                      : (step == STEP_RANK) ? rank_mask : (dsc_used & range_blocks);
  assign block_start  = issue_first || sc_0 == 4'd11;
  assign blocks_after = issue_first ? '1 : ~25'((26'd2 << dsc_rb) - 26'd1);

  always_comb begin
    next_block = '0;
    next_found = 1'b0;
    for (int r = 24; r >= 0; r--) begin
      if (issue_blocks[r] && blocks_after[r]) begin
        next_block = 5'(r);
        next_found = 1'b1;
      end
    end
  end

  assign block_word = 9'({next_block, 3'd0}) + 9'({next_block, 2'd0});
  assign issue_word = block_start ? block_word : word_0 + 9'd1;
  assign issue_last = !block_start && sc_0 == 4'd10 && !next_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_busy  <= 1'b0;
      issue_first <= 1'b0;
      issue_gap   <= '0;
      bin_rd      <= 1'b0;
      bin_addr    <= '0;
      dsc_rb      <= '0;
      word_0      <= '0;
      sc_0        <= '0;
    end else if (!engine_on) begin
      issue_busy <= 1'b0;
      issue_gap  <= '0;
      bin_rd     <= 1'b0;
    end else if (issue_start) begin
      issue_busy  <= (issue_blocks != '0);
      issue_first <= 1'b1;
      issue_gap   <= '0;
      bin_rd      <= 1'b0;
    end else if (issue_busy && issue_gap == '0) begin
      bin_rd      <= 1'b1;
      issue_first <= 1'b0;
      word_0      <= issue_word;
      if (block_start) begin
        dsc_rb <= next_block;
        sc_0   <= '0;
        if (symbol_dc_skip && block_word >= sc_total[8:1]) begin
          bin_addr <= cfg_first_sc + block_word + 9'd1;
        end else begin
          bin_addr <= cfg_first_sc + block_word;
        end
      end else begin
        sc_0 <= sc_0 + 4'd1;
        if (symbol_dc_skip && issue_word == sc_total[8:1]) begin
          bin_addr <= bin_addr + 9'd2;
        end else begin
          bin_addr <= bin_addr + 9'd1;
        end
      end
      if (second_pass) begin
        issue_gap <= issue_word[0] ? 2'd1 : 2'd2;
      end
      if (issue_last) begin
        issue_busy <= 1'b0;
      end
    end else begin
      bin_rd <= 1'b0;
      if (issue_gap != '0) begin
        issue_gap <= issue_gap - 2'd1;
      end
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
  // while the equalizer is not valid, pass 2 counts the reference subcarriers alone
  assign code_used    = (dsc_code >= 4'd1) && (dsc_code <= 4'd5);
  assign code_counted = (second_pass && !equalizer_valid) ? dsc_code == 4'd5 : code_used;

  always_ff @(posedge clk) begin
    odd_1            <= word_0[0];
    sc_1             <= sc_0;
    tag[2].odd       <= odd_1;
    tag[2].last      <= sc_1 == 4'd11;
    tag[2].used      <= code_counted;
    tag[2].reference <= dsc_code == 4'd5;
    unique case (dsc_code)
      4'd2:    tag[2].grid <= 2'd1;
      4'd3:    tag[2].grid <= 2'd2;
      4'd4:    tag[2].grid <= 2'd3;
      4'd5:    tag[2].grid <= 2'(dsc_ref >> {sc_1, 1'b0});
      default: tag[2].grid <= 2'd0;
    endcase
    for (int i = 3; i <= UPDATE_STAGE; i++) begin
      tag[i] <= tag[i-1];
    end
  end

  // bins, and 1.0 in Q.12 that passes F through the first multiplier. in a
  // ranking pass the next start's token follows the pass's last subcarrier
  // out of the equalizer stage, so that it shares no register with the pass
  assign next_token   = state == PASS1 && ((next_loading && solver_done) || next_waiting)
                        && !issue_start && !issue_busy && !bin_rd && valid[EQUALIZER_STAGE:1] == '0;
  assign factor_token = ((state == SOLVE || state == LOAD) && solver_done) || next_token
                        || (sums_release && equalizer_set);

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      y_re <= bin_data[WORD_WIDTH-1:0];
      y_im <= bin_data[16 +: WORD_WIDTH];
    end else if (factor_token) begin
      y_re <= WORD_WIDTH'(4096);
      y_im <= '0;
    end
  end

  // pass 2 sends each bin through twice, with Fd for the decision and then
  // with Fa. to form Fd the current F goes through alone
  always_ff @(posedge clk) begin
    if (factor_token) begin
      factor_re    <= f_re;
      factor_im    <= f_im;
      factor_shift <= 5'd12;
    end else if (second_pass && valid[APPLY_STAGE]) begin
      factor_re    <= fa_re;
      factor_im    <= fa_im;
      factor_shift <= fa_shift;
    end else if (!second_pass && unmeasured && tag[2].reference) begin
      factor_re    <= 16'sd16384;
      factor_im    <= '0;
      factor_shift <= 5'd14;
    end else begin
      factor_re    <= decision_re;
      factor_im    <= decision_im;
      factor_shift <= decision_shift;
    end
  end

  // decision factor, F itself until the first solve after an enable. F Cm
  // can need up to 20 bits, so the equalizer stage drops the bits above 16,
  // up to four and no more than the shift, and the shift follows
  assign drop_limit = !(forming && factor_count == 3'd5) ? 3'd0
                      : (f_shift > 5'd4) ? 3'd4 : f_shift[2:0];

  always_ff @(posedge clk) begin
    if (!engine_on || fresh) begin
      decision_re    <= f_re;
      decision_im    <= f_im;
      decision_shift <= f_shift;
    end else if (forming && factor_count == 3'd6) begin
      decision_re    <= ze_re;
      decision_im    <= ze_im;
      decision_shift <= f_shift - 5'(decision_drop);
    end
  end

  factor_apply #(
    .Y_WIDTH (WORD_WIDTH)
  ) u_apply (
    .clk   (clk),
    .y_re  (y_re),
    .y_im  (y_im),
    .f_re  (factor_re),
    .f_im  (factor_im),
    .shift (factor_shift),
    .z_re  (z_re),
    .z_im  (z_im)
  );

  // equalizer for the decision, the unit one until a slot has given its own.
  // an even subcarrier finds its pair word in the read flops and keeps the
  // odd half for the next subcarrier. in pass 2 the sums read of the odd
  // subcarrier two pairs back replaces the word right after the even load.
  // while Fd is formed the register holds Cm, which the reduction keeps from
  // its last slot. Cm is read only here, and no formation falls between the
  // reduction's new Cm and its release, so it acts as if loaded at the release.
  assign equalizer_load = valid[EQUALIZER_STAGE];
  assign equalizer_even = !tag[EQUALIZER_STAGE].odd;

  assign mean_load = forming && factor_count == 3'd2;

  always_ff @(posedge clk) begin
    if (mean_load || equalizer_load) begin
      if (!equalizer_valid) begin
        equalizer_re <= 16'sd4096;
        equalizer_im <= 16'sd0;
      end else if (mean_load) begin
        equalizer_re <= mean_coefficient[15:0];
        equalizer_im <= mean_coefficient[31:16];
      end else if (equalizer_even) begin
        equalizer_re  <= red_data0[15:0];
        equalizer_im  <= red_data0[31:16];
        equalizer_odd <= red_data0[63:32];
      end else begin
        equalizer_re <= equalizer_odd[15:0];
        equalizer_im <= equalizer_odd[31:16];
      end
    end
  end

  equalizer_apply u_equalize (
    .clk   (clk),
    .y_re  (z_re),
    .y_im  (z_im),
    .e_re  (equalizer_re),
    .e_im  (equalizer_im),
    .limit (drop_limit),
    .z_re  (ze_re),
    .z_im  (ze_im),
    .drop  (decision_drop)
  );

  // the power is ready at stage 11 in pass 1, for Q. pass 2 holds the levels
  // and takes the power a stage later, so that it lasts up to the sums write
  // of an odd subcarrier, which the next decision follows by only two cycles.
  qam_slicer u_slicer (
    .clk       (clk),
    .z_re      (ze_re),
    .z_im      (ze_im),
    .order     (tag[ZE_STAGE].reference ? 2'd0 : tag[ZE_STAGE].grid),
    .reference (tag[ZE_STAGE].reference),
    .ref_sign  (tag[ZE_STAGE].grid),
    .decide    (valid[ZE_STAGE]),
    .load      (second_pass ? valid[SQUARE_STAGE] : valid[X_STAGE]),
    .x_re      (x_re),
    .x_im      (x_im),
    .x_power   (x_power)
  );

  // Za waits for the decision, held over the two cycles that use it. in pass 1
  // the same register brings Ye to the decision instead
  always_ff @(posedge clk) begin
    if (second_pass && valid[ZA_STAGE]) begin
      za_early_re <= z_re;
      za_early_im <= z_im;
    end
    if (valid[ZE_STAGE]) begin
      za_re <= second_pass ? za_early_re : ze_re;
      za_im <= second_pass ? za_early_im : ze_im;
    end
  end

  // pass 1 trusts a QAM decision only inside half the order's largest level
  function automatic logic bounded(input logic signed [15:0] z, input logic signed [15:0] bound);
    return z > -bound && z < bound;
  endfunction

  always_comb begin
    unique case (tag[ZE_STAGE].grid)
      2'd1:    trust = bounded(ze_re, 16'sd1942) && bounded(ze_im, 16'sd1942);
      2'd2:    trust = bounded(ze_re, 16'sd2212) && bounded(ze_im, 16'sd2212);
      2'd3:    trust = bounded(ze_re, 16'sd2355) && bounded(ze_im, 16'sd2355);
      default: trust = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    trusted[X_STAGE] <= unmeasured ? tag[ZE_STAGE].reference : trust || tag[ZE_STAGE].reference;
    for (int i = X_STAGE + 1; i <= CROSS_STAGE; i++) begin
      trusted[i] <= trusted[i-1];
    end
  end

  // Ye conj(X) in pass 1, then Za conj(X) and Za conj(Za) in pass 2
  always_comb begin
    correlator_a_re = za_re;
    correlator_a_im = za_im;
    if (second_pass && valid[SQUARE_STAGE]) begin
      correlator_b_re = za_re;
      correlator_b_im = za_im;
    end else begin
      correlator_b_re = 16'(x_re);
      correlator_b_im = 16'(x_im);
    end
  end

  conjugate_multiplier u_correlate (
    .clk  (clk),
    .a_re (correlator_a_re),
    .a_im (correlator_a_im),
    .b_re (correlator_b_re),
    .b_im (correlator_b_im),
    .p_re (correlator_re),
    .p_im (correlator_im)
  );

  // the trusted sums replace the others where at least 16 trusted decisions
  // find the factor off by 2^-5 or more
  assign trusted_gap   = $signed({trusted_re[37], trusted_re}) - $signed({5'd0, trusted_q});
  assign trusted_imag  = $signed({trusted_im[37], trusted_im});
  assign trusted_bound = $signed({10'd0, trusted_q[33:5]});
  assign trusted_near  = (trusted_gap > -trusted_bound) && (trusted_gap < trusted_bound)
                         && (trusted_imag > -trusted_bound) && (trusted_imag < trusted_bound);
  assign trusted_bound_wide = $signed({9'd0, trusted_q[33:4]});
  assign trusted_near_wide  = (trusted_gap > -trusted_bound_wide) && (trusted_gap < trusted_bound_wide)
                              && (trusted_imag > -trusted_bound_wide) && (trusted_imag < trusted_bound_wide);

  // while unmeasured the references alone, composed with the unit factor.
  // the first round of a narrow range takes the trusted decisions where they
  // find the factor 2^-4 off: even one in a symbol that opens a slot, and
  // inside a slot only with Qt of at least 2^21
  assign reference_sums = unmeasured && trusted_count != '0;
  assign first_trusted  = !unmeasured && !use_saved && step == STEP_FIRST && trusted_count != '0
                          && !trusted_near_wide && (symbol_first || trusted_q[33:21] != '0);
  assign take_trusted   = state == CHOOSE && !use_saved
                          && (reference_sums || first_trusted
                              || (!unmeasured && trusted_count >= 9'd16 && !trusted_near));

  // pass 1 sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_re          <= '0;
      p_im          <= '0;
      q_sum         <= '0;
      trusted_re    <= '0;
      trusted_im    <= '0;
      trusted_q     <= '0;
      trusted_count <= '0;
    end else if (start_symbol || (issue_start && state == PASS1)) begin
      p_re          <= '0;
      p_im          <= '0;
      q_sum         <= '0;
      trusted_re    <= '0;
      trusted_im    <= '0;
      trusted_q     <= '0;
      trusted_count <= '0;
    end else if (state == MEAN) begin
      p_re  <= 38'(mean_phase ? current_u_re : held_u_re);
      p_im  <= -38'(mean_phase ? current_u_im : held_u_im);
      q_sum <= 34'(mean_phase ? current_gain : held_gain);
    end else if (state == CHOOSE && use_saved) begin
      p_re  <= saved_p_re;
      p_im  <= saved_p_im;
      q_sum <= saved_q;
    end else if (take_trusted) begin
      p_re  <= trusted_re;
      p_im  <= trusted_im;
      q_sum <= trusted_q;
    end else if (!second_pass) begin
      if (valid[CROSS_STAGE] && tag[CROSS_STAGE].used
          && !(unmeasured && tag[CROSS_STAGE].reference)) begin
        p_re <= p_re + 38'(correlator_re);
        p_im <= p_im + 38'(correlator_im);
      end
      if (valid[CROSS_STAGE] && tag[CROSS_STAGE].used && trusted[CROSS_STAGE]) begin
        trusted_re    <= trusted_re + 38'(correlator_re);
        trusted_im    <= trusted_im + 38'(correlator_im);
        trusted_count <= trusted_count + 9'd1;
      end
      if (valid[SQUARE_STAGE] && tag[SQUARE_STAGE].used
          && !(unmeasured && tag[SQUARE_STAGE].reference)) begin
        q_sum <= q_sum + 34'(x_power);
      end
      if (valid[SQUARE_STAGE] && tag[SQUARE_STAGE].used && trusted[SQUARE_STAGE]) begin
        trusted_q <= trusted_q + 34'(x_power);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_sum <= '0;
    end else if (start_symbol || (issue_start && state == PASS1)) begin
      w_sum <= '0;
    end else if (square_valid) begin
      w_sum <= w_sum + 42'(square_re) + 42'(square_im);
    end
  end

  factor_solver u_solver (
    .clk        (clk),
    .rst_n      (rst_n),
    .init       (solver_init),
    .init_gain  (cfg_gain_mantissa),
    .init_shift (cfg_gain_shift),
    .start      (solver_start),
    .load       (solver_load),
    .load_u_re  (load_u_re),
    .load_u_im  (load_u_im),
    .load_gain  (load_gain),
    .load_shift (load_shift),
    .saved_base (use_saved),
    .unit_base  (unit_base),
    .unit_shift (unit_shift),
    .side       (solver_side),
    .slot_first (symbol_first),
    .p_re       (p_re),
    .p_im       (p_im),
    .q          (q_sum),
    .done       (solver_done),
    .loaded     (solver_loaded),
    .u_re       (factor_u_re),
    .u_im       (factor_u_im),
    .gain       (factor_gain),
    .shift      (factor_step_shift),
    .f_re       (f_re),
    .f_im       (f_im),
    .f_shift    (f_shift),
    .fa_re      (fa_re),
    .fa_im      (fa_im),
    .fa_shift   (fa_shift),
    .side_loaded (side_loaded),
    .side_u_re  (side_u_re),
    .side_u_im  (side_u_im),
    .side_gain  (side_gain),
    .side_shift (side_shift)
  );

  // pass 2 cross terms, held for the sums update. |Za X| stays below 2^29, so
  // 28 bits hold a term after the shift
  always_ff @(posedge clk) begin
    if (valid[CROSS_STAGE]) begin
      cross_re <= 28'(correlator_re >>> 2);
      cross_im <= 28'(correlator_im >>> 2);
    end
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
    sum_xx = 33'(old_xx) + 33'(x_power);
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

    if (tag[UPDATE_STAGE].used) begin
      next_sums0 = {sum_im[31:0], sum_re[31:0]};
      next_sums1 = {over, sum_zz[30:0], sum_xx[31:0]};
    end else begin
      next_sums0 = '0;
      next_sums1 = '0;
    end
  end

  // sums port. the equalizer word of a pair is read at stage 1 of its even
  // subcarrier, in pass 2 only if the pair is used. pass 2 reads the sums at
  // stage 9 for the even subcarrier and stage 10 for the odd one, and writes
  // each at stage 12. with the odd subcarrier three cycles behind the even one
  // no two accesses meet, and each sums word and its terms stay in their
  // registers up to the write at stage 13, so the macros take the update
  // straight from the adders. sums_word counts subcarriers out of stage 10.
  // the next one follows by two cycles or more, so the count is a subcarrier's
  // word up to stage 10, and write_word keeps it for the write at stage 12.
  // after the last subcarrier of a block the count goes on at the next block
  // that the issue visits.
  assign sums_after = ~25'((26'd2 << sums_block) - 26'd1);

  always_comb begin
    sums_next = '0;
    for (int r = 24; r >= 0; r--) begin
      if (issue_blocks[r] && sums_after[r]) begin
        sums_next = 5'(r);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_ce0    <= 1'b0;
      mem_ce1    <= 1'b0;
      mem_we     <= 1'b0;
      mem_addr   <= '0;
      sums_word  <= '0;
      sums_block <= '0;
      write_word <= '0;
    end else begin
      mem_ce0 <= 1'b0;
      mem_ce1 <= 1'b0;
      mem_we  <= 1'b0;
      if (engine_on && !issue_start && issue_busy && issue_gap == '0 && issue_first) begin
        sums_word  <= block_word;
        sums_block <= next_block;
      end else if (valid[READ_STAGE + 1]) begin
        write_word <= sums_word;
        if (tag[READ_STAGE + 1].last) begin
          sums_word  <= 9'({sums_next, 3'd0}) + 9'({sums_next, 2'd0});
          sums_block <= sums_next;
        end else begin
          sums_word <= sums_word + 9'd1;
        end
      end
      // at stage 1 word_0 holds the even subcarrier or its odd partner
      if (engine_on && owner) begin
        if (valid[1] && !odd_1 && (!second_pass || code_counted)) begin
          mem_ce0  <= 1'b1;
          mem_addr <= 9'd300 + 9'(word_0[8:1]);
        end
      end
      if (engine_on && second_pass) begin
        if (valid[READ_STAGE] && !tag[READ_STAGE].odd
            && tag[READ_STAGE].used && !symbol_first) begin
          mem_ce0  <= 1'b1;
          mem_ce1  <= 1'b1;
          mem_addr <= sums_word;
        end
        if (valid[READ_STAGE + 1] && tag[READ_STAGE + 1].odd
            && tag[READ_STAGE + 1].used && !symbol_first) begin
          mem_ce0  <= 1'b1;
          mem_ce1  <= 1'b1;
          mem_addr <= sums_word;
        end
        if (valid[WRITE_STAGE] && (tag[WRITE_STAGE].used || symbol_first)) begin
          mem_ce0  <= 1'b1;
          mem_ce1  <= 1'b1;
          mem_we   <= 1'b1;
          mem_addr <= write_word;
        end
      end
    end
  end

  // the reduction owns the port outside the passes, and writes only sums 0
  assign sums_ce0    = owner ? mem_ce0 : red_rd || red_wr;
  assign sums_ce1    = owner ? mem_ce1 : red_rd;
  assign sums_we0    = owner ? mem_we : red_wr;
  assign sums_we1    = owner && mem_we;
  assign sums_addr   = owner ? mem_addr : red_addr;
  assign sums_wdata0 = owner ? next_sums0 : red_wdata;

  sram_sp_512x64 u_sums0 (
    .clk   (clk),
    .ce    (sums_ce0),
    .we    (sums_we0),
    .addr  (sums_addr),
    .wdata (sums_wdata0),
    .rdata (sums_rdata0)
  );

  sram_sp_512x64 u_sums1 (
    .clk   (clk),
    .ce    (sums_ce1),
    .we    (sums_we1),
    .addr  (sums_addr),
    .wdata (next_sums1),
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
