module fft_path #(
  parameter int WORD_WIDTH = 16
) (
  input  logic        clk,
  input  logic        clk_twiddle,
  input  logic        rst_n,
  input  logic        engine_on,
  output logic        idle,

  input  logic        ld_valid,
  input  logic        ld_last,
  input  logic [31:0] ld_data,

  input  logic        tw_we,
  input  logic [5:0]  tw_addr,
  input  logic [63:0] tw_data,

  output logic        bins_ready,
  output logic        bins_sat,
  output logic        sat_event,
  input  logic        bin_rd,
  input  logic [8:0]  bin_addr,
  output logic [31:0] bin_data,
  input  logic        release_bins,

  output logic [12:0] path_cycles,
  output logic        path_done
);

  localparam int W = WORD_WIDTH;

  function automatic logic [31:0] complex_word(input logic [W-1:0] re, input logic [W-1:0] im);
    return {{(16 - W){im[W-1]}}, im, {(16 - W){re[W-1]}}, re};
  endfunction

  // control
  logic       tw_read;
  logic [5:0] tw_word;
  logic       tw_half;
  logic       tw_rotate;
  logic       issue_valid;
  logic       issue_load;
  logic       issue_direct;
  logic       issue_swap;
  logic [7:0] issue_word0;
  logic [7:0] issue_word1;

  fft_control u_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .engine_on    (engine_on),
    .ld_valid     (ld_valid),
    .release_bins (release_bins),
    .sat_event    (sat_event),
    .idle         (idle),
    .bins_ready   (bins_ready),
    .bins_sat     (bins_sat),
    .path_cycles  (path_cycles),
    .path_done    (path_done),
    .tw_read      (tw_read),
    .tw_word      (tw_word),
    .tw_half      (tw_half),
    .tw_rotate    (tw_rotate),
    .issue_valid  (issue_valid),
    .issue_load   (issue_load),
    .issue_direct (issue_direct),
    .issue_swap   (issue_swap),
    .issue_word0  (issue_word0),
    .issue_word1  (issue_word1)
  );

  // twiddle macro, written only while the engine is off
  // The macro and the flops at its pins run on the free clock and have no
  // reset, so that rst_n never reaches a pin inside a write. The read goes
  // with the data reads, so that the word is registered once on its way to
  // the butterfly.
  logic        tw_read_2;
  logic [5:0]  tw_word_2;
  logic        tw_ce;
  logic [5:0]  tw_macro_addr;
  logic [63:0] tw_rdata;

  assign tw_ce         = tw_we | tw_read_2;
  assign tw_macro_addr = tw_we ? tw_addr : tw_word_2;

  always_ff @(posedge clk_twiddle) begin
    tw_read_2 <= engine_on && tw_read;
    tw_word_2 <= tw_word;
  end

  sram_sp_64x64 u_twiddle (
    .clk   (clk_twiddle),
    .ce    (tw_ce),
    .we    (tw_we),
    .addr  (tw_macro_addr),
    .wdata (tw_data),
    .rdata (tw_rdata)
  );

  // read stage, one cycle after the twiddle read
  logic       read_en0;
  logic       read_en1;
  logic [7:0] read_word0;
  logic [7:0] read_word1;
  logic       valid_2;
  logic       load_2;
  logic       swap_2;
  logic       half_2;
  logic       rotate_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en0  <= 1'b0;
      read_en1  <= 1'b0;
      valid_2   <= 1'b0;
    end else begin
      read_en0  <= engine_on && issue_valid && !(issue_load && issue_swap);
      read_en1  <= engine_on && issue_valid && !(issue_load && !issue_swap);
      valid_2   <= engine_on && issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_word0 <= issue_word0;
    read_word1 <= issue_word1;
    load_2     <= issue_load;
    swap_2     <= issue_swap;
    half_2     <= tw_half;
    rotate_2   <= tw_rotate && !issue_load;
  end

  // The two words of a butterfly differ in the bit of its stage, or not at all in a load, so the
  // line carries word 0 and the difference is kept once. The stage gap empties the line before
  // the first read of the next stage changes it.
  logic [7:0] word_step;

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      word_step <= issue_word0 ^ issue_word1;
    end
  end

  // sample delay line, x = component >> (16 - W)
  // a load's sample leaves the line as operand b, zero otherwise
  logic [W-1:0] sample_re [1:3];
  logic [W-1:0] sample_im [1:3];

  always_ff @(posedge clk) begin
    sample_re[1] <= ld_data[31:32-W];
    sample_im[1] <= ld_data[15:16-W];
    sample_re[2] <= sample_re[1];
    sample_im[2] <= sample_im[1];
    sample_re[3] <= load_2 ? sample_re[2] : '0;
    sample_im[3] <= load_2 ? sample_im[2] : '0;
  end

  // bank read ports, shared with the bin port once the bins are ready
  logic       bin_bank;
  logic       bank_ce_b0;
  logic       bank_ce_b1;
  logic [7:0] bank_addr_b0;
  logic [7:0] bank_addr_b1;

  assign bin_bank     = ^bin_addr;
  assign bank_ce_b0   = bins_ready ? bin_rd && !bin_bank : read_en0;
  assign bank_ce_b1   = bins_ready ? bin_rd && bin_bank : read_en1;
  assign bank_addr_b0 = bins_ready ? bin_addr[8:1] : read_word0;
  assign bank_addr_b1 = bins_ready ? bin_addr[8:1] : read_word1;

  // bank write ports
  logic        write_en0;
  logic        write_en1;
  logic [7:0]  write_word0;
  logic [7:0]  write_word1;
  logic [31:0] write_data0;
  logic [31:0] write_data1;
  logic [31:0] bank_rdata0;
  logic [31:0] bank_rdata1;
  logic [31:0] write_port_rdata0;
  logic [31:0] write_port_rdata1;

  sram_tp_256x32 u_bank0 (
    .clk     (clk),
    .ce_a    (write_en0),
    .we_a    (1'b1),
    .addr_a  (write_word0),
    .wdata_a (write_data0),
    .rdata_a (write_port_rdata0),
    .ce_b    (bank_ce_b0),
    .we_b    (1'b0),
    .addr_b  (bank_addr_b0),
    .wdata_b (32'd0),
    .rdata_b (bank_rdata0)
  );

  sram_tp_256x32 u_bank1 (
    .clk     (clk),
    .ce_a    (write_en1),
    .we_a    (1'b1),
    .addr_a  (write_word1),
    .wdata_a (write_data1),
    .rdata_a (write_port_rdata1),
    .ce_b    (bank_ce_b1),
    .we_b    (1'b0),
    .addr_b  (bank_addr_b1),
    .wdata_b (32'd0),
    .rdata_b (bank_rdata1)
  );

  // macro outputs
  logic        data_from0;
  logic        data_from1;
  logic        b_from0;
  logic        b_from1;
  logic        twiddle_high_3;
  logic        twiddle_low_3;
  logic        valid_3;
  logic        load_3;
  logic        swap_3;
  logic        rotate_3;
  logic [7:0]  word0_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_from0 <= 1'b0;
      data_from1 <= 1'b0;
      valid_3    <= 1'b0;
    end else begin
      data_from0 <= bins_ready ? bin_rd && !bin_bank : (read_en0 || read_en1) && !swap_2;
      data_from1 <= bins_ready ? bin_rd && bin_bank : (read_en0 || read_en1) && swap_2;
      valid_3    <= engine_on && valid_2;
    end
  end

  always_ff @(posedge clk) begin
    b_from0        <= swap_2 && !load_2;
    b_from1        <= !swap_2 && !load_2;
    twiddle_high_3 <= half_2 && !load_2;
    twiddle_low_3  <= !half_2 && !load_2;
    load_3         <= load_2;
    swap_3         <= swap_2;
    rotate_3       <= rotate_2;
    word0_3        <= read_word0;
  end

  // operands, operand a doubles as the bin output register
  // registered selects and no hold keep a single AND-OR level behind the macros
  // a load takes its sample as operand b with a twiddle of 1.0, which is exact
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] twiddle_4;
  logic        valid_4;
  logic        swap_4;
  logic        rotate_4;
  logic [7:0]  word0_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= 32'd0;
      valid_4   <= 1'b0;
    end else begin
      operand_a <= ({32{data_from0}} & bank_rdata0) | ({32{data_from1}} & bank_rdata1);
      valid_4   <= engine_on && valid_3;
    end
  end

  always_ff @(posedge clk) begin
    operand_b <= ({32{b_from0}} & bank_rdata0) | ({32{b_from1}} & bank_rdata1)
               | complex_word(sample_re[3], sample_im[3]);
    twiddle_4 <= ({32{twiddle_high_3}} & tw_rdata[63:32]) | ({32{twiddle_low_3}} & tw_rdata[31:0])
               | {17'd0, load_3, 14'd0};
    swap_4    <= swap_3;
    rotate_4  <= rotate_3;
    word0_4   <= word0_3;
  end

  assign bin_data = operand_a;

  // butterfly, results two cycles after the operands
  logic [W-1:0] x_re;
  logic [W-1:0] x_im;
  logic [W-1:0] y_re;
  logic [W-1:0] y_im;
  logic         saturated;

  fft_butterfly #(
    .WORD_WIDTH (W)
  ) u_butterfly (
    .clk       (clk),
    .a_re      (operand_a[W-1:0]),
    .a_im      (operand_a[W+15:16]),
    .b_re      (operand_b[W-1:0]),
    .b_im      (operand_b[W+15:16]),
    .w_re      (twiddle_4[15:0]),
    .w_im      (twiddle_4[31:16]),
    .rotate    (rotate_4),
    .x_re      (x_re),
    .x_im      (x_im),
    .y_re      (y_re),
    .y_im      (y_im),
    .saturated (saturated)
  );

  logic       valid_5;
  logic       valid_6;
  logic       swap_5;
  logic       swap_6;
  logic [7:0] word0_5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
    end else begin
      valid_5 <= engine_on && valid_4;
      valid_6 <= engine_on && valid_5;
    end
  end

  always_ff @(posedge clk) begin
    swap_5  <= swap_4;
    swap_6  <= swap_5;
    word0_5 <= word0_4;
  end

  // write-back, or a sample of the first half written as it arrives
  // The data goes to the banks unregistered, since their input setup is negative. Address and
  // enable stay registered, one cycle after the issue for a sample and after valid_5 for a result.
  logic        direct_2;
  logic [31:0] x_word;
  logic [31:0] y_word;
  logic [31:0] sample_word;

  assign direct_2    = load_2 && !valid_2;
  assign x_word      = complex_word(x_re, x_im);
  assign y_word      = complex_word(y_re, y_im);
  assign sample_word = complex_word(sample_re[2], sample_im[2]);
  assign write_data0 = direct_2 ? sample_word : swap_6 ? y_word : x_word;
  assign write_data1 = direct_2 ? sample_word : swap_6 ? x_word : y_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en0 <= 1'b0;
      write_en1 <= 1'b0;
      sat_event <= 1'b0;
    end else begin
      write_en0 <= engine_on && (valid_5 || (issue_direct && !issue_swap));
      write_en1 <= engine_on && (valid_5 || (issue_direct && issue_swap));
      sat_event <= engine_on && valid_6 && saturated;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_direct) begin
      write_word0 <= issue_word0;
      write_word1 <= issue_word1;
    end else begin
      write_word0 <= word0_5;
      write_word1 <= word0_5 ^ word_step;
    end
  end

endmodule
