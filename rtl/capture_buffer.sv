module capture_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        engine_on,
  input  logic [5:0]  cfg_early_normal,
  input  logic [5:0]  cfg_late_normal,
  input  logic [5:0]  cfg_early_long,
  input  logic [5:0]  cfg_late_long,
  input  logic [5:0]  cfg_cp_normal,
  input  logic [5:0]  cfg_cp_long,

  input  logic [31:0] smp_data,
  input  logic [1:0]  smp_tag,
  input  logic        smp_valid,
  output logic        smp_ready,

  input  logic        armed,
  output logic        synced,
  output logic        full_event,

  input  logic        fft_idle_a,
  output logic        ld_valid_a,
  output logic        ld_last_a,
  output logic [31:0] ld_data_a,

  input  logic        fft_idle_b,
  output logic        ld_valid_b,
  output logic        ld_last_b,
  output logic [31:0] ld_data_b
);

  // writer and readers meet at the arbiter
  logic        wr_req;
  logic        wr_grant;
  logic [10:0] write_ptr;
  logic        rd_req_a;
  logic        rd_grant_a;
  logic [10:0] rd_addr_a;
  logic        rd_req_b;
  logic        rd_grant_b;
  logic [10:0] rd_addr_b;
  logic [10:0] space;
  logic [1:0]  slice_count;

  capture_arbiter u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .wr_req      (wr_req),
    .wr_bank     (write_ptr[1:0]),
    .rd_req_a    (rd_req_a),
    .rd_bank_a   (rd_addr_a[1:0]),
    .rd_req_b    (rd_req_b),
    .rd_bank_b   (rd_addr_b[1:0]),
    .space       (space),
    .slice_count (slice_count),
    .wr_grant    (wr_grant),
    .rd_grant_a  (rd_grant_a),
    .rd_grant_b  (rd_grant_b)
  );

  // input slice, head entry first
  logic [31:0] head_data;
  logic [1:0]  head_tag;
  logic [31:0] second_data;
  logic [1:0]  second_tag;
  logic        accept;
  logic        write_fire;
  logic        take_head;
  logic        take_second;
  logic        shift;
  logic [1:0]  slice_count_next;
  logic [1:0]  head_tag_next;

  assign accept     = smp_valid && smp_ready;
  assign write_fire = wr_req && wr_grant;
  assign shift      = write_fire && (slice_count == 2'd2);

  // entries load the port whenever ready, valid or not, so that smp_valid only reaches the count
  assign take_head   = smp_ready && ((slice_count == 2'd0) || (slice_count == 2'd1 && write_fire));
  assign take_second = smp_ready && (slice_count == 2'd1) && !write_fire;

  assign slice_count_next = slice_count + {1'b0, accept} - {1'b0, write_fire};
  assign head_tag_next    = shift ? second_tag : (take_head ? smp_tag : head_tag);

  always_ff @(posedge clk) begin
    if (shift) begin
      head_data <= second_data;
    end else if (take_head) begin
      head_data <= smp_data;
    end
    if (take_second) begin
      second_data <= smp_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_count <= 2'd0;
      smp_ready   <= 1'b0;
      head_tag    <= 2'd0;
      second_tag  <= 2'd0;
    end else if (!engine_on) begin
      slice_count <= 2'd0;
      smp_ready   <= 1'b0;
    end else begin
      slice_count <= slice_count_next;
      smp_ready   <= slice_count_next != 2'd2;
      head_tag    <= head_tag_next;
      if (take_second) begin
        second_tag <= smp_tag;
      end
    end
  end

  // symbol starts
  logic        start_written;
  logic        start_process;
  logic        fifo_full_next;
  logic        take_a;
  logic        avail_a;
  logic [10:0] entry_addr_a;
  logic        entry_long_a;
  logic        entry_process_a;
  logic        take_b;
  logic        avail_b;
  logic [10:0] entry_addr_b;
  logic        entry_long_b;
  logic        entry_process_b;
  logic        oldest_valid;
  logic [10:0] oldest_addr;

  assign start_written = write_fire && head_tag[0];
  assign start_process = synced || (armed && head_tag[1]);

  symbol_fifo u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .engine_on    (engine_on),
    .push         (start_written),
    .push_addr    (write_ptr),
    .push_long    (head_tag[1]),
    .push_process (start_process),
    .full_next    (fifo_full_next),
    .take_a       (take_a),
    .avail_a      (avail_a),
    .addr_a       (entry_addr_a),
    .long_a       (entry_long_a),
    .process_a    (entry_process_a),
    .take_b       (take_b),
    .avail_b      (avail_b),
    .addr_b       (entry_addr_b),
    .long_b       (entry_long_b),
    .process_b    (entry_process_b),
    .oldest_valid (oldest_valid),
    .oldest_addr  (oldest_addr)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
    end else if (!engine_on) begin
      synced <= 1'b0;
    end else if (start_written && head_tag[1] && armed) begin
      synced <= 1'b1;
    end
  end

  // readers
  logic [3:0][31:0] bank_rdata;
  logic             busy_a;
  logic [10:0]      tail_a;
  logic             busy_b;
  logic [10:0]      tail_b;

  capture_reader u_reader_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .engine_on     (engine_on),
    .offset_normal (cfg_early_normal),
    .offset_long   (cfg_early_long),
    .cp_normal     (cfg_cp_normal),
    .cp_long       (cfg_cp_long),
    .entry_valid   (avail_a),
    .entry_addr    (entry_addr_a),
    .entry_long    (entry_long_a),
    .entry_process (entry_process_a),
    .entry_take    (take_a),
    .write_ptr     (write_ptr),
    .fft_idle      (fft_idle_a),
    .rd_req        (rd_req_a),
    .rd_addr       (rd_addr_a),
    .rd_grant      (rd_grant_a),
    .bank_rdata    (bank_rdata),
    .busy          (busy_a),
    .tail          (tail_a),
    .ld_valid      (ld_valid_a),
    .ld_last       (ld_last_a),
    .ld_data       (ld_data_a)
  );

  capture_reader u_reader_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .engine_on     (engine_on),
    .offset_normal (cfg_late_normal),
    .offset_long   (cfg_late_long),
    .cp_normal     (cfg_cp_normal),
    .cp_long       (cfg_cp_long),
    .entry_valid   (avail_b),
    .entry_addr    (entry_addr_b),
    .entry_long    (entry_long_b),
    .entry_process (entry_process_b),
    .entry_take    (take_b),
    .write_ptr     (write_ptr),
    .fft_idle      (fft_idle_b),
    .rd_req        (rd_req_b),
    .rd_addr       (rd_addr_b),
    .rd_grant      (rd_grant_b),
    .bank_rdata    (bank_rdata),
    .busy          (busy_b),
    .tail          (tail_b),
    .ld_valid      (ld_valid_b),
    .ld_last       (ld_last_b),
    .ld_data       (ld_data_b)
  );

  // free space against each tail and the oldest queued start
  logic [10:0] gap_a;
  logic [10:0] gap_b;
  logic [10:0] gap_fifo;
  logic        behind_a;
  logic        behind_b;
  logic        behind_fifo;
  logic [10:0] lead_a_b;
  logic [10:0] lead_a_fifo;
  logic [10:0] lead_b_fifo;
  logic [10:0] space_next;
  logic [10:0] space_early;

  assign gap_a    = tail_a - write_ptr;
  assign gap_b    = tail_b - write_ptr;
  assign gap_fifo = oldest_addr - write_ptr;

  // Only a tail behind the write pointer limits the space, to gap[9:0]; a
  // window that starts ahead of it holds nothing yet. Two such spaces differ
  // by the difference of their tails, which fits the signed range, so the
  // tails are compared beside the gaps rather than after them.
  assign behind_a    = busy_a && gap_a[10];
  assign behind_b    = busy_b && gap_b[10];
  assign behind_fifo = oldest_valid && gap_fifo[10];

  assign lead_a_b    = tail_a - tail_b;
  assign lead_a_fifo = tail_a - oldest_addr;
  assign lead_b_fifo = tail_b - oldest_addr;

  always_comb begin
    if (behind_a && (!behind_b || lead_a_b[10]) && (!behind_fifo || lead_a_fifo[10])) begin
      space_next = {1'b0, gap_a[9:0]};
    end else if (behind_b && (!behind_fifo || lead_b_fifo[10])) begin
      space_next = {1'b0, gap_b[9:0]};
    end else if (behind_fifo) begin
      space_next = {1'b0, gap_fifo[9:0]};
    end else begin
      space_next = 11'd1024;
    end
  end

  // space in two register stages, so it trails the pointers by two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      space_early <= 11'd1024;
    end else if (!engine_on) begin
      space_early <= 11'd1024;
    end else begin
      space_early <= space_next;
    end
  end

  // the ring is full when a tail lies exactly 1,024 behind the write pointer
  logic ring_full;

  assign ring_full = (busy_a && write_ptr == {!tail_a[10], tail_a[9:0]})
                  || (busy_b && write_ptr == {!tail_b[10], tail_b[9:0]})
                  || (oldest_valid && write_ptr == {!oldest_addr[10], oldest_addr[9:0]});

  // writer request, one cycle ahead, counting the writes that space has not yet seen
  logic       write_fire_1;
  logic       write_fire_2;
  logic [1:0] unseen_writes;
  logic       ring_room;
  logic       full_now;
  logic       full_q;

  assign unseen_writes = {1'b0, write_fire} + {1'b0, write_fire_1} + {1'b0, write_fire_2};
  assign ring_room     = space > {9'd0, unseen_writes};
  assign full_now      = (slice_count != 2'd0) && ring_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_req       <= 1'b0;
      write_ptr    <= 11'd0;
      write_fire_1 <= 1'b0;
      write_fire_2 <= 1'b0;
      space        <= 11'd1024;
      full_q       <= 1'b0;
      full_event   <= 1'b0;
    end else if (!engine_on) begin
      wr_req       <= 1'b0;
      write_ptr    <= 11'd0;
      write_fire_1 <= 1'b0;
      write_fire_2 <= 1'b0;
      space        <= 11'd1024;
      full_q       <= 1'b0;
      full_event   <= 1'b0;
    end else begin
      wr_req       <= (slice_count_next != 2'd0) && ring_room && !(head_tag_next[0] && fifo_full_next);
      write_ptr    <= write_ptr + {10'd0, write_fire};
      write_fire_1 <= write_fire;
      write_fire_2 <= write_fire_1;
      space        <= space_early;
      full_q       <= full_now;
      full_event   <= full_now && !full_q;
    end
  end

  // banks, interleaved on address bits [1:0]
  logic [3:0]      bank_ce;
  logic [3:0]      bank_we;
  logic [3:0][7:0] bank_addr;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic write_sel;
      logic read_a_sel;
      logic read_b_sel;
      write_sel  = wr_grant && (write_ptr[1:0] == 2'(bank));
      read_a_sel = rd_grant_a && (rd_addr_a[1:0] == 2'(bank));
      read_b_sel = rd_grant_b && (rd_addr_b[1:0] == 2'(bank));
      bank_ce[bank]   = write_sel || read_a_sel || read_b_sel;
      bank_we[bank]   = write_sel;
      bank_addr[bank] = ({8{write_sel}} & write_ptr[9:2])
                      | ({8{read_a_sel}} & rd_addr_a[9:2])
                      | ({8{read_b_sel}} & rd_addr_b[9:2]);
    end
  end

  sram_sp_256x32 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (head_data),
    .rdata (bank_rdata[0])
  );

  sram_sp_256x32 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (head_data),
    .rdata (bank_rdata[1])
  );

  sram_sp_256x32 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (head_data),
    .rdata (bank_rdata[2])
  );

  sram_sp_256x32 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (head_data),
    .rdata (bank_rdata[3])
  );

endmodule
