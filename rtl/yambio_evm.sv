module yambio_evm #(
  parameter int WORD_WIDTH = 14
) (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,

  input  logic [31:0] smp_data,
  input  logic [1:0]  smp_tag,
  input  logic        smp_valid,
  output logic        smp_ready,

  input  logic [31:0] dsc_data,
  input  logic        dsc_last,
  input  logic        dsc_valid,
  output logic        dsc_ready,

  output logic [31:0] res_data,
  output logic        res_last,
  output logic        res_valid,
  input  logic        res_ready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic rst_clk_n;
  logic rst_pclk_n;

  reset_sync u_rst_clk (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_clk_n)
  );

  reset_sync u_rst_pclk (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (rst_pclk_n)
  );

  // configuration and control from the register bank
  logic        engine_on;
  logic [5:0]  cfg_early_normal;
  logic [5:0]  cfg_late_normal;
  logic [5:0]  cfg_early_long;
  logic [5:0]  cfg_late_long;
  logic [5:0]  cfg_cp_normal;
  logic [5:0]  cfg_cp_long;
  logic [4:0]  cfg_rb_count;
  logic [8:0]  cfg_first_sc;
  logic [14:0] cfg_gain_mantissa;
  logic [4:0]  cfg_gain_shift;
  logic        tw_we;
  logic [5:0]  tw_addr;
  logic [63:0] tw_data;

  // events and status into the register bank
  logic        synced;
  logic        reduction_busy;
  logic        record_done;
  logic        late_event_a;
  logic        late_event_b;
  logic        full_event;
  logic [12:0] path_cycles_a;
  logic [12:0] path_cycles_b;
  logic        path_done_a;
  logic        path_done_b;
  logic        sat_event_a;
  logic        sat_event_b;

  apb_regs u_regs (
    .pclk              (pclk),
    .prst_n            (rst_pclk_n),
    .clk               (clk),
    .rst_n             (rst_clk_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .engine_on         (engine_on),
    .cfg_early_normal  (cfg_early_normal),
    .cfg_late_normal   (cfg_late_normal),
    .cfg_early_long    (cfg_early_long),
    .cfg_late_long     (cfg_late_long),
    .cfg_cp_normal     (cfg_cp_normal),
    .cfg_cp_long       (cfg_cp_long),
    .cfg_rb_count      (cfg_rb_count),
    .cfg_first_sc      (cfg_first_sc),
    .cfg_gain_mantissa (cfg_gain_mantissa),
    .cfg_gain_shift    (cfg_gain_shift),
    .tw_we             (tw_we),
    .tw_addr           (tw_addr),
    .tw_data           (tw_data),
    .synced            (synced),
    .reduction_busy    (reduction_busy),
    .record_done       (record_done),
    .late_event_a      (late_event_a),
    .late_event_b      (late_event_b),
    .full_event        (full_event),
    .path_cycles_a     (path_cycles_a),
    .path_cycles_b     (path_cycles_b),
    .path_done_a       (path_done_a),
    .path_done_b       (path_done_b)
  );

  // unit clock gates
  logic engine_on_q;
  logic engine_change;
  logic descriptor_busy;
  logic fft_open_a;
  logic fft_open_b;
  logic backend_open_a;
  logic backend_open_b;
  logic gate_fft_a;
  logic gate_fft_b;
  logic gate_backend_a;
  logic gate_backend_b;
  logic gate_descriptor;
  logic gate_reduction;
  logic clk_fft_a;
  logic clk_fft_b;
  logic clk_backend_a;
  logic clk_backend_b;
  logic clk_descriptor;
  logic clk_reduction;

  clock_gate u_cg_fft_a (
    .clk     (clk),
    .enable  (gate_fft_a),
    .test_en (scan_en),
    .gclk    (clk_fft_a)
  );

  clock_gate u_cg_fft_b (
    .clk     (clk),
    .enable  (gate_fft_b),
    .test_en (scan_en),
    .gclk    (clk_fft_b)
  );

  clock_gate u_cg_backend_a (
    .clk     (clk),
    .enable  (gate_backend_a),
    .test_en (scan_en),
    .gclk    (clk_backend_a)
  );

  clock_gate u_cg_backend_b (
    .clk     (clk),
    .enable  (gate_backend_b),
    .test_en (scan_en),
    .gclk    (clk_backend_b)
  );

  clock_gate u_cg_descriptor (
    .clk     (clk),
    .enable  (gate_descriptor),
    .test_en (scan_en),
    .gclk    (clk_descriptor)
  );

  clock_gate u_cg_reduction (
    .clk     (clk),
    .enable  (gate_reduction),
    .test_en (scan_en),
    .gclk    (clk_reduction)
  );

  // capture to FFT paths
  logic        fft_idle_a;
  logic        fft_idle_b;
  logic        ld_valid_a;
  logic        ld_last_a;
  logic [31:0] ld_data_a;
  logic        ld_valid_b;
  logic        ld_last_b;
  logic [31:0] ld_data_b;
  logic        armed;

  capture_buffer u_capture (
    .clk              (clk),
    .rst_n            (rst_clk_n),
    .engine_on        (engine_on),
    .cfg_early_normal (cfg_early_normal),
    .cfg_late_normal  (cfg_late_normal),
    .cfg_early_long   (cfg_early_long),
    .cfg_late_long    (cfg_late_long),
    .cfg_cp_normal    (cfg_cp_normal),
    .cfg_cp_long      (cfg_cp_long),
    .smp_data         (smp_data),
    .smp_tag          (smp_tag),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .armed            (armed),
    .synced           (synced),
    .full_event       (full_event),
    .fft_idle_a       (fft_idle_a),
    .ld_valid_a       (ld_valid_a),
    .ld_last_a        (ld_last_a),
    .ld_data_a        (ld_data_a),
    .fft_idle_b       (fft_idle_b),
    .ld_valid_b       (ld_valid_b),
    .ld_last_b        (ld_last_b),
    .ld_data_b        (ld_data_b)
  );

  // FFT paths
  logic        bins_ready_a;
  logic        bins_sat_a;
  logic        bin_rd_a;
  logic [8:0]  bin_addr_a;
  logic [31:0] bin_data_a;
  logic        release_a;
  logic        bins_ready_b;
  logic        bins_sat_b;
  logic        bin_rd_b;
  logic [8:0]  bin_addr_b;
  logic [31:0] bin_data_b;
  logic        release_b;

  fft_path #(
    .WORD_WIDTH (WORD_WIDTH)
  ) u_fft_a (
    .clk         (clk_fft_a),
    .clk_twiddle (clk),
    .rst_n       (rst_clk_n),
    .engine_on   (engine_on),
    .idle        (fft_idle_a),
    .ld_valid    (ld_valid_a),
    .ld_last     (ld_last_a),
    .ld_data     (ld_data_a),
    .tw_we       (tw_we),
    .tw_addr     (tw_addr),
    .tw_data     (tw_data),
    .bins_ready  (bins_ready_a),
    .bins_sat    (bins_sat_a),
    .sat_event   (sat_event_a),
    .bin_rd      (bin_rd_a),
    .bin_addr    (bin_addr_a),
    .bin_data    (bin_data_a),
    .release_bins(release_a),
    .path_cycles (path_cycles_a),
    .path_done   (path_done_a)
  );

  fft_path #(
    .WORD_WIDTH (WORD_WIDTH)
  ) u_fft_b (
    .clk         (clk_fft_b),
    .clk_twiddle (clk),
    .rst_n       (rst_clk_n),
    .engine_on   (engine_on),
    .idle        (fft_idle_b),
    .ld_valid    (ld_valid_b),
    .ld_last     (ld_last_b),
    .ld_data     (ld_data_b),
    .tw_we       (tw_we),
    .tw_addr     (tw_addr),
    .tw_data     (tw_data),
    .bins_ready  (bins_ready_b),
    .bins_sat    (bins_sat_b),
    .sat_event   (sat_event_b),
    .bin_rd      (bin_rd_b),
    .bin_addr    (bin_addr_b),
    .bin_data    (bin_data_b),
    .release_bins(release_b),
    .path_cycles (path_cycles_b),
    .path_done   (path_done_b)
  );

  // descriptor store
  logic        dsc_avail_a;
  logic        dsc_done_a;
  logic [4:0]  dsc_rb_a;
  logic [3:0]  dsc_code_a;
  logic [24:0] dsc_used;
  logic [24:0] dsc_rank;
  logic [23:0] dsc_ref_a;
  logic        dsc_avail_b;
  logic        dsc_done_b;
  logic [4:0]  dsc_rb_b;
  logic [3:0]  dsc_code_b;
  logic [23:0] dsc_ref_b;
  logic        dsc_first;
  logic        dsc_final;
  logic        dsc_dc_skip;

  descriptor_store u_descriptor (
    .clk          (clk_descriptor),
    .rst_n        (rst_clk_n),
    .engine_on    (engine_on),
    .cfg_rb_count (cfg_rb_count),
    .synced       (synced),
    .armed        (armed),
    .dsc_data     (dsc_data),
    .dsc_last     (dsc_last),
    .dsc_valid    (dsc_valid),
    .dsc_ready    (dsc_ready),
    .first        (dsc_first),
    .final_symbol (dsc_final),
    .dc_skip      (dsc_dc_skip),
    .avail_a      (dsc_avail_a),
    .done_a       (dsc_done_a),
    .rb_a         (dsc_rb_a),
    .code_a       (dsc_code_a),
    .ref_a        (dsc_ref_a),
    .avail_b      (dsc_avail_b),
    .done_b       (dsc_done_b),
    .rb_b         (dsc_rb_b),
    .code_b       (dsc_code_b),
    .ref_b        (dsc_ref_b),
    .used_blocks  (dsc_used),
    .rank_blocks  (dsc_rank),
    .busy         (descriptor_busy)
  );

  // window back-ends
  logic        slot_pending_a;
  logic        slot_sat_a;
  logic [3:0]  slot_symbols_a;
  logic        slot_pending_b;
  logic        slot_sat_b;
  logic [3:0]  slot_symbols_b;
  logic        sums_release;
  logic        equalizer_set;
  logic        equalizer_valid_a;
  logic        red_rd_a;
  logic        red_rd_b;
  logic        red_wr_a;
  logic        red_wr_b;
  logic [8:0]  red_addr;
  logic [63:0] red_wdata_a;
  logic [63:0] red_wdata_b;
  logic [31:0] mean_a;
  logic [31:0] mean_b;
  logic [63:0] red_data0_a;
  logic [63:0] red_data1_a;
  logic [63:0] red_data0_b;
  logic [63:0] red_data1_b;
  logic        backend_busy_a;
  logic        backend_busy_b;

  window_backend #(
    .WORD_WIDTH (WORD_WIDTH)
  ) u_backend_a (
    .clk               (clk_backend_a),
    .rst_n             (rst_clk_n),
    .engine_on         (engine_on),
    .cfg_first_sc      (cfg_first_sc),
    .cfg_rb_count      (cfg_rb_count),
    .cfg_gain_mantissa (cfg_gain_mantissa),
    .cfg_gain_shift    (cfg_gain_shift),
    .bins_ready        (bins_ready_a),
    .bins_sat          (bins_sat_a),
    .bin_rd            (bin_rd_a),
    .bin_addr          (bin_addr_a),
    .bin_data          (bin_data_a),
    .release_bins      (release_a),
    .dsc_avail         (dsc_avail_a),
    .dsc_first         (dsc_first),
    .dsc_final         (dsc_final),
    .dsc_dc_skip       (dsc_dc_skip),
    .dsc_rb            (dsc_rb_a),
    .dsc_code          (dsc_code_a),
    .dsc_used          (dsc_used),
    .dsc_rank          (dsc_rank),
    .dsc_ref           (dsc_ref_a),
    .dsc_done          (dsc_done_a),
    .late_event        (late_event_a),
    .slot_pending      (slot_pending_a),
    .slot_sat          (slot_sat_a),
    .slot_symbols      (slot_symbols_a),
    .sums_release      (sums_release),
    .equalizer_set     (equalizer_set),
    .equalizer_valid   (equalizer_valid_a),
    .mean_coefficient  (mean_a),
    .red_rd            (red_rd_a),
    .red_wr            (red_wr_a),
    .red_addr          (red_addr),
    .red_wdata         (red_wdata_a),
    .red_data0         (red_data0_a),
    .red_data1         (red_data1_a),
    .busy              (backend_busy_a)
  );

  window_backend #(
    .WORD_WIDTH (WORD_WIDTH)
  ) u_backend_b (
    .clk               (clk_backend_b),
    .rst_n             (rst_clk_n),
    .engine_on         (engine_on),
    .cfg_first_sc      (cfg_first_sc),
    .cfg_rb_count      (cfg_rb_count),
    .cfg_gain_mantissa (cfg_gain_mantissa),
    .cfg_gain_shift    (cfg_gain_shift),
    .bins_ready        (bins_ready_b),
    .bins_sat          (bins_sat_b),
    .bin_rd            (bin_rd_b),
    .bin_addr          (bin_addr_b),
    .bin_data          (bin_data_b),
    .release_bins      (release_b),
    .dsc_avail         (dsc_avail_b),
    .dsc_first         (dsc_first),
    .dsc_final         (dsc_final),
    .dsc_dc_skip       (dsc_dc_skip),
    .dsc_rb            (dsc_rb_b),
    .dsc_code          (dsc_code_b),
    .dsc_used          (dsc_used),
    .dsc_rank          (dsc_rank),
    .dsc_ref           (dsc_ref_b),
    .dsc_done          (dsc_done_b),
    .late_event        (late_event_b),
    .slot_pending      (slot_pending_b),
    .slot_sat          (slot_sat_b),
    .slot_symbols      (slot_symbols_b),
    .sums_release      (sums_release),
    .equalizer_set     (equalizer_set),
    .equalizer_valid   (),
    .mean_coefficient  (mean_b),
    .red_rd            (red_rd_b),
    .red_wr            (red_wr_b),
    .red_addr          (red_addr),
    .red_wdata         (red_wdata_b),
    .red_data0         (red_data0_b),
    .red_data1         (red_data1_b),
    .busy              (backend_busy_b)
  );

  // slot-end reduction and results
  slot_reduction u_reduction (
    .clk            (clk_reduction),
    .rst_n          (rst_clk_n),
    .engine_on      (engine_on),
    .cfg_rb_count   (cfg_rb_count),
    .slot_pending_a (slot_pending_a),
    .slot_pending_b (slot_pending_b),
    .slot_sat_a     (slot_sat_a),
    .slot_sat_b     (slot_sat_b),
    .slot_symbols   (slot_symbols_a),
    .equalized      (equalizer_valid_a),
    .late_event_a   (late_event_a),
    .late_event_b   (late_event_b),
    .full_event     (full_event),
    .sums_release   (sums_release),
    .equalizer_set  (equalizer_set),
    .red_rd_a       (red_rd_a),
    .red_rd_b       (red_rd_b),
    .red_wr_a       (red_wr_a),
    .red_wr_b       (red_wr_b),
    .red_addr       (red_addr),
    .red_wdata_a    (red_wdata_a),
    .red_wdata_b    (red_wdata_b),
    .mean_a         (mean_a),
    .mean_b         (mean_b),
    .red_data0_a    (red_data0_a),
    .red_data1_a    (red_data1_a),
    .red_data0_b    (red_data0_b),
    .red_data1_b    (red_data1_b),
    .res_data       (res_data),
    .res_last       (res_last),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .busy           (reduction_busy),
    .record_done    (record_done)
  );

  // unit clock enables
  // A gate opens on a request from outside its unit and stays open while the
  // unit works and one cycle longer, which clears the unit's last pulses. The
  // units that keep state across an idle period also open for a change of the
  // engine enable, so that they see it fall.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      engine_on_q    <= 1'b0;
      fft_open_a     <= 1'b0;
      fft_open_b     <= 1'b0;
      backend_open_a <= 1'b0;
      backend_open_b <= 1'b0;
    end else begin
      engine_on_q    <= engine_on;
      fft_open_a     <= !fft_idle_a;
      fft_open_b     <= !fft_idle_b;
      backend_open_a <= bins_ready_a;
      backend_open_b <= bins_ready_b;
    end
  end

  assign engine_change = engine_on ^ engine_on_q;

  assign gate_fft_a      = ld_valid_a | !fft_idle_a | fft_open_a;
  assign gate_fft_b      = ld_valid_b | !fft_idle_b | fft_open_b;
  // a back-end also keeps its clock after the release of its bins, while it
  // solves the mean factors for its next symbol
  assign gate_backend_a  = bins_ready_a | backend_open_a | backend_busy_a | reduction_busy | engine_change;
  assign gate_backend_b  = bins_ready_b | backend_open_b | backend_busy_b | reduction_busy | engine_change;
  assign gate_descriptor = (dsc_valid & dsc_ready) | descriptor_busy | dsc_done_a | dsc_done_b
                         | bin_rd_a | bin_rd_b | engine_change;
  assign gate_reduction  = (engine_on & slot_pending_a & slot_pending_b) | reduction_busy
                         | late_event_a | late_event_b | full_event | engine_change;

  // scan chains are stitched after placement
  assign scan_out = 8'h00;

endmodule
