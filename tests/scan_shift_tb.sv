`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CLK_CHAINS = 7;
  localparam real PERIOD_NS = 40.0;
  localparam real PCLK_OFFSET_NS = 13.0;
  localparam int MAX_CYCLES = 16384;
  localparam int SHOWN_FAILS = 5;

  // ports
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic [31:0] smp_data = '0;
  logic [1:0]  smp_tag = '0;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [31:0] dsc_data = '0;
  logic        dsc_last = 1'b0;
  logic        dsc_valid = 1'b0;
  logic        dsc_ready;
  logic [31:0] res_data;
  logic        res_last;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  yambio_evm dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .smp_data    (smp_data),
    .smp_tag     (smp_tag),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .dsc_data    (dsc_data),
    .dsc_last    (dsc_last),
    .dsc_valid   (dsc_valid),
    .dsc_ready   (dsc_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks, both at the shift rate
  initial forever #(PERIOD_NS / 2) clk = ~clk;
  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PERIOD_NS / 2) pclk = ~pclk;
  end

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int cycles;

  // xorshift32, seeded apart for each chain
  task automatic make_pattern(input int chain);
    logic [31:0] state;
    state = 32'h9E37_79B9 * (chain + 1);
    for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[chain][cycle] = state[0];
    end
  endtask

  // Drive bit n ahead of edge n, and read scan_out ahead of edge n + 1, where
  // a chain of L flops shows bit n + 1 - L.
  task automatic shift_chain(input int chain);
    scan_in[chain] = pattern[chain][0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (chain < CLK_CHAINS) begin
        @(posedge clk);
      end else begin
        @(posedge pclk);
      end
      #(PERIOD_NS / 4);
      scan_in[chain] = pattern[chain][cycle + 1];
      #(PERIOD_NS / 2);
      observed[chain][cycle + 1] = scan_out[chain];
    end
  endtask

  function automatic int mismatches(input int chain, input int delay);
    int count = 0;
    for (int cycle = delay; cycle <= cycles; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ inverted[chain])) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void judge(input int chain, ref int failed);
    int wrong;
    int unknown;
    int shown;
    int best;
    int best_wrong;
    real best_share;
    string clock_name;
    clock_name = chain < CLK_CHAINS ? "clk" : "pclk";
    wrong = mismatches(chain, length[chain]);
    unknown = 0;
    for (int cycle = length[chain]; cycle <= cycles; cycle++) begin
      unknown += $isunknown(observed[chain][cycle]);
    end
    if (wrong == 0) begin
      $display("PASS scan chain %0d: %0d flops on %s, %0d bits back at scan_out[%0d] after exactly %0d cycles",
               chain, length[chain], clock_name, cycles + 1 - length[chain], chain, length[chain]);
      return;
    end
    failed++;

    // the delay at which the pattern does come back, if any
    best = 0;
    best_wrong = 0;
    best_share = 1.0;
    for (int delay = 1; delay < cycles - 64; delay++) begin
      int count = mismatches(chain, delay);
      if (real'(count) / (cycles + 1 - delay) < best_share) begin
        best = delay;
        best_wrong = count;
        best_share = real'(count) / (cycles + 1 - delay);
      end
    end
    $display("FAIL scan chain %0d: %0d flops on %s, %0d of %0d bits wrong at scan_out[%0d], %0d of them unknown",
             chain, length[chain], clock_name, wrong, cycles + 1 - length[chain], chain, unknown);
    if (best_share < 0.05) begin
      $display("  the pattern comes back after %0d cycles, with %0d bits wrong", best, best_wrong);
    end else begin
      $display("  the pattern does not come back at any delay");
    end
    shown = 0;
    for (int cycle = length[chain]; cycle <= cycles && shown < SHOWN_FAILS; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) begin
        $display("  cycle %0d: scan_out[%0d] %b, expected %b", cycle, chain, observed[chain][cycle],
                 pattern[chain][cycle - length[chain]] ^ inverted[chain]);
        shown++;
      end
    end
  endfunction

  initial begin
    int longest;
    int failed;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "FAIL scan chain %0d: no length given", chain);
      end
      flag = 0;
      void'($value$plusargs($sformatf("chain_inverted%0d=%%d", chain), flag));
      inverted[chain] = flag != 0;
      longest = length[chain] > longest ? length[chain] : longest;
      make_pattern(chain);
    end

    // every chain shifts out its whole length twice over
    cycles = 2 * longest + 64;
    if (cycles >= MAX_CYCLES) begin
      $fatal(1, "FAIL scan chains: %0d cycles exceed the pattern store", cycles);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int shifted = chain;
        shift_chain(shifted);
      join_none
    end
    wait fork;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain, failed);
    end
    if (failed != 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN PASS: %0d chains, %0d cycles at %0.1f ns", CHAINS, cycles, PERIOD_NS);
    $finish;
  end

endmodule
