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
  input  logic [3:0][31:0]  bank_data,

  output logic              busy,
  output logic [10:0]       tail,

  output logic              ld_valid,
  output logic              ld_last,
  output logic [31:0]       ld_data
);

  logic        waiting;
  logic [10:0] base;
  logic [8:0]  rotation;
  logic [8:0]  position;
  logic [8:0]  sample;

  assign busy       = waiting || rd_req;
  assign tail       = base;
  assign entry_take = entry_valid && !busy;

  // window of the entry on offer
  logic [5:0] offset;
  logic [5:0] cp;

  assign offset = entry_long ? offset_long : offset_normal;
  assign cp     = entry_long ? cp_long : cp_normal;

  // start once the last sample, base + 511, is in the ring
  logic [10:0] written;
  logic        window_written;
  logic        start;
  logic        fire;

  assign written        = write_ptr - base;
  assign window_written = (written >= 11'd512) && (written <= 11'd1024);
  assign start          = waiting && fft_idle && window_written;
  assign fire           = rd_req && rd_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting  <= 1'b0;
      rd_req   <= 1'b0;
      base     <= 11'd0;
      rotation <= 9'd0;
      rd_addr  <= 11'd0;
      position <= 9'd0;
      sample   <= 9'd0;
    end else if (!engine_on) begin
      waiting  <= 1'b0;
      rd_req   <= 1'b0;
    end else begin
      if (entry_take && entry_process) begin
        waiting  <= 1'b1;
        base     <= entry_addr + {5'd0, offset};
        rotation <= {3'd0, cp} - {3'd0, offset};
      end

      if (start) begin
        waiting  <= 1'b0;
        rd_req   <= 1'b1;
        rd_addr  <= base + {2'd0, rotation};
        position <= rotation;
        sample   <= 9'd0;
      end

      // rotated order wraps from base + 511 back to base
      if (fire) begin
        rd_addr  <= (position == 9'd511) ? base : rd_addr + 11'd1;
        position <= position + 9'd1;
        sample   <= sample + 9'd1;
        if (sample == 9'd511) begin
          rd_req <= 1'b0;
        end
      end
    end
  end

  // two register stages after the banks
  logic       valid_1;
  logic       last_1;
  logic [1:0] bank_1;
  logic       valid_2;
  logic       last_2;
  logic [1:0] bank_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1  <= 1'b0;
      last_1   <= 1'b0;
      bank_1   <= 2'd0;
      valid_2  <= 1'b0;
      last_2   <= 1'b0;
      bank_2   <= 2'd0;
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
      last_1   <= fire && (sample == 9'd511);
      bank_1   <= rd_addr[1:0];
      valid_2  <= valid_1;
      last_2   <= last_1;
      bank_2   <= bank_1;
      ld_valid <= valid_2;
      ld_last  <= last_2;
      if (valid_2) begin
        ld_data <= bank_data[bank_2];
      end
    end
  end

endmodule
