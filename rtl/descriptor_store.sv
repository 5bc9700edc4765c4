module descriptor_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        engine_on,
  input  logic [4:0]  cfg_rb_count,
  input  logic        synced,
  output logic        armed,

  input  logic [31:0] dsc_data,
  input  logic        dsc_last,
  input  logic        dsc_valid,
  output logic        dsc_ready,

  output logic        first,
  output logic        final_symbol,
  output logic        dc_skip,

  output logic        avail_a,
  input  logic        done_a,
  input  logic [4:0]  rb_a,
  output logic [3:0]  code_a,
  output logic [23:0] ref_a,

  output logic        avail_b,
  input  logic        done_b,
  input  logic [4:0]  rb_b,
  output logic [3:0]  code_b,
  output logic [23:0] ref_b,

  output logic [24:0] used_blocks,
  output logic [24:0] rank_blocks,

  output logic        busy
);

  localparam int RB_MAX = 25;
  localparam logic [3:0] CODE_REFERENCE = 4'd5;
  localparam logic [2:0] WORD_REFERENCE = 3'd5;

  // input slice. A second word waits only while the store is full, and the
  // head is then the next descriptor's header, so the head moves to a narrow
  // entry that keeps the header fields and the last flag alone.
  logic [32:0] slice_word;
  logic [3:0]  slice_header;
  logic [1:0]  slice_count;
  logic [1:0]  slice_count_next;
  logic        push;
  logic        take;
  logic [31:0] head_data;
  logic        head_last;

  assign push      = dsc_valid && dsc_ready;
  assign head_data = (slice_count == 2'd2) ? {25'd0, slice_header[2:0], 4'd0} : slice_word[31:0];
  assign head_last = (slice_count == 2'd2) ? slice_header[3] : slice_word[32];

  always_comb begin
    slice_count_next = slice_count;
    if (push && !take) begin
      slice_count_next = slice_count + 2'd1;
    end else if (take && !push) begin
      slice_count_next = slice_count - 2'd1;
    end
    if (!engine_on) begin
      slice_count_next = 2'd0;
    end
  end

  // ready falls one cycle after engine_on, and a word taken in that cycle is
  // flushed with the rest of the store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_count <= 2'd0;
      dsc_ready   <= 1'b0;
    end else begin
      slice_count <= slice_count_next;
      dsc_ready   <= engine_on && (slice_count_next != 2'd2);
    end
  end

  // ready is low whenever two words wait, so no word arrives then
  always_ff @(posedge clk) begin
    if (push && !take && (slice_count == 2'd1)) begin
      slice_header <= {slice_word[32], slice_word[6:4]};
    end
    if (push) begin
      slice_word <= {dsc_last, dsc_data};
    end
  end

  // collection state
  logic       full;
  logic [2:0] word_index;
  logic       done_seen_a;
  logic       done_seen_b;
  logic       done_seen_a_next;
  logic       done_seen_b_next;
  logic       first_now;
  logic       release_store;

  assign take = engine_on && !full && (slice_count != 2'd0);

  // a one-word descriptor carries its header in the slice, not yet in the store
  assign first_now = (word_index == 3'd0) ? head_data[4] : first;

  assign done_seen_a_next = done_seen_a || (done_a && avail_a);
  assign done_seen_b_next = done_seen_b || (done_b && avail_b);
  assign release_store    = full && synced && done_seen_a_next && done_seen_b_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full        <= 1'b0;
      word_index  <= 3'd0;
      done_seen_a <= 1'b0;
      done_seen_b <= 1'b0;
    end else if (!engine_on) begin
      full        <= 1'b0;
      word_index  <= 3'd0;
      done_seen_a <= 1'b0;
      done_seen_b <= 1'b0;
    end else if (full) begin
      if (release_store) begin
        full        <= 1'b0;
        done_seen_a <= 1'b0;
        done_seen_b <= 1'b0;
      end else begin
        done_seen_a <= done_seen_a_next;
        done_seen_b <= done_seen_b_next;
      end
    end else if (take) begin
      if (head_last) begin
        word_index <= 3'd0;
        full       <= synced || first_now;
      end else if (word_index != WORD_REFERENCE) begin
        word_index <= word_index + 3'd1;
      end
    end
  end

  // a word waits in the slice and the store can take it
  assign busy = !full && (slice_count != 2'd0);

  assign armed   = full && !synced;
  assign avail_a = full && synced && !done_seen_a;
  assign avail_b = full && synced && !done_seen_b;

  // header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first        <= 1'b0;
      final_symbol <= 1'b0;
      dc_skip      <= 1'b0;
    end else if (take && (word_index == 3'd0)) begin
      first        <= head_data[4];
      final_symbol <= head_data[5];
      dc_skip      <= head_data[6];
    end
  end

  // Each resource block has one cell. A reference block that has received its
  // word holds the signs there, and its code is implied. Every other block
  // holds its code in bits [3:0].
  logic [3:0]        cell_low [RB_MAX];
  logic [19:0]       cell_high [RB_MAX];
  logic [3:0]        codes [RB_MAX];
  logic [RB_MAX-1:0] ref_valid;

  always_comb begin
    for (int r = 0; r < RB_MAX; r++) begin
      codes[r] = ref_valid[r] ? CODE_REFERENCE : cell_low[r];
    end
  end

  // reference words fill the reference blocks in order; a word that finds no open
  // block, which includes every word after the 30th, is dropped
  logic [RB_MAX-1:0] ref_open;
  logic [RB_MAX-1:0] ref_target;
  logic              ref_take;

  always_comb begin
    for (int r = 0; r < RB_MAX; r++) begin
      ref_open[r] = (cell_low[r] == CODE_REFERENCE) && (5'(r) < cfg_rb_count) && !ref_valid[r];
    end
  end

  assign ref_target = ref_open & ~(ref_open - RB_MAX'(1));
  assign ref_take   = take && (word_index == WORD_REFERENCE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= '0;
    end else if (take && (word_index == 3'd0)) begin
      ref_valid <= '0;
    end else if (ref_take) begin
      ref_valid <= ref_valid | ref_target;
    end
  end

  // codes arrive in words 1 to 4, before any reference word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < RB_MAX; r++) begin
        cell_low[r] <= 4'd0;
      end
    end else if (take && (word_index == 3'd0)) begin
      for (int r = 0; r < RB_MAX; r++) begin
        cell_low[r] <= 4'd0;
      end
    end else if (take) begin
      for (int r = 0; r < RB_MAX; r++) begin
        if (word_index == 3'(1 + r / 8)) begin
          cell_low[r] <= head_data[4 * (r % 8) +: 4];
        end
        if (ref_take && ref_target[r]) begin
          cell_low[r] <= head_data[3:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RB_MAX; r++) begin
      if (ref_take && ref_target[r]) begin
        cell_high[r] <= head_data[23:4];
      end
    end
  end

  // blocks of the range whose code is 1 to 5
  always_comb begin
    for (int r = 0; r < RB_MAX; r++) begin
      used_blocks[r] = (5'(r) < cfg_rb_count) && (codes[r] >= 4'd1) && (codes[r] <= CODE_REFERENCE);
    end
  end

  // used blocks of the highest order among them: 256QAM, 64QAM, 16QAM, QPSK,
  // then reference
  logic [24:0] order_blocks [1:5];

  always_comb begin
    for (int c = 1; c <= 5; c++) begin
      for (int r = 0; r < RB_MAX; r++) begin
        order_blocks[c][r] = used_blocks[r] && codes[r] == 4'(c);
      end
    end
  end

  assign rank_blocks = (order_blocks[4] != '0) ? order_blocks[4]
                     : (order_blocks[3] != '0) ? order_blocks[3]
                     : (order_blocks[2] != '0) ? order_blocks[2]
                     : (order_blocks[1] != '0) ? order_blocks[1]
                     : order_blocks[5];

  // read ports. The resource block is registered ahead of the multiplexers,
  // which gives the same outputs as registering them, because the store does
  // not change from the first read of a symbol to both back-ends' done.
  logic [4:0] read_rb_a;
  logic [4:0] read_rb_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_rb_a <= 5'd0;
      read_rb_b <= 5'd0;
    end else begin
      read_rb_a <= rb_a;
      read_rb_b <= rb_b;
    end
  end

  // indexed reads, so that the multiplexers form a tree rather than a chain
  always_comb begin
    code_a = 4'd0;
    ref_a  = 24'd0;
    code_b = 4'd0;
    ref_b  = 24'd0;
    if (read_rb_a < 5'(RB_MAX)) begin
      if (read_rb_a < cfg_rb_count) begin
        code_a = codes[read_rb_a];
      end
      if (ref_valid[read_rb_a]) begin
        ref_a = {cell_high[read_rb_a], cell_low[read_rb_a]};
      end
    end
    if (read_rb_b < 5'(RB_MAX)) begin
      if (read_rb_b < cfg_rb_count) begin
        code_b = codes[read_rb_b];
      end
      if (ref_valid[read_rb_b]) begin
        ref_b = {cell_high[read_rb_b], cell_low[read_rb_b]};
      end
    end
  end

endmodule
