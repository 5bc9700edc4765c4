module fft_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        engine_on,

  input  logic        ld_valid,
  input  logic        release_bins,
  input  logic        sat_event,

  output logic        idle,
  output logic        bins_ready,
  output logic        bins_sat,
  output logic [12:0] path_cycles,
  output logic        path_done,

  output logic        tw_read,
  output logic [5:0]  tw_word,
  output logic        tw_half,
  output logic        tw_rotate,

  output logic        issue_valid,
  output logic        issue_load,
  output logic        issue_direct,
  output logic        issue_swap,
  output logic [7:0]  issue_word0,
  output logic [7:0]  issue_word1
);

  // five empty slots let the last write of a pass land before the next pass reads
  localparam logic [2:0] STAGE_GAP  = 3'd5;
  localparam logic [2:0] FINISH_GAP = 3'd6;

  logic       load_phase;
  logic       transform_phase;
  logic [8:0] count;
  logic [7:0] index;
  logic [7:0] mask;
  logic [2:0] shift;
  logic [2:0] gap;
  logic       finishing;
  logic       sat_seen;

  // the counter walks the samples of a load and then the butterflies of each stage, the
  // last stage leaving it at zero for the next load
  assign index = count[7:0];
  assign mask  = 8'hFF >> shift;

  // issue
  logic load_issue;
  logic stage_issue;
  logic stage_end;
  logic finish;
  logic release_now;

  assign load_issue  = engine_on && ld_valid && (idle || load_phase);
  assign stage_issue = engine_on && transform_phase && gap == 3'd0 && !finishing;
  assign stage_end   = stage_issue && index == 8'hFF;
  assign finish      = engine_on && transform_phase && gap == 3'd0 && finishing;
  assign release_now = engine_on && bins_ready && release_bins;

  // load addresses: sample n goes to bitrev9(n), its partner differs in bit 0
  logic [7:0] load_word;
  logic       load_swap;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      load_word[bit_index] = count[7 - bit_index];
    end
  end

  assign load_swap = ^count[7:0];

  // stage addresses: a zero is inserted into the index at bit s
  logic [8:0] upper;
  logic [8:0] lower;
  logic [8:0] step;
  logic       stage_swap;
  logic [7:0] twiddle_index;

  assign lower = {1'b0, index & mask};
  assign upper = {index & ~mask, 1'b0};
  assign step  = {mask, 1'b1} & ~{1'b0, mask};

  assign stage_swap    = ^index;
  assign twiddle_index = index << shift;

  logic [8:0] addr_a;
  logic [8:0] addr_b;

  assign addr_a = upper | lower;
  assign addr_b = addr_a | step;

  // phase and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle            <= 1'b1;
      load_phase      <= 1'b0;
      transform_phase <= 1'b0;
      bins_ready      <= 1'b0;
      count           <= 9'd0;
      shift           <= 3'd0;
      gap             <= 3'd0;
      finishing       <= 1'b0;
    end else if (!engine_on) begin
      idle            <= 1'b1;
      load_phase      <= 1'b0;
      transform_phase <= 1'b0;
      bins_ready      <= 1'b0;
      count           <= 9'd0;
      gap             <= 3'd0;
      finishing       <= 1'b0;
    end else begin
      if (load_issue) begin
        count      <= count + 9'd1;
        idle       <= 1'b0;
        load_phase <= count != 9'd511;
        if (count == 9'd511) begin
          transform_phase <= 1'b1;
          shift           <= 3'd7;
          gap             <= STAGE_GAP;
        end
      end

      if (transform_phase && gap != 3'd0) begin
        gap <= gap - 3'd1;
      end

      if (stage_issue) begin
        count <= count + 9'd1;
        if (stage_end) begin
          if (mask[7]) begin
            finishing <= 1'b1;
            gap       <= FINISH_GAP;
          end else begin
            shift <= shift - 3'd1;
            gap   <= STAGE_GAP;
          end
        end
      end

      if (finish) begin
        transform_phase <= 1'b0;
        finishing       <= 1'b0;
        bins_ready      <= 1'b1;
      end

      if (release_now) begin
        bins_ready <= 1'b0;
        idle       <= 1'b1;
      end
    end
  end

  // saturation flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_seen <= 1'b0;
      bins_sat <= 1'b0;
    end else if (!engine_on || idle) begin
      sat_seen <= 1'b0;
      bins_sat <= 1'b0;
    end else begin
      sat_seen <= sat_seen | sat_event;
      if (finish) begin
        bins_sat <= sat_seen | sat_event;
      end
      if (release_now) begin
        sat_seen <= 1'b0;
        bins_sat <= 1'b0;
      end
    end
  end

  // symbol time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_cycles <= 13'd0;
      path_done   <= 1'b0;
    end else begin
      path_done <= release_now;
      if (engine_on && idle && load_issue) begin
        path_cycles <= 13'd1;
      end else if (engine_on && !idle && !release_now && path_cycles != 13'h1FFF) begin
        path_cycles <= path_cycles + 13'd1;
      end
    end
  end

  // issue registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tw_read      <= 1'b0;
      issue_valid  <= 1'b0;
      issue_load   <= 1'b0;
      issue_direct <= 1'b0;
    end else begin
      tw_read      <= stage_issue;
      issue_valid  <= stage_issue || (load_issue && count[8]);
      issue_load   <= load_issue;
      issue_direct <= load_issue && !count[8];
    end
  end

  always_ff @(posedge clk) begin
    tw_word   <= twiddle_index[5:0];
    tw_half   <= twiddle_index[6];
    tw_rotate <= twiddle_index[7];
    if (load_issue) begin
      issue_swap  <= load_swap;
      issue_word0 <= load_word;
      issue_word1 <= load_word;
    end else begin
      issue_swap  <= stage_swap;
      issue_word0 <= stage_swap ? addr_b[8:1] : addr_a[8:1];
      issue_word1 <= stage_swap ? addr_a[8:1] : addr_b[8:1];
    end
  end

endmodule
