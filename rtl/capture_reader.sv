module capture_reader (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              engine_on,
  input  logic [5:0]        offset_normal,
  input  logic [5:0]        offset_long,
  input  logic [5:0]        cp_normal,
  input  logic [5:0]        cp_long,

  input  logic              entry_valid,
  input  logic [10:0]       entry_addr,
  input  logic              entry_long,
  input  logic              entry_process,
  output logic              entry_take,

  input  logic [10:0]       write_ptr,
  input  logic              fft_idle,

  output logic              rd_req,
  output logic [10:0]       rd_addr,
  input  logic              rd_grant,
  input  logic [3:0][31:0]  bank_rdata,

  output logic              busy,
  output logic [10:0]       tail,

  output logic              ld_valid,
  output logic              ld_last,
  output logic [31:0]       ld_data
);

  logic        waiting;
  logic [10:0] base;
  logic        window_long;

  assign busy       = waiting || rd_req;
  assign tail       = base;
  assign entry_take = entry_valid && !busy;

  // offset of the entry on offer
  logic [5:0] offset;

  assign offset = entry_long ? offset_long : offset_normal;

  // The window's rotation follows from its prefix type, since the
  // configuration holds while the engine is enabled.
  logic [5:0]  window_offset;
  logic [5:0]  window_cp;
  logic [8:0]  rotation;
  logic [10:0] first_addr;

  assign window_offset = window_long ? offset_long : offset_normal;
  assign window_cp     = window_long ? cp_long : cp_normal;
  assign rotation      = {3'd0, window_cp} - {3'd0, window_offset};
  assign first_addr    = base + {2'd0, rotation};

  // start once the last sample, base + 511, is in the ring
  logic [10:0] written;
  logic        window_written;
  logic        start;
  logic        fire;

  assign written        = write_ptr - base;
  assign window_written = (written >= 11'd512) && (written <= 11'd1024);
  assign start          = waiting && fft_idle && window_written;
  assign fire           = rd_req && rd_grant;

  // The read position within the window is rd_addr - base. It wraps after
  // base + 511, and the 512th read is the one before first_addr.
  logic [10:0] next_addr;
  logic        wrap;
  logic        final_read;

  assign next_addr  = rd_addr + 11'd1;
  assign wrap       = next_addr[8:0] == base[8:0];
  assign final_read = next_addr[8:0] == first_addr[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting     <= 1'b0;
      rd_req      <= 1'b0;
      base        <= 11'd0;
      window_long <= 1'b0;
      rd_addr     <= 11'd0;
    end else if (!engine_on) begin
      waiting  <= 1'b0;
      rd_req   <= 1'b0;
    end else begin
      if (entry_take && entry_process) begin
        waiting     <= 1'b1;
        base        <= entry_addr + {5'd0, offset};
        window_long <= entry_long;
      end

      if (start) begin
        waiting <= 1'b0;
        rd_req  <= 1'b1;
        rd_addr <= first_addr;
      end

      // rotated order wraps from base + 511 back to base
      if (fire) begin
        rd_addr <= wrap ? base : next_addr;
        if (final_read) begin
          rd_req <= 1'b0;
        end
      end
    end
  end

  // Two register stages after the banks, the first one taking the bank just
  // read. That read's address is one below rd_addr, also after a wrap, since
  // base + 511 lies in the bank below base.
  logic        valid_1;
  logic        last_1;
  logic [1:0]  bank_1;
  logic        valid_2;
  logic        last_2;
  logic [31:0] data_2;

  assign bank_1 = rd_addr[1:0] - 2'd1;

  always_ff @(posedge clk) begin
    if (valid_1) begin
      data_2 <= bank_rdata[bank_1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1  <= 1'b0;
      last_1   <= 1'b0;
      valid_2  <= 1'b0;
      last_2   <= 1'b0;
      ld_valid <= 1'b0;
      ld_last  <= 1'b0;
      ld_data  <= 32'd0;
    end else if (!engine_on) begin
      valid_1  <= 1'b0;
      last_1   <= 1'b0;
      valid_2  <= 1'b0;
      last_2   <= 1'b0;
      ld_valid <= 1'b0;
      ld_last  <= 1'b0;
    end else begin
      valid_1  <= fire;
      last_1   <= fire && final_read;
      valid_2  <= valid_1;
      last_2   <= last_1;
      ld_valid <= valid_2;
      ld_last  <= last_2;
      if (valid_2) begin
        ld_data <= data_2;
      end
    end
  end

endmodule
