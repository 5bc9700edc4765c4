module symbol_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        engine_on,

  input  logic        push,
  input  logic [10:0] push_addr,
  input  logic        push_long,
  input  logic        push_process,
  output logic        full_next,

  input  logic        take_a,
  output logic        avail_a,
  output logic [10:0] addr_a,
  output logic        long_a,
  output logic        process_a,

  input  logic        take_b,
  output logic        avail_b,
  output logic [10:0] addr_b,
  output logic        long_b,
  output logic        process_b,

  output logic        oldest_valid,
  output logic [10:0] oldest_addr
);

  logic [3:0][10:0] entry_addr;
  logic [3:0]       entry_long;
  logic [3:0]       entry_process;
  logic [2:0]       write_ptr;
  logic [2:0]       read_ptr_a;
  logic [2:0]       read_ptr_b;

  // per-reader views
  assign avail_a   = read_ptr_a != write_ptr;
  assign addr_a    = entry_addr[read_ptr_a[1:0]];
  assign long_a    = entry_long[read_ptr_a[1:0]];
  assign process_a = entry_process[read_ptr_a[1:0]];

  assign avail_b   = read_ptr_b != write_ptr;
  assign addr_b    = entry_addr[read_ptr_b[1:0]];
  assign long_b    = entry_long[read_ptr_b[1:0]];
  assign process_b = entry_process[read_ptr_b[1:0]];

  // an entry is freed once both readers have taken it
  logic [2:0] free_ptr;
  logic [2:0] write_ptr_next;
  logic [2:0] read_ptr_a_next;
  logic [2:0] read_ptr_b_next;
  logic [2:0] free_ptr_next;
  logic [2:0] used_next;

  assign oldest_valid = free_ptr != write_ptr;
  assign oldest_addr  = entry_addr[free_ptr[1:0]];

  assign write_ptr_next  = write_ptr + {2'd0, push};
  assign read_ptr_a_next = read_ptr_a + {2'd0, take_a && avail_a};
  assign read_ptr_b_next = read_ptr_b + {2'd0, take_b && avail_b};
  assign free_ptr_next   = (read_ptr_a_next - free_ptr <= read_ptr_b_next - free_ptr) ? read_ptr_a_next : read_ptr_b_next;
  assign used_next       = write_ptr_next - free_ptr_next;
  assign full_next       = used_next[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr  <= 3'd0;
      read_ptr_a <= 3'd0;
      read_ptr_b <= 3'd0;
      free_ptr   <= 3'd0;
    end else if (!engine_on) begin
      write_ptr  <= 3'd0;
      read_ptr_a <= 3'd0;
      read_ptr_b <= 3'd0;
      free_ptr   <= 3'd0;
    end else begin
      write_ptr  <= write_ptr_next;
      read_ptr_a <= read_ptr_a_next;
      read_ptr_b <= read_ptr_b_next;
      free_ptr   <= free_ptr_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_addr    <= '0;
      entry_long    <= '0;
      entry_process <= '0;
    end else if (push) begin
      entry_addr[write_ptr[1:0]]    <= push_addr;
      entry_long[write_ptr[1:0]]    <= push_long;
      entry_process[write_ptr[1:0]] <= push_process;
    end
  end

endmodule
