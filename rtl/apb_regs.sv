module apb_regs (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        engine_on,
  output logic [5:0]  cfg_early_normal,
  output logic [5:0]  cfg_late_normal,
  output logic [5:0]  cfg_early_long,
  output logic [5:0]  cfg_late_long,
  output logic [5:0]  cfg_cp_normal,
  output logic [5:0]  cfg_cp_long,
  output logic [4:0]  cfg_rb_count,
  output logic [8:0]  cfg_first_sc,
  output logic [14:0] cfg_gain_mantissa,
  output logic [4:0]  cfg_gain_shift,
  output logic        tw_we,
  output logic [5:0]  tw_addr,
  output logic [63:0] tw_data,

  input  logic        synced,
  input  logic        reduction_busy,
  input  logic        record_done,
  input  logic        late_event_a,
  input  logic        late_event_b,
  input  logic        full_event,
  input  logic [12:0] path_cycles_a,
  input  logic [12:0] path_cycles_b,
  input  logic        path_done_a,
  input  logic        path_done_b
);

  localparam logic [9:0] REG_CTRL         = 10'd0;
  localparam logic [9:0] REG_CONFIG       = 10'd1;
  localparam logic [9:0] REG_FIRST_SC     = 10'd2;
  localparam logic [9:0] REG_CP_LENGTH    = 10'd3;
  localparam logic [9:0] REG_GAIN_INIT    = 10'd4;
  localparam logic [9:0] REG_TWIDDLE_ADDR = 10'd5;
  localparam logic [9:0] REG_TWIDDLE_DATA = 10'd6;
  localparam logic [9:0] REG_STATUS       = 10'd7;
  localparam logic [9:0] REG_SLOT_COUNT   = 10'd8;
  localparam logic [9:0] REG_LATE_COUNT   = 10'd9;
  localparam logic [9:0] REG_FULL_COUNT   = 10'd10;
  localparam logic [9:0] REG_PATH_CYCLES  = 10'd11;

  localparam logic [5:0]  CP_NORMAL_RESET     = 6'd36;
  localparam logic [5:0]  CP_LONG_RESET       = 6'd44;
  localparam logic [14:0] GAIN_MANTISSA_RESET = 15'h4000;
  localparam logic [4:0]  GAIN_SHIFT_RESET    = 5'd14;
  localparam logic [4:0]  RB_MAX              = 5'd25;

  // crossings into pclk
  logic clk_alive;
  logic clk_alive_pclk;
  logic engine_on_pclk;
  logic synced_pclk;
  logic tw_ack;
  logic tw_ack_pclk;
  logic copy_req;
  logic copy_req_pclk;

  sync_2ff u_sync_clk_alive (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (clk_alive),
    .q     (clk_alive_pclk)
  );

  sync_2ff u_sync_engine_on (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (engine_on),
    .q     (engine_on_pclk)
  );

  sync_2ff u_sync_synced (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (synced),
    .q     (synced_pclk)
  );

  sync_2ff u_sync_tw_ack (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (tw_ack),
    .q     (tw_ack_pclk)
  );

  sync_2ff u_sync_copy_req (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (copy_req),
    .q     (copy_req_pclk)
  );

  // bus decode
  logic [9:0] reg_index;
  logic       setup;
  logic       access_end;
  logic       mapped;

  assign reg_index  = apb_paddr[11:2];
  assign access_end = apb_psel && apb_penable && apb_pready;
  assign mapped     = reg_index <= REG_PATH_CYCLES;

  // registers
  logic        ctrl_enable;
  logic [28:0] config_word;
  logic [8:0]  first_sc;
  logic [5:0]  cp_normal;
  logic [5:0]  cp_long;
  logic [14:0] gain_mantissa;
  logic [4:0]  gain_shift;
  logic [5:0]  tw_word;
  logic        tw_half;
  logic [31:0] tw_low;
  logic        tw_wait;
  logic        tw_req;
  logic        tw_pending;

  // an access that met the bank in reset is decoded once the reset has gone,
  // so pready stays low until then and no write is lost
  assign setup = apb_psel && (!apb_penable || (!apb_pready && !tw_wait));

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      ctrl_enable   <= 1'b0;
      config_word   <= '0;
      first_sc      <= '0;
      cp_normal     <= CP_NORMAL_RESET;
      cp_long       <= CP_LONG_RESET;
      gain_mantissa <= GAIN_MANTISSA_RESET;
      gain_shift    <= GAIN_SHIFT_RESET;
      tw_word       <= '0;
      tw_half       <= 1'b0;
    end else if (access_end && apb_pwrite) begin
      case (reg_index)
        REG_CTRL: begin
          ctrl_enable <= apb_pwdata[0];
        end
        REG_CONFIG: begin
          config_word <= apb_pwdata[28:0];
        end
        REG_FIRST_SC: begin
          first_sc <= apb_pwdata[8:0];
        end
        REG_CP_LENGTH: begin
          cp_normal <= apb_pwdata[5:0];
          cp_long   <= apb_pwdata[13:8];
        end
        REG_GAIN_INIT: begin
          gain_mantissa <= apb_pwdata[14:0];
          gain_shift    <= apb_pwdata[20:16];
        end
        REG_TWIDDLE_ADDR: begin
          tw_word <= apb_pwdata[5:0];
          tw_half <= 1'b0;
        end
        REG_TWIDDLE_DATA: begin
          tw_half <= !tw_half;
          if (tw_half && !apb_pslverr) begin
            tw_word <= tw_word + 6'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (access_end && apb_pwrite && (reg_index == REG_TWIDDLE_DATA) && !tw_half) begin
      tw_low <= apb_pwdata;
    end
  end

  // twiddle write request
  logic        tw_second;
  logic        tw_refused;
  logic        tw_start;
  logic [63:0] tw_hold_data;
  logic [5:0]  tw_hold_addr;

  assign tw_second  = setup && apb_pwrite && (reg_index == REG_TWIDDLE_DATA) && tw_half;
  assign tw_refused = ctrl_enable || engine_on_pclk || !clk_alive_pclk;
  assign tw_start   = tw_second && !tw_refused;
  assign tw_pending = tw_req || tw_ack_pclk;

  // held for the clk domain from setup on, one pclk cycle before the request rises
  always_ff @(posedge pclk) begin
    if (tw_start) begin
      tw_hold_data <= {apb_pwdata, tw_low};
      tw_hold_addr <= tw_word;
    end
  end

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      tw_req <= 1'b0;
    end else if (tw_req) begin
      if (tw_ack_pclk || !clk_alive_pclk) begin
        tw_req <= 1'b0;
      end
    end else if (tw_wait && !tw_ack_pclk && clk_alive_pclk) begin
      tw_req <= 1'b1;
    end
  end

  logic preset_alive;
  logic reset_seen;

  // reset_seen tells the clk end that its reset was seen here and no request is left
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      preset_alive <= 1'b0;
      reset_seen   <= 1'b0;
    end else begin
      preset_alive <= 1'b1;
      reset_seen   <= !clk_alive_pclk && !tw_req;
    end
  end

  // response
  logic [31:0] read_word;
  logic [31:0] status_word;
  logic [15:0] slot_count_copy;
  logic [15:0] late_count_copy;
  logic [15:0] full_count_copy;
  logic [12:0] path_cycles_copy;

  assign status_word = {28'd0, tw_pending, synced_pclk, !clk_alive_pclk, engine_on_pclk};

  always_comb begin
    read_word = '0;
    case (reg_index)
      REG_CTRL: begin
        read_word[0] = ctrl_enable;
      end
      REG_CONFIG: begin
        read_word[28:0] = config_word;
      end
      REG_FIRST_SC: begin
        read_word[8:0] = first_sc;
      end
      REG_CP_LENGTH: begin
        read_word[5:0]  = cp_normal;
        read_word[13:8] = cp_long;
      end
      REG_GAIN_INIT: begin
        read_word[14:0]  = gain_mantissa;
        read_word[20:16] = gain_shift;
      end
      REG_TWIDDLE_ADDR: begin
        read_word[5:0] = tw_word;
        read_word[8]   = tw_half;
      end
      REG_STATUS: begin
        read_word = status_word;
      end
      REG_SLOT_COUNT: begin
        read_word[15:0] = slot_count_copy;
      end
      REG_LATE_COUNT: begin
        read_word[15:0] = late_count_copy;
      end
      REG_FULL_COUNT: begin
        read_word[15:0] = full_count_copy;
      end
      REG_PATH_CYCLES: begin
        read_word[12:0] = path_cycles_copy;
      end
      default: begin
      end
    endcase
  end

  // read data
  always_ff @(posedge pclk) begin
    if (setup) begin
      apb_prdata <= apb_pwrite ? 32'd0 : read_word;
    end else if (!apb_psel) begin
      apb_prdata <= 32'd0;
    end
  end

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      tw_wait     <= 1'b0;
    end else if (setup) begin
      apb_pready  <= !tw_start;
      apb_pslverr <= !mapped || (tw_second && tw_refused);
      tw_wait     <= tw_start;
    end else if (tw_wait) begin
      if (tw_req && tw_ack_pclk) begin
        apb_pready <= 1'b1;
        tw_wait    <= 1'b0;
      end else if (!clk_alive_pclk) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        tw_wait     <= 1'b0;
      end
    end
  end

  // counter copies
  logic [60:0] copy_hold;
  logic        copy_ack;
  logic        copy_load;

  assign copy_load = copy_req_pclk && !copy_ack;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      copy_ack         <= 1'b0;
      slot_count_copy  <= '0;
      late_count_copy  <= '0;
      full_count_copy  <= '0;
      path_cycles_copy <= '0;
    end else if (!clk_alive_pclk) begin
      copy_ack         <= 1'b0;
      slot_count_copy  <= '0;
      late_count_copy  <= '0;
      full_count_copy  <= '0;
      path_cycles_copy <= '0;
    end else if (copy_load) begin
      copy_ack <= 1'b1;
      {path_cycles_copy, full_count_copy, late_count_copy, slot_count_copy} <= copy_hold;
    end else if (!copy_req_pclk) begin
      copy_ack <= 1'b0;
    end
  end

  // crossings into clk
  logic ctrl_enable_clk;
  logic preset_alive_clk;
  logic reset_seen_clk;
  logic tw_req_clk;
  logic copy_ack_clk;

  sync_2ff u_sync_ctrl_enable (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_enable),
    .q     (ctrl_enable_clk)
  );

  sync_2ff u_sync_preset_alive (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (preset_alive),
    .q     (preset_alive_clk)
  );

  sync_2ff u_sync_reset_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reset_seen),
    .q     (reset_seen_clk)
  );

  // reset high so that a request left over from before rst_n is not taken as idle
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_sync_tw_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tw_req),
    .q     (tw_req_clk)
  );

  sync_2ff u_sync_copy_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (copy_ack),
    .q     (copy_ack_clk)
  );

  // held low until the pclk end has seen the reset and dropped its request, so a
  // request raised there before it saw even a short rst_n is never taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_alive <= 1'b0;
    end else if (reset_seen_clk && !tw_req_clk && preset_alive_clk) begin
      clk_alive <= 1'b1;
    end
  end

  // enable and configuration capture. A rising enable is held off while the
  // reduction still completes a record (an aborted one, after a disable), so
  // the engine starts only once that record's last word is taken and the
  // sums are released
  logic engine_rise;

  assign engine_rise = ctrl_enable_clk && !engine_on && !reduction_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_on <= 1'b0;
    end else begin
      engine_on <= ctrl_enable_clk && (engine_on || !reduction_busy);
    end
  end

  // software holds the pclk registers from the enable until STATUS.busy is set,
  // so they are stable at the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_early_normal  <= '0;
      cfg_late_normal   <= '0;
      cfg_early_long    <= '0;
      cfg_late_long     <= '0;
      cfg_rb_count      <= '0;
      cfg_first_sc      <= '0;
      cfg_cp_normal     <= CP_NORMAL_RESET;
      cfg_cp_long       <= CP_LONG_RESET;
      cfg_gain_mantissa <= GAIN_MANTISSA_RESET;
      cfg_gain_shift    <= GAIN_SHIFT_RESET;
    end else if (engine_rise) begin
      cfg_early_normal  <= config_word[5:0];
      cfg_late_normal   <= config_word[11:6];
      cfg_early_long    <= config_word[17:12];
      cfg_late_long     <= config_word[23:18];
      cfg_rb_count      <= (config_word[28:24] > RB_MAX) ? RB_MAX : config_word[28:24];
      cfg_first_sc      <= first_sc;
      cfg_cp_normal     <= cp_normal;
      cfg_cp_long       <= cp_long;
      cfg_gain_mantissa <= gain_mantissa;
      cfg_gain_shift    <= gain_shift;
    end
  end

  // twiddle write, taken only after the request line was seen low
  logic tw_idle_seen;
  logic tw_fire;
  logic tw_sent;

  assign tw_fire = tw_req_clk && tw_idle_seen && clk_alive && preset_alive_clk && !engine_on;

  // acknowledge two cycles after tw_we, one cycle after the macro has taken it,
  // so an rst_n in between ends the access with an error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tw_idle_seen <= 1'b0;
      tw_sent      <= 1'b0;
      tw_ack       <= 1'b0;
    end else if (!preset_alive_clk) begin
      tw_idle_seen <= 1'b0;
      tw_sent      <= 1'b0;
      tw_ack       <= 1'b0;
    end else begin
      tw_sent <= tw_we;
      if (tw_fire) begin
        tw_idle_seen <= 1'b0;
      end else if (!tw_req_clk) begin
        tw_idle_seen <= 1'b1;
      end
      if (tw_sent) begin
        tw_ack <= 1'b1;
      end else if (!tw_req_clk) begin
        tw_ack <= 1'b0;
      end
    end
  end

  // no reset, so that an rst_n near the edge cannot cut a macro write short.
  // the word and address load while the synchronized request is high, which
  // rst_n only ever sets, and the held pair stays still from tw_start until
  // the acknowledge, so a load that rst_n meets takes the value already held
  always_ff @(posedge clk) begin
    tw_we <= tw_fire;
    if (tw_req_clk) begin
      tw_addr <= tw_hold_addr;
      tw_data <= tw_hold_data;
    end
  end

  // events taken into flops first
  logic        record_done_q;
  logic        late_event_a_q;
  logic        late_event_b_q;
  logic        full_event_q;
  logic        path_done_a_q;
  logic        path_done_b_q;
  logic [12:0] path_cycles_a_q;
  logic [12:0] path_cycles_b_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_done_q  <= 1'b0;
      late_event_a_q <= 1'b0;
      late_event_b_q <= 1'b0;
      full_event_q   <= 1'b0;
      path_done_a_q  <= 1'b0;
      path_done_b_q  <= 1'b0;
    end else begin
      record_done_q  <= record_done;
      late_event_a_q <= late_event_a;
      late_event_b_q <= late_event_b;
      full_event_q   <= full_event;
      path_done_a_q  <= path_done_a;
      path_done_b_q  <= path_done_b;
    end
  end

  always_ff @(posedge clk) begin
    path_cycles_a_q <= path_cycles_a;
    path_cycles_b_q <= path_cycles_b;
  end

  // event counters
  logic [15:0] slot_count;
  logic [15:0] late_count;
  logic [15:0] full_count;
  logic [12:0] path_cycles;
  logic [16:0] late_sum;
  logic [12:0] path_max_a;
  logic [12:0] path_max;
  logic        counter_event;

  assign late_sum = {1'b0, late_count} + {16'd0, late_event_a_q} + {16'd0, late_event_b_q};

  always_comb begin
    path_max_a = path_cycles;
    if (path_done_a_q && (path_cycles_a_q > path_max_a)) begin
      path_max_a = path_cycles_a_q;
    end
    path_max = path_max_a;
    if (path_done_b_q && (path_cycles_b_q > path_max)) begin
      path_max = path_cycles_b_q;
    end
  end

  assign counter_event = engine_rise || record_done_q || late_event_a_q || late_event_b_q
                         || full_event_q || path_done_a_q || path_done_b_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count  <= '0;
      late_count  <= '0;
      full_count  <= '0;
      path_cycles <= '0;
    end else if (engine_rise) begin
      slot_count  <= '0;
      late_count  <= '0;
      full_count  <= '0;
      path_cycles <= '0;
    end else begin
      if (record_done_q && (slot_count != 16'hFFFF)) begin
        slot_count <= slot_count + 16'd1;
      end
      late_count <= late_sum[16] ? 16'hFFFF : late_sum[15:0];
      if (full_event_q && (full_count != 16'hFFFF)) begin
        full_count <= full_count + 16'd1;
      end
      path_cycles <= path_max;
    end
  end

  // copy to pclk, resent whenever the pclk side was reset
  logic copy_dirty;
  logic copy_start;

  assign copy_start = copy_dirty && !copy_req && !copy_ack_clk && preset_alive_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_req   <= 1'b0;
      copy_dirty <= 1'b1;
    end else if (!preset_alive_clk) begin
      copy_req   <= 1'b0;
      copy_dirty <= 1'b1;
    end else begin
      if (copy_start) begin
        copy_req <= 1'b1;
      end else if (copy_ack_clk) begin
        copy_req <= 1'b0;
      end
      copy_dirty <= counter_event || (copy_dirty && !copy_start);
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      copy_hold <= {path_cycles, full_count, late_count, slot_count};
    end
  end

endmodule
