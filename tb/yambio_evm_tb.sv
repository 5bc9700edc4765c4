`timescale 1ns / 1ps

module yambio_evm_tb;

  localparam int SAMPLE_DEPTH = 131072;
  localparam int DESCRIPTOR_DEPTH = 16384;
  localparam int EXPECTED_DEPTH = 16384;
  localparam int RECORD_DEPTH = 512;
  localparam int SHOWN_FAILS = 30;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int CYCLE_LIMIT = 3300000;
  localparam int PATH_LIMIT = 4000;
  localparam int SYMBOL_CYCLES = 4103;
  localparam int STALLS = 2;
  localparam int RESET_CLK_CYCLES = 14;
  localparam real RESET_PCLK_NS = 120.0;
  localparam int COPY_IDLE_CYCLES = 2000;
  localparam real COPY_WAIT_NS = 100.0;
  localparam int SHOWN_EVM_FAILS = 20;

  // rounding floor of the 14-bit FFT, and the offset that collects in bin 0, in percent EVM
  localparam real FFT_FLOOR = 0.9;
  localparam real BIN0_ALLOWANCE = 6.0;
  localparam real RATIO_LOW = 0.8;
  localparam real RATIO_HIGH = 1.25;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_FIRST_SC = 12'h008;
  localparam logic [11:0] ADDR_CP_LENGTH = 12'h00C;
  localparam logic [11:0] ADDR_GAIN_INIT = 12'h010;
  localparam logic [11:0] ADDR_TWIDDLE_ADDR = 12'h014;
  localparam logic [11:0] ADDR_TWIDDLE_DATA = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_SLOT_COUNT = 12'h020;
  localparam logic [11:0] ADDR_LATE_COUNT = 12'h024;
  localparam logic [11:0] ADDR_FULL_COUNT = 12'h028;
  localparam logic [11:0] ADDR_PATH_CYCLES = 12'h02C;

  localparam int MODE_FULL = 0;
  localparam int MODE_RATE = 1;
  localparam int MODE_GAPS = 2;

  localparam int FLAG_LATE = 0;
  localparam int FLAG_FULL = 1;
  localparam int FLAG_ABORTED = 2;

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
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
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

  // run settings
  string test_name = "";
  int    test_index = 0;
  int    seed = 1;
  real   clk_period = 8.70;
  real   pclk_period = 20.0;
  real   pclk_offset = 0.0;
  int    failures = 0;
  longint clk_cycle = 0;
  int    progress = 0;

  // case data, entry 0 holds the count
  string       case_name = "";
  logic [43:0] config_mem [0:63];
  logic [35:0] sample_mem [0:SAMPLE_DEPTH-1];
  logic [35:0] descriptor_mem [0:DESCRIPTOR_DEPTH-1];
  logic [35:0] expected_mem [0:EXPECTED_DEPTH-1];
  logic [35:0] other_mem [0:EXPECTED_DEPTH-1];
  logic [35:0] sent_mem [0:EXPECTED_DEPTH-1];
  logic [31:0] result_mem [0:EXPECTED_DEPTH-1];
  logic [31:0] twiddle_mem [0:128];
  int          config_count = 0;
  int          sample_count = 0;
  int          descriptor_count = 0;
  int          expected_count = 0;
  int          sent_count = 0;
  int          sent_misses = 0;
  real         sent_floor = FFT_FLOOR;
  bit          sent_ratio = 1'b0;
  logic [35:0] floor_mem [0:1];
  int          record_count = 0;
  int          processed_starts = 0;
  int          descriptor_total = 0;
  int          descriptor_start [0:2047];

  // sample source
  bit          sample_run = 1'b0;
  int          sample_mode = MODE_FULL;
  int          sample_restart = 0;
  int          sample_restart_seen = 0;
  int          sample_taken = 0;
  int          samples_accepted = 0;
  int          sample_phase = 0;
  int          sample_credit = 0;
  logic [31:0] sample_random = 32'h1234_5678;
  bit          start_counting = 1'b0;
  int          symbol_starts = 0;
  longint      symbol_start_cycle = 0;
  longint      path_interval_max = 0;

  // descriptor source
  bit          descriptor_run = 1'b0;
  int          descriptor_mode = MODE_FULL;
  int          descriptor_restart = 0;
  int          descriptor_restart_seen = 0;
  int          descriptor_taken = 0;
  logic [31:0] descriptor_random = 32'h0bad_cafe;
  int          descriptor_gate_word = 0;
  int          descriptor_gate_samples = 0;
  int          descriptor_hold_word = 0;
  int          descriptor_hold_cycles = 0;
  int          descriptor_held = 0;

  // result sink
  int          result_mode = MODE_FULL;
  int          result_restart = 0;
  int          result_restart_seen = 0;
  int          result_taken = 0;
  int          result_limit = 0;
  int          result_word = 0;
  int          records_done = 0;
  int          record_mismatches = 0;
  logic [2:0]  record_flags [0:RECORD_DEPTH-1];
  logic        record_unit_eq [0:RECORD_DEPTH-1];
  longint      record_span [0:RECORD_DEPTH-1];
  bit          header_seen = 1'b0;
  longint      header_cycle = 0;
  logic [31:0] result_random = 32'h5eed_f00d;
  int          result_stall = 0;
  bit          result_hold_last = 1'b0;
  bit          result_holding = 1'b0;
  logic [32:0] result_held = '0;

  // words kept for a later choice between two expected streams of one framing
  bit          result_either = 1'b0;
  logic [32:0] received_mem [0:EXPECTED_DEPTH-1];

  // long stalls, each before one word of the stream, counted while that word is on offer
  int          stall_word [STALLS] = '{default: -1};
  int          stall_length [STALLS] = '{default: 0};
  int          stall_done [STALLS] = '{default: 0};

  // port checks
  bit          random_inputs = 1'b0;
  bit          checks_armed = 1'b0;
  bit          engine_stopped = 1'b0;
  bit          engine_held = 1'b0;
  bit          ready_pair_watch = 1'b0;
  bit          ready_rise_watch = 1'b0;
  int          edges_after_release = 1000;
  int          ready_delay = -1;

  // clocks
  initial begin
    read_plusargs();
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(pclk_offset);
        forever begin
          #(pclk_period / 2.0);
          pclk = ~pclk;
        end
      end
    join_none
    run_test();
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic read_plusargs();
    string names [13];
    // a run keeps its index, and so its pclk phase and random streams, where it was not folded
    names = '{"workload", "lte", "windows", "alloc", "cases_steps", "backpressure",
              "reset_clk", "cases_drawn", "reset_both", "registers", "cases", "sync",
              "narrow_stream"};
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.70;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    test_index = -1;
    foreach (names[i])
      if (names[i] == test_name)
        test_index = i;

    // pclk phase differs per run
    pclk_offset = 0.7 + 6.31 * (test_index + 12 * seed);
    while (pclk_offset >= pclk_period)
      pclk_offset = pclk_offset - pclk_period;

    sample_random = 32'h1234_5678 ^ (seed * 32'h9e37_79b9) ^ test_index;
    descriptor_random = 32'h0bad_cafe ^ (seed * 32'h85eb_ca6b) ^ test_index;
    result_random = 32'h5eed_f00d ^ (seed * 32'hc2b2_ae35) ^ test_index;
  endtask

  // failures
  task automatic fail(input string what);
    failures = failures + 1;
    if (failures <= SHOWN_FAILS)
      $display("BENCH FAIL %0.3f ns (clk %0d): %s | rst_n=%b presetn=%b smp_valid=%b smp_ready=%b dsc_valid=%b dsc_ready=%b res_valid=%b res_ready=%b res_data=%h res_last=%b psel=%b penable=%b pwrite=%b paddr=%h pready=%b pslverr=%b prdata=%h",
               $realtime, clk_cycle, what, rst_n, presetn, smp_valid, smp_ready, dsc_valid, dsc_ready,
               res_valid, res_ready, res_data, res_last, apb_psel, apb_penable, apb_pwrite, apb_paddr,
               apb_pready, apb_pslverr, apb_prdata);
  endtask

  task automatic finish_run();
    $display("run %s: %0d clk cycles, %0.1f us simulated, %0d failures", test_name, clk_cycle,
             $realtime / 1000.0, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    if (sent_misses > 0)
      $error("%0d codes outside their bounds around the EVM of the points sent", sent_misses);
    $finish;
  endtask

  // watchdog
  int progress_seen = 0;
  int idle_cycles = 0;

  always @(posedge clk) begin
    if (progress != progress_seen) begin
      progress_seen = progress;
      idle_cycles = 0;
    end else begin
      idle_cycles = idle_cycles + 1;
    end
    if (idle_cycles > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: nothing moved for %0d clk cycles", WATCHDOG_CYCLES));
      finish_run();
    end
    if (clk_cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run exceeds %0d clk cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  // handshakes are judged at the falling edge and inputs change a fifth of a period after the
  // rising edge, so that nothing the bench does lands on an edge where the block samples

  // sample source
  always begin : sample_source
    bit          taken;
    bit          permitted;
    bit          next_valid;
    logic [33:0] next_word;

    @(negedge clk);
    taken = smp_valid === 1'b1 && smp_ready === 1'b1 && rst_n === 1'b1;
    if (taken) begin
      sample_taken = sample_taken + 1;
      progress = progress + 1;
      if (smp_tag[0] === 1'b1) begin
        if (smp_tag[1] === 1'b1)
          start_counting = 1'b1;
        if (start_counting) begin
          symbol_starts = symbol_starts + 1;
          if (symbol_starts >= 16 && clk_cycle + 1 - symbol_start_cycle > path_interval_max)
            path_interval_max = clk_cycle + 1 - symbol_start_cycle;
          symbol_start_cycle = clk_cycle + 1;
        end
      end
    end

    if (sample_restart != sample_restart_seen) begin
      sample_restart_seen = sample_restart;
      sample_taken = 0;
      sample_phase = 0;
      sample_credit = 0;
      start_counting = 1'b0;
      symbol_starts = 0;
      path_interval_max = 0;
      taken = 1'b1;
    end

    // one sample per 115/7.68 clk cycles
    if (sample_mode == MODE_RATE) begin
      sample_phase = sample_phase + 768;
      if (sample_phase >= 11500) begin
        sample_phase = sample_phase - 11500;
        sample_credit = sample_credit + 1;
      end
    end

    sample_random = next_random(sample_random);
    case (sample_mode)
      MODE_RATE: permitted = sample_credit > 0;
      MODE_GAPS: permitted = sample_random[2:0] > 1;
      default:   permitted = 1'b1;
    endcase

    next_word = {smp_tag, smp_data};
    if (smp_valid === 1'b1 && !taken) begin
      next_valid = 1'b1;
    end else if (sample_run && sample_taken < sample_count && permitted) begin
      next_valid = 1'b1;
      next_word = sample_mem[sample_taken + 1][33:0];
      if (sample_mode == MODE_RATE)
        sample_credit = sample_credit - 1;
    end else begin
      next_valid = 1'b0;
    end
    samples_accepted = sample_taken;

    @(posedge clk);
    #(clk_period * 0.2);
    if (!random_inputs) begin
      smp_valid = next_valid;
      {smp_tag, smp_data} = next_word;
    end
  end

  // descriptor source
  always begin : descriptor_source
    bit          taken;
    bit          permitted;
    bit          next_valid;
    logic [32:0] next_word;

    @(negedge clk);
    taken = dsc_valid === 1'b1 && dsc_ready === 1'b1 && rst_n === 1'b1;
    if (taken) begin
      descriptor_taken = descriptor_taken + 1;
      progress = progress + 1;
    end

    if (descriptor_restart != descriptor_restart_seen) begin
      descriptor_restart_seen = descriptor_restart;
      descriptor_taken = 0;
      descriptor_held = 0;
      taken = 1'b1;
    end

    descriptor_random = next_random(descriptor_random);
    permitted = descriptor_mode != MODE_GAPS || descriptor_random[2:0] > 1;
    if (descriptor_gate_word > 0 && descriptor_taken + 1 >= descriptor_gate_word
        && samples_accepted < descriptor_gate_samples)
      permitted = 1'b0;

    // hold one descriptor back while the store is ready for it
    if (descriptor_hold_word > 0 && descriptor_taken + 1 == descriptor_hold_word
        && descriptor_held < descriptor_hold_cycles) begin
      if (dsc_ready === 1'b1)
        descriptor_held = descriptor_held + 1;
      permitted = 1'b0;
    end

    next_word = {dsc_last, dsc_data};
    if (dsc_valid === 1'b1 && !taken) begin
      next_valid = 1'b1;
    end else if (descriptor_run && descriptor_taken < descriptor_count && permitted) begin
      next_valid = 1'b1;
      next_word = descriptor_mem[descriptor_taken + 1][32:0];
    end else begin
      next_valid = 1'b0;
    end

    @(posedge clk);
    #(clk_period * 0.2);
    if (!random_inputs) begin
      dsc_valid = next_valid;
      {dsc_last, dsc_data} = next_word;
    end
  end

  // result sink and checker
  bit rst_n_fell = 1'b0;

  always @(negedge rst_n) rst_n_fell = 1'b1;

  always begin : result_sink
    logic [31:0] expected_word;
    logic        expected_last;
    logic [31:0] mask;
    int          record_index;
    bit          next_ready;

    @(negedge clk);
    if (result_restart != result_restart_seen) begin
      result_restart_seen = result_restart;
      result_taken = 0;
      result_word = 0;
      records_done = 0;
      record_mismatches = 0;
      result_holding = 1'b0;
      header_seen = 1'b0;
      foreach (stall_done[i])
        stall_done[i] = 0;
    end

    // header on offer, for the reduction time
    if (checks_armed && res_valid === 1'b1 && rst_n === 1'b1 && result_word == 0 && !header_seen) begin
      header_seen = 1'b1;
      header_cycle = clk_cycle;
    end
    if (rst_n !== 1'b1)
      header_seen = 1'b0;

    // a word on offer stays until taken
    if (checks_armed && result_holding && rst_n === 1'b1 && !rst_n_fell) begin
      if (res_valid !== 1'b1 || {res_last, res_data} !== result_held)
        fail($sformatf("result word %h (last %b) withdrawn or changed before it was taken",
                       result_held[31:0], result_held[32]));
    end
    rst_n_fell = 1'b0;
    result_holding = checks_armed && rst_n === 1'b1 && res_valid === 1'b1 && res_ready !== 1'b1;
    result_held = {res_last, res_data};

    if (checks_armed && res_valid === 1'b1 && res_ready === 1'b1 && rst_n === 1'b1) begin
      progress = progress + 1;
      record_index = records_done;
      if (result_taken + 1 < EXPECTED_DEPTH)
        result_mem[result_taken + 1] = res_data;
      if (result_taken >= result_limit) begin
        fail($sformatf("unexpected result word %h (last %b) after %0d words", res_data, res_last,
                       result_taken));
      end else begin
        expected_word = expected_mem[result_taken + 1][31:0];
        expected_last = expected_mem[result_taken + 1][32];
        mask = expected_last ? 32'hFFFF_FFC7 : 32'hFFFF_FFFF;
        if (result_either) begin
          received_mem[result_taken + 1] = {res_last, res_data};
        end else if (((res_data ^ expected_word) & mask) !== 32'h0 || res_last !== expected_last) begin
          record_mismatches = record_mismatches + 1;
          fail($sformatf("record %0d word %0d: got %h last %b, expected %h last %b, compared under mask %h",
                         record_index, result_word, res_data, res_last, expected_word,
                         expected_last, mask));
        end
        if (expected_last) begin
          if (record_mismatches > 0)
            $display("case %s record %0d: %0d of %0d words differ", case_name, record_index,
                     record_mismatches, result_word + 1);
          record_mismatches = 0;
          if (record_index < RECORD_DEPTH) begin
            record_flags[record_index] = res_data[5:3];
            record_unit_eq[record_index] = res_data[7];
            record_span[record_index] = header_seen ? clk_cycle + 1 - header_cycle : 0;
          end
          header_seen = 1'b0;
          records_done = records_done + 1;
          result_word = 0;
        end else begin
          result_word = result_word + 1;
        end
      end
      result_taken = result_taken + 1;
    end

    // ready pattern
    result_random = next_random(result_random);
    next_ready = 1'b1;
    if (result_mode == MODE_GAPS) begin
      if (result_stall > 0) begin
        result_stall = result_stall - 1;
        next_ready = 1'b0;
      end else if (result_random[7:0] < 8) begin
        result_stall = 1 + int'(result_random[15:9]);
        next_ready = 1'b0;
      end else begin
        next_ready = result_random[17:16] != 2'b00;
      end
    end
    if (result_hold_last && result_taken + 1 == result_limit)
      next_ready = 1'b0;
    foreach (stall_word[i])
      if (result_taken == stall_word[i] && stall_done[i] < stall_length[i]) begin
        next_ready = 1'b0;
        if (res_valid === 1'b1 && rst_n === 1'b1)
          stall_done[i] = stall_done[i] + 1;
      end

    @(posedge clk);
    #(clk_period * 0.2);
    if (!random_inputs) begin
      res_ready = next_ready;
    end
  end

  // ready and valid outputs around resets
  always @(posedge clk) begin : release_count
    if (rst_n !== 1'b1)
      edges_after_release = 0;
    else if (edges_after_release < 1000)
      edges_after_release = edges_after_release + 1;
  end

  always @(negedge clk) begin : reset_watch
    int next_edge;

    next_edge = edges_after_release + 1;
    if (rst_n !== 1'b1)
      ready_delay = -1;
    if (checks_armed) begin
      if (rst_n !== 1'b1) begin
        if (smp_ready !== 1'b0 || dsc_ready !== 1'b0 || res_valid !== 1'b0)
          fail("smp_ready, dsc_ready and res_valid must be low while rst_n is asserted");
      end else begin
        if ($isunknown({smp_ready, dsc_ready, res_valid}))
          fail("smp_ready, dsc_ready or res_valid unknown");
        if (res_valid === 1'b1 && $isunknown({res_last, res_data}))
          fail("res_data or res_last unknown while res_valid is high");
        if (next_edge <= 2 && (smp_ready !== 1'b0 || dsc_ready !== 1'b0 || res_valid !== 1'b0))
          fail($sformatf("ready or res_valid high at clk edge %0d after rst_n release", next_edge));
        if (ready_delay < 0 && smp_ready === 1'b1)
          ready_delay = next_edge;
        if (engine_stopped && (smp_ready !== 1'b0 || dsc_ready !== 1'b0))
          fail("smp_ready or dsc_ready high while the engine is disabled");
        if (engine_held && (smp_ready !== 1'b0 || dsc_ready !== 1'b0)) begin
          fail("smp_ready or dsc_ready high while the enable waits for the aborted record");
          engine_held = 1'b0;
        end
        if (ready_pair_watch && smp_ready !== dsc_ready) begin
          fail("smp_ready and dsc_ready fell at different clk edges when the engine stopped");
          ready_pair_watch = 1'b0;
        end
        if (ready_rise_watch && (smp_ready === 1'b1 || dsc_ready === 1'b1)) begin
          if (smp_ready !== dsc_ready)
            fail("smp_ready and dsc_ready rose at different clk edges after the enable");
          ready_rise_watch = 1'b0;
        end
      end
    end
  end

  // apb master, reset with the bank
  bit presetn_fell = 1'b0;

  always @(negedge presetn) presetn_fell = 1'b1;

  task automatic apb_transfer(input bit writing, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output bit aborted,
                              output int waits);
    bit   done;
    logic ready;

    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    waits = 0;
    done = 1'b0;
    presetn_fell = 1'b0;

    @(posedge pclk);
    #(pclk_period * 0.2);
    if (presetn !== 1'b1 || presetn_fell) begin
      aborted = 1'b1;
      done = 1'b1;
    end else begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = writing;
      apb_paddr = address;
      apb_pwdata = wdata;
      @(posedge pclk);
      #(pclk_period * 0.2);
      if (presetn !== 1'b1 || presetn_fell) begin
        aborted = 1'b1;
        done = 1'b1;
      end else begin
        apb_penable = 1'b1;
      end
    end

    while (!done) begin
      @(negedge pclk);
      ready = apb_pready;
      rdata = apb_prdata;
      error = apb_pslverr;
      @(posedge pclk);
      #(pclk_period * 0.2);
      if (presetn !== 1'b1 || presetn_fell) begin
        aborted = 1'b1;
        done = 1'b1;
      end else if (ready === 1'b1) begin
        if ($isunknown(error) || (!writing && $isunknown(rdata)))
          fail($sformatf("APB %s %h: pslverr or prdata unknown", writing ? "write" : "read", address));
        done = 1'b1;
      end else begin
        if (ready !== 1'b0)
          fail($sformatf("APB access %h: pready unknown", address));
        waits = waits + 1;
        if (waits > 400) begin
          fail($sformatf("APB access %h never completed", address));
          done = 1'b1;
        end
      end
    end

    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    progress = progress + 1;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit error_expected);
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    int          waits;

    apb_transfer(1'b1, address, data, rdata, error, aborted, waits);
    if (aborted)
      fail($sformatf("APB write %h aborted by presetn", address));
    else if (error !== error_expected)
      fail($sformatf("APB write %h = %h: pslverr %b, expected %b", address, data, error, error_expected));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit error_expected);
    logic error;
    bit   aborted;
    int   waits;

    apb_transfer(1'b0, address, '0, data, error, aborted, waits);
    if (aborted)
      fail($sformatf("APB read %h aborted by presetn", address));
    else if (error !== error_expected)
      fail($sformatf("APB read %h: pslverr %b, expected %b", address, error, error_expected));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input bit error_expected);
    logic [31:0] data;

    apb_read(address, data, error_expected);
    if (data !== expected)
      fail($sformatf("APB read %h: got %h, expected %h", address, data, expected));
  endtask

  task automatic wait_busy(input bit level);
    logic [31:0] status;
    int          reads;

    reads = 0;
    do begin
      apb_read(ADDR_STATUS, status, 1'b0);
      reads = reads + 1;
    end while (status[0] !== level && reads < 60);
    if (status[0] !== level)
      fail($sformatf("STATUS.busy never became %b", level));
  endtask

  // the reset synchronizers first fill with ones, because from a power-up state that holds them
  // at 0 the assertion would be no edge on the internal reset nets and gated flops would keep
  // their random contents
  task automatic power_up();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    repeat (4) @(posedge pclk);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge clk);
    checks_armed = 1'b1;
    repeat (RESET_CLK_CYCLES + 2) @(posedge clk);
    #(clk_period * 0.41);
    presetn = 1'b1;
    #(clk_period * 0.13);
    rst_n = 1'b1;
    repeat (6) @(posedge pclk);
  endtask

  // rst_n alone for the minimum time, streams start over with it
  task automatic pulse_rst_n(input real fraction);
    @(posedge clk);
    #(clk_period * fraction);
    rst_n = 1'b0;
    sample_restart = sample_restart + 1;
    descriptor_restart = descriptor_restart + 1;
    result_restart = result_restart + 1;
    #0.5;
    if (res_valid !== 1'b0)
      fail("res_valid did not fall at once with rst_n");
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    #(clk_period * fraction);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn(input real fraction);
    @(posedge pclk);
    #(pclk_period * fraction);
    presetn = 1'b0;
    #(RESET_PCLK_NS);
    presetn = 1'b1;
  endtask

  // case files
  function automatic bit file_exists(input string path);
    int fd;

    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;

    case_name = name;
    folder = {"tests/cases/", name, "/"};
    if (!file_exists({folder, "samples.hex"}) || !file_exists({folder, "descriptors.hex"})
        || !file_exists({folder, "expected.hex"}) || !file_exists({folder, "config.hex"})) begin
      fail({"case files missing in ", folder});
      finish_run();
    end
    $readmemh({folder, "config.hex"}, config_mem);
    $readmemh({folder, "samples.hex"}, sample_mem);
    $readmemh({folder, "descriptors.hex"}, descriptor_mem);
    $readmemh({folder, "expected.hex"}, expected_mem);
    config_count = int'(config_mem[0]);
    sample_count = int'(sample_mem[0]);
    descriptor_count = int'(descriptor_mem[0]);
    expected_count = int'(expected_mem[0]);
    if (config_count > 63 || sample_count >= SAMPLE_DEPTH || descriptor_count >= DESCRIPTOR_DEPTH
        || expected_count >= EXPECTED_DEPTH || expected_count == 0) begin
      fail($sformatf("case %s does not fit the bench memories", name));
      finish_run();
    end
    index_case();
    $display("case %s: %0d samples, %0d processed symbols, %0d descriptors, %0d records, %0d result words",
             name, sample_count, processed_starts, descriptor_total, record_count, expected_count);
  endtask

  // records, descriptors and processed symbol starts of the loaded case
  task automatic index_case();
    bit counting;

    record_count = 0;
    for (int i = 1; i <= expected_count; i++)
      if (expected_mem[i][32])
        record_count = record_count + 1;
    descriptor_total = 0;
    for (int i = 1; i <= descriptor_count; i++)
      if (i == 1 || descriptor_mem[i - 1][32]) begin
        if (descriptor_total < 2048)
          descriptor_start[descriptor_total] = i;
        descriptor_total = descriptor_total + 1;
      end
    processed_starts = 0;
    counting = 1'b0;
    for (int i = 1; i <= sample_count; i++) begin
      if (sample_mem[i][33:32] == 2'b11)
        counting = 1'b1;
      if (counting && sample_mem[i][32])
        processed_starts = processed_starts + 1;
    end
  endtask

  task automatic load_twiddles();
    string path;

    path = "tests/cases/twiddle.hex";
    if (!file_exists(path)) begin
      fail({"missing ", path});
      finish_run();
    end
    $readmemh(path, twiddle_mem);
    if (twiddle_mem[0] !== 32'd128)
      fail($sformatf("twiddle table holds %0d entries, expected 128", twiddle_mem[0]));
    apb_write(ADDR_TWIDDLE_ADDR, 32'h0, 1'b0);
    for (int i = 1; i <= 128; i++)
      apb_write(ADDR_TWIDDLE_DATA, twiddle_mem[i], 1'b0);
  endtask

  task automatic write_twiddle_word(input int word, input logic [31:0] low, input logic [31:0] high);
    apb_write(ADDR_TWIDDLE_ADDR, word, 1'b0);
    apb_write(ADDR_TWIDDLE_DATA, low, 1'b0);
    apb_write(ADDR_TWIDDLE_DATA, high, 1'b0);
  endtask

  // registers that a case leaves out keep their reset values
  task automatic configure();
    apb_write(ADDR_CONFIG, 32'h0, 1'b0);
    apb_write(ADDR_FIRST_SC, 32'h0, 1'b0);
    apb_write(ADDR_CP_LENGTH, 32'h0000_2C24, 1'b0);
    apb_write(ADDR_GAIN_INIT, 32'h000E_4000, 1'b0);
    for (int i = 1; i <= config_count; i++)
      apb_write(config_mem[i][43:32], config_mem[i][31:0], 1'b0);
  endtask

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    case (address & 12'hFFC)
      ADDR_CTRL:         return 32'h0000_0001;
      ADDR_CONFIG:       return 32'h1FFF_FFFF;
      ADDR_FIRST_SC:     return 32'h0000_01FF;
      ADDR_CP_LENGTH:    return 32'h0000_3F3F;
      ADDR_GAIN_INIT:    return 32'h001F_7FFF;
      ADDR_TWIDDLE_ADDR: return 32'h0000_003F;
      default:           return 32'h0000_0000;
    endcase
  endfunction

  task automatic check_configuration();
    for (int i = 1; i <= config_count; i++)
      apb_check(config_mem[i][43:32], config_mem[i][31:0] & field_mask(config_mem[i][43:32]), 1'b0);
  endtask

  // streams
  task automatic restart_streams(input int samples_mode, input int descriptors_mode, input int results_mode);
    sample_mode <= samples_mode;
    descriptor_mode <= descriptors_mode;
    result_mode <= results_mode;
    sample_restart <= sample_restart + 1;
    descriptor_restart <= descriptor_restart + 1;
    result_restart <= result_restart + 1;
    result_limit <= expected_count;
    sample_run <= 1'b1;
    descriptor_run <= 1'b1;
    @(posedge clk);
    @(posedge clk);
  endtask

  // both ready outputs rise at one clk edge, whatever the streams offer
  task automatic enable_engine();
    engine_stopped <= 1'b0;
    ready_rise_watch = rst_n === 1'b1 && smp_ready === 1'b0 && dsc_ready === 1'b0;
    apb_write(ADDR_CTRL, 32'h1, 1'b0);
  endtask

  // with both streams idle, both ready outputs follow the enable at one clk edge
  task automatic disable_engine();
    ready_pair_watch = rst_n === 1'b1 && smp_ready === 1'b1 && dsc_ready === 1'b1
                       && smp_valid !== 1'b1 && dsc_valid !== 1'b1;
    ready_rise_watch = 1'b0;
    apb_write(ADDR_CTRL, 32'h0, 1'b0);
    wait_busy(1'b0);
    repeat (8) @(posedge clk);
    ready_pair_watch = 1'b0;
    engine_stopped <= 1'b1;
  endtask

  task automatic wait_results();
    while (result_taken < expected_count)
      @(posedge clk);
    repeat (256) @(posedge clk);
  endtask

  task automatic check_consumed();
    if (sample_taken != sample_count)
      fail($sformatf("case %s: %0d of %0d samples accepted", case_name, sample_taken, sample_count));
    if (descriptor_taken != descriptor_count)
      fail($sformatf("case %s: %0d of %0d descriptor words accepted", case_name, descriptor_taken,
                     descriptor_count));
    if (records_done != record_count)
      fail($sformatf("case %s: %0d of %0d records", case_name, records_done, record_count));
    check_unit_equalizer();
  endtask

  // summary 1 bit 7 on the first record after an enable or rst_n, and after an aborted record
  task automatic check_unit_equalizer();
    logic expected;

    for (int r = 0; r < records_done && r < RECORD_DEPTH; r++) begin
      expected = r == 0 || record_flags[r - 1][FLAG_ABORTED] === 1'b1;
      if (record_unit_eq[r] !== expected)
        fail($sformatf("case %s record %0d: unit equalizer bit %b, expected %b", case_name, r,
                       record_unit_eq[r], expected));
    end
  endtask

  task automatic clear_stalls();
    foreach (stall_word[i]) begin
      stall_word[i] = -1;
      stall_length[i] = 0;
      stall_done[i] = 0;
    end
  endtask

  // summary 1 bits 5:3 where the scenario fixes them, -1 leaves one open
  task automatic check_flags(input int late, input int full, input int aborted);
    int settings [3];

    settings = '{late, full, aborted};
    for (int r = 0; r < records_done && r < RECORD_DEPTH; r++)
      for (int f = 0; f < 3; f++)
        if (settings[f] >= 0 && record_flags[r][f] !== settings[f][0])
          fail($sformatf("case %s record %0d: summary 1 bit %0d is %b, expected %0d", case_name, r,
                         f + 3, record_flags[r][f], settings[f]));
  endtask

  // hold the final word of a case until no counter copy can be in flight, so that the copy of the
  // new SLOT_COUNT starts at once and lands within about 90 ns of the word being taken
  task automatic time_slot_count();
    wait (result_taken + 1 == result_limit && res_valid === 1'b1);
    repeat (COPY_IDLE_CYCLES) @(posedge clk);
    result_hold_last <= 1'b0;
    while (result_taken < result_limit)
      @(negedge clk);
    #(COPY_WAIT_NS);
    apb_check(ADDR_SLOT_COUNT, record_count, 1'b0);
  endtask

  // a whole case from enable to its last record
  task automatic run_case(input string name, input int samples_mode, input int descriptors_mode,
                          input int results_mode);
    load_case(name);
    configure();
    restart_streams(samples_mode, descriptors_mode, results_mode);
    enable_engine();
    wait_results();
    check_consumed();
  endtask

  task automatic start_fresh();
    power_up();
    load_twiddles();
  endtask

  // EVM of the points sent
  function automatic real code_percent(input logic [15:0] code);
    if (code == 16'h0000)
      return 0.0;
    return 100.0 * $sqrt(real'(1024 + int'(code[9:0])) * $pow(2.0, real'(int'(code[15:10]) - 58)));
  endfunction

  task automatic load_sent_evm();
    string path;

    path = {"tests/cases/", case_name, "/sent_evm.hex"};
    sent_count = 0;
    if (!file_exists(path)) begin
      fail({"missing ", path});
      return;
    end
    $readmemh(path, sent_mem);
    sent_count = int'(sent_mem[0]);
    if (sent_count == 0 || sent_count >= EXPECTED_DEPTH)
      fail($sformatf("case %s: %s holds %0d entries", case_name, path, sent_count));
  endtask

  // the floor at the case's own level, in thousandths of a percent, where the case gives one
  task automatic load_floor();
    string path;

    path = {"tests/cases/", case_name, "/floor.hex"};
    sent_floor = FFT_FLOOR;
    if (!file_exists(path))
      return;
    $readmemh(path, floor_mem);
    if (floor_mem[0] != 36'd1 || floor_mem[1] == 36'd0)
      fail($sformatf("case %s: %s does not hold one floor", case_name, path));
    else
      sent_floor = real'(floor_mem[1]) / 1000.0;
  endtask

  function automatic int first_sc_written();
    for (int i = 1; i <= config_count; i++)
      if (config_mem[i][43:32] == ADDR_FIRST_SC)
        return int'(config_mem[i][8:0]);
    return 0;
  endfunction

  // a mark must equal the mark of the points sent
  task automatic check_sent_code(input int record, input string place, input string window,
                                 input logic [15:0] got, input logic [15:0] sent,
                                 input real low, input real high, input bit shown,
                                 inout int checked, inout int misses);
    real got_percent;
    bit  missed;

    if (sent == 16'hFFFF && got == 16'hFFFF)
      return;
    checked = checked + 1;
    got_percent = code_percent(got);
    if (sent >= 16'hFC00 || got >= 16'hFC00)
      missed = got != sent;
    else
      missed = got_percent < low || got_percent > high;
    if (!missed)
      return;
    misses = misses + 1;
    sent_misses = sent_misses + 1;
    failures = failures + 1;
    if (shown || misses <= SHOWN_EVM_FAILS)
      $display("BENCH FAIL case %s slot %0d %s window %s: code %h (%0.2f%%) outside %0.2f%% to %0.2f%%, points sent %h (%0.2f%%)",
               case_name, record, place, window, got, got_percent, low, high, sent, code_percent(sent));
  endtask

  // records after the training record, with the floor of the FFT in quadrature
  task automatic check_sent_evm();
    int          sent_at;
    int          got_at;
    int          count;
    int          bin0;
    int          checked;
    int          misses;
    int          slots;
    logic [31:0] sent_word;
    logic [31:0] got_word;
    real         sent_percent;
    real         low;
    real         high;
    real         extra;
    real         floor_squared;

    floor_squared = sent_floor * sent_floor;
    checked = 0;
    misses = 0;
    slots = 0;
    bin0 = (512 - first_sc_written()) % 512;
    sent_at = 1;
    got_at = 1;
    for (int record = 0; sent_at <= sent_count; record++) begin
      sent_word = sent_mem[sent_at][31:0];
      count = int'(sent_word[8:0]);
      if (record >= records_done) begin
        fail($sformatf("case %s slot %0d: no record to hold to the points sent", case_name, record));
        break;
      end
      got_word = result_mem[got_at];
      if (got_word[31:24] != 8'hE5 || got_word[8:0] != sent_word[8:0]) begin
        fail($sformatf("case %s slot %0d: header %h against %h of the points sent", case_name, record,
                       got_word, sent_word));
        break;
      end
      if (record > 0) begin
        for (int j = 0; j < count; j++)
          for (int w = 0; w < 2; w++) begin
            sent_word = sent_mem[sent_at + 1 + j][31:0];
            got_word = result_mem[got_at + 1 + j];
            sent_percent = code_percent(w == 1 ? sent_word[31:16] : sent_word[15:0]);
            extra = j == bin0 ? BIN0_ALLOWANCE * BIN0_ALLOWANCE : 0.0;
            high = $sqrt((sent_percent + sent_floor) * (sent_percent + sent_floor) + 2.0 * floor_squared + extra);
            low = (sent_percent - sent_floor) * (sent_percent - sent_floor) - 2.0 * floor_squared;
            low = low > 0.0 ? $sqrt(low) : 0.0;
            if (low < sent_percent / 2.0)
              low = sent_percent / 2.0;
            if (sent_ratio) begin
              low = RATIO_LOW * $sqrt(sent_percent * sent_percent + floor_squared + extra);
              high = RATIO_HIGH * $sqrt(sent_percent * sent_percent + floor_squared + extra);
            end
            check_sent_code(record, $sformatf("subcarrier %0d", j), w == 1 ? "B" : "A",
                            w == 1 ? got_word[31:16] : got_word[15:0],
                            w == 1 ? sent_word[31:16] : sent_word[15:0], low, high, 1'b0, checked, misses);
          end
        for (int w = 0; w < 2; w++) begin
          sent_word = sent_mem[sent_at + 1 + count][31:0];
          got_word = result_mem[got_at + 1 + count];
          sent_percent = code_percent(w == 1 ? sent_word[31:16] : sent_word[15:0]);
          high = $sqrt(sent_percent * sent_percent + 2.0 * floor_squared);
          low = sent_percent * sent_percent - floor_squared / 2.0;
          low = low > 0.0 ? $sqrt(low) : 0.0;
          if (sent_ratio) begin
            low = RATIO_LOW * $sqrt(sent_percent * sent_percent + floor_squared);
            high = RATIO_HIGH * $sqrt(sent_percent * sent_percent + floor_squared);
          end
          check_sent_code(record, "summary 0", w == 1 ? "B" : "A", w == 1 ? got_word[31:16] : got_word[15:0],
                          w == 1 ? sent_word[31:16] : sent_word[15:0], low, high, 1'b1, slots, misses);
        end
      end
      sent_at = sent_at + count + 2;
      got_at = got_at + count + 3;
    end
    $display("case %s: %0d trace codes and %0d slot codes held to the EVM of the points sent, %0d outside their bounds",
             case_name, checked, slots, misses);
    if (checked == 0 || slots == 0)
      fail($sformatf("case %s: no code held to the EVM of the points sent", case_name));
  endtask

  // runs
  task automatic test_workload();
    bit     full_seen;
    longint reduction_max;

    start_fresh();
    run_case("nr_workload", MODE_FULL, MODE_FULL, MODE_FULL);
    check_flags(0, -1, 0);
    full_seen = 1'b0;
    for (int r = 0; r < records_done; r++)
      full_seen = full_seen | record_flags[r][FLAG_FULL];
    if (!full_seen)
      fail("no record reports capture full although a sample is offered every cycle");
    if (symbol_starts < 17) begin
      fail($sformatf("only %0d processed symbol starts, too few for the path figure", symbol_starts));
    end else begin
      $display("FIGURE path_cycles %0d", path_interval_max);
      if (path_interval_max > PATH_LIMIT)
        fail($sformatf("symbol starts %0d clk cycles apart after the first slot, limit %0d",
                       path_interval_max, PATH_LIMIT));
    end

    // header on offer to the second summary word taken, with res_ready held high
    reduction_max = 0;
    for (int r = 0; r < records_done; r++) begin
      $display("record %0d: %0d clk cycles from header to last word", r, record_span[r]);
      if (record_span[r] > reduction_max)
        reduction_max = record_span[r];
    end
    if (reduction_max == 0) begin
      fail("no record timed for the reduction figure");
    end else begin
      $display("FIGURE reduction_cycles %0d", reduction_max);
      if (reduction_max > SYMBOL_CYCLES)
        fail($sformatf("a record took %0d clk cycles from header to last word, more than a symbol time of %0d",
                       reduction_max, SYMBOL_CYCLES));
    end
  endtask

  // narrow symbols back to back, at the largest paths of the start search
  task automatic test_narrow_stream();
    string       names [];
    bit          full_seen;
    longint      narrow_max;
    logic [31:0] data;

    names = '{"narrow_workload", "narrow_few_blocks"};
    narrow_max = 0;
    start_fresh();
    foreach (names[n]) begin
      run_case(names[n], MODE_FULL, MODE_FULL, MODE_FULL);
      check_flags(0, -1, 0);

      // the block's own longest path, over every symbol of the case
      repeat (20) @(posedge pclk);
      apb_read(ADDR_PATH_CYCLES, data, 1'b0);
      $display("case %s: PATH_CYCLES %0d", names[n], data);
      if (data <= 2560 || data > PATH_LIMIT)
        fail($sformatf("case %s: PATH_CYCLES %0d, expected above 2560 and at most %0d", names[n], data,
                       PATH_LIMIT));

      full_seen = 1'b0;
      for (int r = 0; r < records_done; r++)
        full_seen = full_seen | record_flags[r][FLAG_FULL];
      if (!full_seen)
        fail({"case ", names[n], ": no record reports capture full although a sample is offered every cycle"});
      if (symbol_starts < 17) begin
        fail($sformatf("case %s: only %0d processed symbol starts, too few for the path figure", names[n],
                       symbol_starts));
      end else begin
        $display("case %s: symbol starts at most %0d clk cycles apart after the first slot", names[n],
                 path_interval_max);
        if (path_interval_max > narrow_max)
          narrow_max = path_interval_max;
      end
      disable_engine();
    end

    if (narrow_max > 0) begin
      $display("FIGURE narrow_path_cycles %0d", narrow_max);
      if (narrow_max > PATH_LIMIT)
        fail($sformatf("narrow symbol starts %0d clk cycles apart after the first slot, limit %0d",
                       narrow_max, PATH_LIMIT));
    end
  endtask

  task automatic test_lte();
    start_fresh();
    load_case("lte_slot");
    configure();
    restart_streams(MODE_RATE, MODE_FULL, MODE_FULL);
    enable_engine();
    rewrite_configuration();
    wait_results();
    check_consumed();
    check_flags(0, 0, 0);
  endtask

  task automatic test_single(input string name);
    start_fresh();
    run_case(name, MODE_FULL, MODE_FULL, MODE_FULL);
    check_flags(0, -1, 0);
  endtask

  // the engine captured the configuration at its start, so a running case must not see new values
  // in the registers. the values are valid, differ from those of every case, and read back as written
  task automatic rewrite_configuration();
    logic [11:0] addresses [4];
    logic [31:0] values [4];

    addresses = '{ADDR_CONFIG, ADDR_FIRST_SC, ADDR_CP_LENGTH, ADDR_GAIN_INIT};
    values = '{32'h0C78_0500, 32'h0000_0100, 32'h0000_2A22, 32'h000D_6000};
    wait_busy(1'b1);
    foreach (addresses[a]) begin
      for (int i = 1; i <= config_count; i++)
        if (config_mem[i][43:32] == addresses[a] && config_mem[i][31:0] == values[a])
          fail($sformatf("case %s already holds %h at %h", case_name, values[a], addresses[a]));
      apb_write(addresses[a], values[a], 1'b0);
    end
    foreach (addresses[a])
      apb_check(addresses[a], values[a], 1'b0);
    if (sample_taken >= sample_count || result_taken > 0)
      fail("the configuration was written after the case had been taken in, so the check is void");
  endtask

  task automatic test_windows();
    start_fresh();
    load_case("windows_r1");
    configure();
    restart_streams(MODE_FULL, MODE_FULL, MODE_FULL);
    enable_engine();
    rewrite_configuration();
    wait_results();
    check_consumed();
    check_flags(0, -1, 0);
  endtask

  // reference blocks that a descriptor leaves without a word read all signs positive. the case runs
  // again behind one dropped descriptor that gives those blocks the word 0xFFFFFF, so that a store
  // that kept signs across a header would decide their references with all signs negative
  task automatic test_alloc();
    localparam logic [31:0] ALL_NEGATIVE = 32'h00FF_FFFF;
    logic [35:0] dropped [0:31];
    logic [24:0] targets;
    logic [24:0] worded;
    logic [3:0]  code;
    int          rb_count;
    int          first;
    int          words;
    int          references;
    int          dropped_words;
    int          count;

    start_fresh();
    run_case("alloc_r2", MODE_FULL, MODE_FULL, MODE_FULL);
    check_flags(0, -1, 0);
    disable_engine();

    // reference blocks without a word, and whether an earlier descriptor gave them one
    load_case("alloc_r2");
    rb_count = 25;
    for (int i = 1; i <= config_count; i++)
      if (config_mem[i][43:32] == ADDR_CONFIG && config_mem[i][28:24] < 25)
        rb_count = config_mem[i][28:24];
    targets = '0;
    worded = '0;
    for (int d = 0; d < descriptor_total && d < 2048; d++) begin
      first = descriptor_start[d];
      words = 1;
      while (!descriptor_mem[first + words - 1][32])
        words = words + 1;
      references = 0;
      for (int r = 0; r < rb_count; r++) begin
        code = words > 1 + r / 8 ? descriptor_mem[first + 1 + r / 8][4 * (r % 8) +: 4] : 4'd0;
        if (code == 4'd5) begin
          if (references < words - 5)
            worded[r] = 1'b1;
          else if (!worded[r])
            targets[r] = 1'b1;
          references = references + 1;
        end
      end
    end
    if (targets == '0) begin
      fail($sformatf("case %s has no reference block without a word, so stale signs cannot show",
                     case_name));
      return;
    end

    // symbol 3, not first in slot, codes in words 1 to 4, then the words of the target blocks
    dropped[1] = {4'b0000, 32'h0000_0003};
    for (int w = 2; w <= 5; w++)
      dropped[w] = '0;
    dropped_words = 5;
    for (int r = 0; r < 25; r++)
      if (targets[r]) begin
        dropped[2 + r / 8][4 * (r % 8) +: 4] = 4'd5;
        dropped_words = dropped_words + 1;
        dropped[dropped_words] = {4'b0000, ALL_NEGATIVE};
      end
    dropped[dropped_words][32] = 1'b1;
    $display("descriptor of %0d words ahead of the case gives all-negative signs to blocks %b", dropped_words,
             targets);

    $readmemh({"tests/cases/", case_name, "/descriptors.hex"}, descriptor_mem, dropped_words);
    count = int'(descriptor_mem[dropped_words]);
    for (int i = 1; i <= dropped_words; i++)
      descriptor_mem[i] = dropped[i];
    descriptor_count = dropped_words + count;
    index_case();
    configure();
    restart_streams(MODE_FULL, MODE_FULL, MODE_FULL);
    enable_engine();
    wait_results();
    check_consumed();
    check_flags(0, -1, 0);
  endtask

  // once the stalled reduction holds the sums, the engine stops and the capture ring stays full
  task automatic watch_stall(input int index, input int quiet);
    int taken_at_start;
    int taken_at_mark;

    while (stall_done[index] == 0)
      @(posedge clk);
    taken_at_start = sample_taken;
    while (stall_done[index] < stall_length[index] - quiet)
      @(posedge clk);
    taken_at_mark = sample_taken;
    while (stall_done[index] < stall_length[index])
      @(posedge clk);
    $display("stall before word %0d: %0d clk cycles, %0d samples accepted, %0d in its last %0d cycles",
             stall_word[index], stall_length[index], sample_taken - taken_at_start,
             sample_taken - taken_at_mark, quiet);
    if (taken_at_mark >= sample_count)
      fail($sformatf("stall before word %0d: the sample stream ended before the engine could stop",
                     stall_word[index]));
    else if (sample_taken != taken_at_mark)
      fail($sformatf("stall before word %0d: %0d samples accepted in the last %0d cycles of the stall",
                     stall_word[index], sample_taken - taken_at_mark, quiet));
  endtask

  task automatic test_backpressure();
    logic [31:0] data;
    int          slot_symbols;
    int          held;
    int          first_record_words;

    start_fresh();
    load_case("alloc_r2");

    // hold back a descriptor in the middle of the first slot, for more than two symbol times,
    // because dsc_ready is high while the store still holds the descriptor before
    slot_symbols = 0;
    for (int d = 0; d < descriptor_total && d < 2048; d++) begin
      slot_symbols = slot_symbols + 1;
      if (descriptor_mem[descriptor_start[d]][5])
        break;
    end
    held = slot_symbols > 4 ? 3 : slot_symbols - 1;
    if (held >= 1) begin
      descriptor_hold_word <= descriptor_start[held];
      descriptor_hold_cycles <= 10000;
    end

    // record 0 held at its header and in the middle of its trace words. a running engine takes
    // samples at least once a symbol time, so a longer quiet spell shows that it has stopped
    first_record_words = expected_mem[1][8:0] + 3;
    stall_word[0] = 0;
    stall_length[0] = 6000;
    stall_word[1] = first_record_words / 2;
    stall_length[1] = 5000;

    configure();
    restart_streams(MODE_GAPS, MODE_GAPS, MODE_GAPS);
    enable_engine();
    fork
      wait_results();
      watch_stall(0, 4500);
      watch_stall(1, 4500);
    join
    check_consumed();
    clear_stalls();
    if (held >= 1) begin
      check_flags(-1, -1, 0);
      if (record_flags[0][FLAG_LATE] !== 1'b1)
        fail($sformatf("descriptor %0d held back, but record 0 does not report descriptor late", held));
      for (int r = 1; r < records_done; r++)
        if (record_flags[r][FLAG_LATE] !== 1'b0)
          fail($sformatf("record %0d reports descriptor late", r));
      repeat (20) @(posedge pclk);
      apb_read(ADDR_LATE_COUNT, data, 1'b0);
      if (data < 1 || data > 2)
        fail($sformatf("LATE_COUNT %0d after one late descriptor", data));
    end else begin
      fail("case alloc_r2 has no second descriptor in its first slot to hold back");
    end
    descriptor_hold_word <= 0;
  endtask

  task automatic test_reset_clk();
    logic [31:0] status;
    logic [31:0] garbage_low;
    logic [31:0] garbage_high;
    int          mid_record;
    int          word;

    start_fresh();
    load_case("alloc_r2");
    configure();
    restart_streams(MODE_FULL, MODE_FULL, MODE_FULL);
    enable_engine();

    // first half of a twiddle pair while enabled is accepted
    word = 9;
    garbage_low = ~twiddle_mem[1 + 2 * word];
    garbage_high = ~twiddle_mem[2 + 2 * word];
    apb_write(ADDR_TWIDDLE_ADDR, word, 1'b0);
    apb_write(ADDR_TWIDDLE_DATA, garbage_low, 1'b0);

    // rst_n in the middle of the first record
    mid_record = (expected_mem[1][8:0] + 3) / 2;
    while (records_done == 0 && result_word < mid_record)
      @(posedge clk);
    if (sample_taken >= sample_count)
      fail("all samples were taken before the first record, so rst_n does not come in mid-traffic");

    fork
      pulse_rst_n(0.37);
      begin
        wait (rst_n === 1'b0);
        apb_write(ADDR_TWIDDLE_DATA, garbage_high, 1'b1);
        apb_read(ADDR_STATUS, status, 1'b0);
        if (status[1] !== 1'b1)
          fail($sformatf("STATUS %h during rst_n, bit 1 expected high", status));
      end
    join
    if (rst_n !== 1'b1)
      wait (rst_n === 1'b1);

    // an access in the first pclk cycle after release
    apb_check(ADDR_TWIDDLE_ADDR, word, 1'b0);
    apb_check(ADDR_CTRL, 32'h1, 1'b0);
    check_configuration();

    // the case again from its start, cut by rst_n early in its second slot, once the first slot
    // has released its equalizers
    while (records_done == 0)
      @(posedge clk);
    repeat (8000) @(posedge clk);
    if (records_done != 1 || sample_taken >= sample_count)
      fail($sformatf("second rst_n: %0d records and %0d of %0d samples, expected it in the second slot",
                     records_done, sample_taken, sample_count));
    if (ready_delay < 0 || ready_delay > 12)
      fail($sformatf("smp_ready came back %0d clk edges after rst_n release", ready_delay));
    else
      $display("smp_ready back %0d clk edges after rst_n release", ready_delay);
    pulse_rst_n(0.61);

    // and once more, from the unit equalizer
    wait_results();
    check_consumed();
    check_flags(0, -1, 0);
    apb_read(ADDR_STATUS, status, 1'b0);
    if (status[1:0] !== 2'b01)
      fail($sformatf("STATUS %h after the run, expected busy and the clk domain out of reset", status));
  endtask

  // the second half of a twiddle pair, and straight behind it a STATUS read whose setup edge is the
  // first pclk edge of a presetn, while the acknowledge is still high in the pclk domain
  task automatic status_in_presetn(input int word);
    logic [31:0] rdata;
    logic        ready;
    logic        error;
    int          waits;
    realtime     asserted;

    apb_write(ADDR_TWIDDLE_ADDR, word, 1'b0);
    apb_write(ADDR_TWIDDLE_DATA, twiddle_mem[1 + 2 * word], 1'b0);
    @(posedge pclk);
    #(pclk_period * 0.2);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDR_TWIDDLE_DATA;
    apb_pwdata = twiddle_mem[2 + 2 * word];
    @(posedge pclk);
    #(pclk_period * 0.2);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(negedge pclk);
      ready = apb_pready;
      error = apb_pslverr;
      @(posedge pclk);
      #(pclk_period * 0.2);
      waits = waits + 1;
    end while (ready !== 1'b1 && waits < 400);
    if (ready !== 1'b1 || error !== 1'b0)
      fail($sformatf("twiddle write of word %0d: pready %b, pslverr %b", word, ready, error));

    // setup of the read, then presetn before its edge: the access must wait
    // with pready low until the bank has left reset, then read the reset state
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_STATUS;
    #(pclk_period * 0.3);
    presetn = 1'b0;
    asserted = $realtime;
    @(posedge pclk);
    #(pclk_period * 0.2);
    apb_penable = 1'b1;
    waits = 0;
    // the read data of the waiting access is judged too, because presetn clears both ends of the
    // twiddle handshake at once and no state of the bank may show the pending write
    while ($realtime - asserted < RESET_PCLK_NS) begin
      @(negedge pclk);
      if (apb_pready !== 1'b0)
        fail($sformatf("STATUS read during presetn: pready %b while the bank is in reset", apb_pready));
      if (apb_prdata[3] !== 1'b0)
        fail($sformatf("STATUS read during presetn: read data %h shows a twiddle write pending", apb_prdata));
    end
    presetn = 1'b1;
    do begin
      @(negedge pclk);
      rdata = apb_prdata;
      ready = apb_pready;
      waits = waits + 1;
    end while (ready !== 1'b1 && waits < 20);
    @(posedge pclk);
    #(pclk_period * 0.2);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    progress = progress + 1;
    if (ready !== 1'b1 || rdata[3] !== 1'b0)
      fail($sformatf("STATUS read across presetn: pready %b after %0d cycles, data %h, twiddle write still pending",
                     ready, waits, rdata));
    repeat (6) @(posedge pclk);
  endtask

  task automatic test_reset_apb();
    logic [31:0] status;
    int          mid_record;
    int          first_record_words;

    start_fresh();
    status_in_presetn(12);
    load_case("alloc_r2");
    configure();
    restart_streams(MODE_FULL, MODE_FULL, MODE_FULL);
    enable_engine();

    first_record_words = expected_mem[1][8:0] + 3;
    mid_record = first_record_words / 2;
    while (records_done == 0 && result_word < mid_record)
      @(posedge clk);
    if (records_done != 0)
      fail("first record completed before presetn could be asserted");
    if (sample_taken >= sample_count)
      fail("all samples were taken before the first record, so presetn does not come in mid-traffic");

    // the record in progress is the last one
    result_limit <= first_record_words;
    fork
      pulse_presetn(0.43);
      begin
        wait (presetn === 1'b0);
        repeat (10) @(posedge clk);
        engine_stopped <= 1'b1;
      end
    join
    if (presetn !== 1'b1)
      wait (presetn === 1'b1);

    // the first access after release reads reset values
    apb_check(ADDR_CTRL, 32'h0, 1'b0);
    apb_check(ADDR_CONFIG, 32'h0, 1'b0);
    apb_check(ADDR_FIRST_SC, 32'h0, 1'b0);
    apb_check(ADDR_CP_LENGTH, 32'h0000_2C24, 1'b0);
    apb_check(ADDR_GAIN_INIT, 32'h000E_4000, 1'b0);
    apb_check(ADDR_TWIDDLE_ADDR, 32'h0, 1'b0);
    wait_busy(1'b0);

    while (records_done == 0)
      @(posedge clk);
    if (record_flags[0][FLAG_ABORTED] !== 1'b1)
      fail("record completed after presetn without the aborted flag");
    if (record_flags[0][FLAG_LATE] !== 1'b0)
      fail("record 0 reports descriptor late");
    repeat (3000) @(posedge clk);
    if (result_taken != first_record_words)
      fail($sformatf("%0d result words after presetn, expected %0d", result_taken, first_record_words));

    // enable again with a one-slot case
    disable_engine();
    run_case("windows_r1", MODE_FULL, MODE_FULL, MODE_FULL);
    check_flags(0, -1, 0);
  endtask

  // a reset at one point of a twiddle data write that crosses to clk
  int sweep_strict = 0;
  int sweep_errors = 0;
  int sweep_completed = 0;

  task automatic sweep_point(input bit use_presetn, input int step, input int word);
    logic [31:0] rdata;
    logic [31:0] status;
    logic        error;
    bit          aborted;
    int          waits;
    bit          strict;
    real         setup_edge;
    real         lead;

    apb_write(ADDR_TWIDDLE_ADDR, word, 1'b0);
    apb_write(ADDR_TWIDDLE_DATA, ~twiddle_mem[1 + 2 * word], 1'b0);

    // steps are clk cycles counted from about two before the setup edge seen by the block, and a
    // reset that comes less than a clk cycle after that edge leaves no time to take the request
    error = 1'b0;
    aborted = 1'b0;
    strict = 1'b0;
    fork
      apb_transfer(1'b1, ADDR_TWIDDLE_DATA, ~twiddle_mem[2 + 2 * word], rdata, error, aborted, waits);
      begin
        @(posedge pclk);
        setup_edge = $realtime + pclk_period;
        lead = pclk_period - 2.0 * clk_period;
        #(lead > 0.0 ? lead : 0.0);
        repeat (step) @(posedge clk);
        @(posedge clk);
        #(clk_period * 0.3);
        strict = $realtime < setup_edge + clk_period;
        if (use_presetn) begin
          presetn = 1'b0;
          #(RESET_PCLK_NS);
          presetn = 1'b1;
        end else begin
          rst_n = 1'b0;
          repeat (RESET_CLK_CYCLES + 1) @(posedge clk);
          #(clk_period * 0.3);
          rst_n = 1'b1;
        end
      end
    join
    repeat (12) @(posedge pclk);

    if (!use_presetn && strict && !aborted && error !== 1'b1)
      fail($sformatf("twiddle write cut by rst_n at step %0d ended without pslverr", step));
    if (use_presetn && strict && !aborted)
      fail($sformatf("twiddle write cut by presetn at step %0d completed", step));
    if (error === 1'b1)
      sweep_errors = sweep_errors + 1;
    if (!aborted && error !== 1'b1)
      sweep_completed = sweep_completed + 1;

    apb_read(ADDR_STATUS, status, 1'b0);
    if (status[3:1] !== 3'b000)
      fail($sformatf("STATUS %h after the reset at step %0d, pending or in reset", status, step));

    // undo a write that may have landed before the reset
    if (strict)
      sweep_strict = sweep_strict + 1;
    else
      write_twiddle_word(word, twiddle_mem[1 + 2 * word], twiddle_mem[2 + 2 * word]);
  endtask

  task automatic test_reset_both();
    real         fraction;
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    int          waits;
    int          steps;
    int          word;

    // random inputs from the power-up state
    checks_armed = 1'b0;
    random_inputs = 1'b1;
    repeat (150) begin
      @(posedge clk);
      #(clk_period * 0.3);
      sample_random = next_random(sample_random);
      descriptor_random = next_random(descriptor_random);
      result_random = next_random(result_random);
      smp_data = sample_random;
      smp_tag = descriptor_random[1:0];
      smp_valid = descriptor_random[2];
      dsc_data = descriptor_random;
      dsc_last = result_random[3];
      dsc_valid = result_random[4];
      res_ready = result_random[5];
      apb_psel = sample_random[7];
      apb_penable = sample_random[9];
      apb_pwrite = sample_random[11];
      apb_paddr = result_random[27:16];
      apb_pwdata = result_random ^ sample_random;
      scan_in = result_random[15:8];
    end

    // both resets together for the minimum time
    fraction = 0.25 + 0.5 * (result_random[3:0] / 16.0);
    @(posedge clk);
    #(clk_period * fraction);
    rst_n = 1'b0;
    presetn = 1'b0;
    smp_valid = 1'b0;
    dsc_valid = 1'b0;
    res_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    scan_in = '0;
    random_inputs = 1'b0;
    repeat (3) @(posedge clk);
    checks_armed = 1'b1;
    repeat (RESET_CLK_CYCLES - 3) @(posedge clk);
    #(clk_period * fraction);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);

    // normal start
    load_twiddles();
    run_case("single_c5", MODE_FULL, MODE_FULL, MODE_FULL);
    check_flags(0, -1, 0);
    disable_engine();

    // transfer time of one twiddle word
    apb_write(ADDR_TWIDDLE_ADDR, 32'd1, 1'b0);
    apb_write(ADDR_TWIDDLE_DATA, twiddle_mem[3], 1'b0);
    apb_transfer(1'b1, ADDR_TWIDDLE_DATA, twiddle_mem[4], rdata, error, aborted, waits);
    if (error !== 1'b0 || aborted)
      fail("twiddle write while disabled failed");
    steps = int'((waits + 2) * pclk_period / clk_period) + 4;
    $display("twiddle write takes %0d wait states, sweep of %0d steps a reset", waits, steps);

    // each reset alone in each cycle of the transfer
    word = 2;
    for (int step = 0; step < steps; step++) begin
      sweep_point(1'b0, step, word);
      word = word % 63 + 1;
    end
    for (int step = 0; step < steps; step++) begin
      sweep_point(1'b1, step, word);
      word = word % 63 + 1;
    end
    $display("sweep: %0d points, %0d strict, %0d ended with pslverr, %0d completed", 2 * steps,
             sweep_strict, sweep_errors, sweep_completed);

    // the table decides the next result
    run_case("single_c5", MODE_FULL, MODE_FULL, MODE_FULL);
    check_flags(0, -1, 0);
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [8];
    logic [31:0] patterns [4];
    logic [31:0] data;
    logic [31:0] status;

    start_fresh();

    // reset values
    apb_check(ADDR_CTRL, 32'h0, 1'b0);
    apb_check(ADDR_CONFIG, 32'h0, 1'b0);
    apb_check(ADDR_FIRST_SC, 32'h0, 1'b0);
    apb_check(ADDR_CP_LENGTH, 32'h0000_2C24, 1'b0);
    apb_check(ADDR_GAIN_INIT, 32'h000E_4000, 1'b0);
    apb_check(ADDR_TWIDDLE_ADDR, 32'h0, 1'b0);
    apb_check(ADDR_TWIDDLE_DATA, 32'h0, 1'b0);
    apb_check(ADDR_STATUS, 32'h0, 1'b0);
    apb_check(ADDR_SLOT_COUNT, 32'h0, 1'b0);
    apb_check(ADDR_LATE_COUNT, 32'h0, 1'b0);
    apb_check(ADDR_FULL_COUNT, 32'h0, 1'b0);
    apb_check(ADDR_PATH_CYCLES, 32'h0, 1'b0);

    // read-back of writable fields
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    foreach (patterns[p]) begin
      apb_write(ADDR_CONFIG, patterns[p], 1'b0);
      apb_write(ADDR_FIRST_SC, patterns[p], 1'b0);
      apb_write(ADDR_CP_LENGTH, patterns[p], 1'b0);
      apb_write(ADDR_GAIN_INIT, patterns[p], 1'b0);
      apb_write(ADDR_TWIDDLE_ADDR, patterns[p], 1'b0);
      apb_check(ADDR_CONFIG, patterns[p] & 32'h1FFF_FFFF, 1'b0);
      apb_check(ADDR_FIRST_SC, patterns[p] & 32'h0000_01FF, 1'b0);
      apb_check(ADDR_CP_LENGTH, patterns[p] & 32'h0000_3F3F, 1'b0);
      apb_check(ADDR_GAIN_INIT, patterns[p] & 32'h001F_7FFF, 1'b0);
      apb_check(ADDR_TWIDDLE_ADDR, patterns[p] & 32'h0000_003F, 1'b0);
    end
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE, 1'b0);
    apb_check(ADDR_CTRL, 32'h0, 1'b0);

    // address bits 1:0 are ignored
    apb_write(ADDR_CONFIG | 12'h3, 32'h0123_4567, 1'b0);
    apb_check(ADDR_CONFIG | 12'h1, 32'h0123_4567, 1'b0);
    apb_check(ADDR_CP_LENGTH | 12'h2, 32'h0000_3F3F & 32'h5A5A_5A5A, 1'b0);

    // read-only registers ignore writes
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0);
    apb_write(ADDR_SLOT_COUNT, 32'hFFFF_FFFF, 1'b0);
    apb_write(ADDR_LATE_COUNT, 32'hFFFF_FFFF, 1'b0);
    apb_write(ADDR_FULL_COUNT, 32'hFFFF_FFFF, 1'b0);
    apb_write(ADDR_PATH_CYCLES, 32'hFFFF_FFFF, 1'b0);
    apb_check(ADDR_STATUS, 32'h0, 1'b0);
    apb_check(ADDR_SLOT_COUNT, 32'h0, 1'b0);
    apb_check(ADDR_LATE_COUNT, 32'h0, 1'b0);
    apb_check(ADDR_FULL_COUNT, 32'h0, 1'b0);
    apb_check(ADDR_PATH_CYCLES, 32'h0, 1'b0);

    // unmapped addresses
    unmapped = '{12'h030, 12'h034, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    foreach (unmapped[u]) begin
      apb_check(unmapped[u], 32'h0, 1'b1);
      apb_write(unmapped[u], 32'hFFFF_FFFF, 1'b1);
    end
    apb_check(ADDR_CTRL, 32'h0, 1'b0);
    apb_check(ADDR_CONFIG, 32'h0123_4567, 1'b0);
    apb_check(ADDR_FIRST_SC, 32'h0000_005A, 1'b0);
    apb_check(ADDR_CP_LENGTH, 32'h0000_1A1A, 1'b0);
    apb_check(ADDR_GAIN_INIT, 32'h001A_5A5A, 1'b0);
    apb_check(ADDR_TWIDDLE_ADDR, 32'h0000_001A, 1'b0);

    // half pointer and word address of the twiddle table
    apb_write(ADDR_TWIDDLE_ADDR, 32'h0000_0105, 1'b0);
    apb_check(ADDR_TWIDDLE_ADDR, 32'h0000_0005, 1'b0);
    apb_write(ADDR_TWIDDLE_DATA, 32'h1111_2222, 1'b0);
    apb_check(ADDR_TWIDDLE_ADDR, 32'h0000_0105, 1'b0);
    apb_write(ADDR_TWIDDLE_DATA, 32'h3333_4444, 1'b0);
    apb_check(ADDR_TWIDDLE_ADDR, 32'h0000_0006, 1'b0);
    apb_write(ADDR_TWIDDLE_ADDR, 32'd63, 1'b0);
    apb_write(ADDR_TWIDDLE_DATA, 32'h5555_6666, 1'b0);
    apb_write(ADDR_TWIDDLE_DATA, 32'h7777_8888, 1'b0);
    apb_check(ADDR_TWIDDLE_ADDR, 32'h0000_0000, 1'b0);
    write_twiddle_word(5, twiddle_mem[11], twiddle_mem[12]);
    write_twiddle_word(63, twiddle_mem[127], twiddle_mem[128]);

    // the case configuration, then twiddle writes while enabled
    load_case("single_c5");
    configure();
    apb_write(ADDR_CTRL, 32'h1, 1'b0);
    wait_busy(1'b1);
    apb_read(ADDR_STATUS, status, 1'b0);
    if (status[1] !== 1'b0 || status[3] !== 1'b0 || status[9:8] !== 2'b00)
      fail($sformatf("STATUS %h while enabled and idle", status));
    apb_write(ADDR_TWIDDLE_ADDR, 32'd7, 1'b0);
    apb_write(ADDR_TWIDDLE_DATA, 32'hDEAD_BEEF, 1'b0);
    apb_check(ADDR_TWIDDLE_ADDR, 32'h0000_0107, 1'b0);
    apb_write(ADDR_TWIDDLE_DATA, 32'hDEAD_BEEF, 1'b1);
    apb_check(ADDR_TWIDDLE_ADDR, 32'h0000_0007, 1'b0);
    disable_engine();

    // a short case, then the counters
    result_hold_last <= 1'b1;
    restart_streams(MODE_FULL, MODE_FULL, MODE_FULL);
    enable_engine();
    time_slot_count();
    wait_results();
    check_consumed();
    check_flags(0, -1, 0);
    repeat (20) @(posedge pclk);
    apb_check(ADDR_SLOT_COUNT, record_count, 1'b0);
    apb_check(ADDR_LATE_COUNT, 32'h0, 1'b0);
    apb_read(ADDR_FULL_COUNT, data, 1'b0);
    if (processed_starts >= 3 && (data == 0 || data > 16'hFFFF))
      fail($sformatf("FULL_COUNT %0d after %0d symbols offered every cycle", data, processed_starts));
    apb_read(ADDR_PATH_CYCLES, data, 1'b0);
    if (data <= 2560 || data > PATH_LIMIT)
      fail($sformatf("PATH_CYCLES %0d, expected above 2560 and at most %0d", data, PATH_LIMIT));
    else
      $display("PATH_CYCLES %0d", data);
    apb_read(ADDR_STATUS, status, 1'b0);
    if (status[2:0] !== 3'b101)
      fail($sformatf("STATUS %h after the case, expected busy and in step", status));

    // counters clear when the enable rises again. this enable takes a gain of zero, which the
    // back-ends must not keep for the first symbol of the next enable
    disable_engine();
    apb_write(ADDR_GAIN_INIT, 32'h000E_0000, 1'b0);
    enable_engine();
    wait (smp_ready === 1'b1);
    #(COPY_WAIT_NS);
    apb_check(ADDR_SLOT_COUNT, 32'h0, 1'b0);
    repeat (30) @(posedge pclk);
    apb_check(ADDR_SLOT_COUNT, 32'h0, 1'b0);
    apb_check(ADDR_LATE_COUNT, 32'h0, 1'b0);
    apb_check(ADDR_FULL_COUNT, 32'h0, 1'b0);
    apb_check(ADDR_PATH_CYCLES, 32'h0, 1'b0);
    disable_engine();

    // the first symbol of nr_workload carries QPSK data, which only a gain near zero decides wrongly
    run_case("nr_workload", MODE_FULL, MODE_FULL, MODE_FULL);
    check_flags(0, -1, 0);
  endtask

  // one case of a list, with its final word held, then disabled
  task automatic run_listed_case(input string name, input bit held_to_sent, input bit ratio);
    load_case(name);
    if (held_to_sent)
      load_sent_evm();
    else
      sent_count = 0;
    load_floor();
    sent_ratio = ratio;
    configure();
    result_hold_last <= 1'b1;
    restart_streams(MODE_FULL, MODE_FULL, MODE_FULL);
    enable_engine();
    time_slot_count();
    wait_results();
    check_consumed();
    check_flags(0, -1, 0);
    if (sent_count > 0)
      check_sent_evm();
    disable_engine();
  endtask

  function automatic bit listed(input string name, input string names []);
    foreach (names[n])
      if (names[n] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  // the cases of one run in turn, each held to the points sent where it is listed
  task automatic run_case_list(input string names [], input string sent_names [],
                               input string ratio_names []);
    string only;
    int    run;

    if (!$value$plusargs("case=%s", only))
      only = "";
    run = 0;
    start_fresh();
    foreach (names[n]) begin
      if (only != "" && names[n] != only)
        continue;
      run = run + 1;
      run_listed_case(names[n], listed(names[n], sent_names), listed(names[n], ratio_names));
    end
    if (run == 0)
      fail({"no case named ", only, " in run ", test_name});
  endtask

  // +case=NAME runs one case of the run's list alone
  task automatic test_cases();
    string names [];
    string sent_names [];

    names = '{"amplitude_c2", "single_c5", "ripple_c1", "overrange_r20", "floored_d2", "crowded_s5",
              "ripple_band_64", "ripple_band_256", "channel_step", "inverted_p25", "partial_band_256",
              "gain_step_256", "phase_step_2rb", "gain_step_1rb", "gain_step_4rb", "gain_init_16",
              "gain_init_64"};
    sent_names = '{"partial_band_256", "gain_step_256", "phase_step_2rb", "gain_step_1rb",
                   "gain_step_4rb", "gain_init_16", "gain_init_64"};
    run_case_list(names, sent_names, '{});
  endtask

  task automatic test_cases_steps();
    string names [];
    string sent_names [];

    names = '{"few_blocks_24", "phase_step_1rb", "level_step_1rb", "phase_step_11rb", "data_first_gain",
              "noise_block_24", "level_step_data_1rb", "level_step_low_gain_1rb", "blank_opening_6rb",
              "drawn_block_24_a", "drawn_block_24_b", "drawn_block_24_c"};
    sent_names = '{"few_blocks_24", "phase_step_1rb", "level_step_1rb", "phase_step_11rb",
                   "noise_block_24", "level_step_data_1rb", "level_step_low_gain_1rb",
                   "drawn_block_24_a", "drawn_block_24_b", "drawn_block_24_c"};
    run_case_list(names, sent_names, '{});
  endtask

  // signals drawn from the case's seed, each held to the points sent at its own floor, and the
  // level steps to a ratio of the points sent with that floor
  task automatic test_cases_drawn();
    string names [];
    string ratio_names [];

    names = '{"level_steps_1rb", "level_steps_2rb", "level_steps_4rb_a", "level_steps_4rb_b",
              "turned_level_1rb_a", "turned_level_1rb_b", "turned_level_1rb_c", "drift_steps_1rb",
              "drift_steps_2rb", "drift_steps_8rb", "phase_noise_1rb_a", "phase_noise_1rb_b",
              "phase_noise_1rb_c", "turned_range_a", "turned_range_b", "turned_range_c",
              "turned_range_d"};
    ratio_names = '{"level_steps_1rb", "level_steps_2rb", "level_steps_4rb_a", "level_steps_4rb_b"};
    run_case_list(names, names, ratio_names);
  endtask

  // drawn signals that the design reads outside their bounds, left out of the sign-off's runs
  task automatic test_cases_open();
    string names [];

    names = '{"turned_range_wide_a", "turned_range_wide_b"};
    run_case_list(names, names, '{});
  endtask

  // a slot that releases its equalizers, then the enable dropped early in the next slot, which
  // ends without a record
  task automatic drop_enable_mid_slot(input string name);
    int first_record_words;

    load_case(name);
    configure();
    restart_streams(MODE_FULL, MODE_FULL, MODE_FULL);
    first_record_words = expected_mem[1][8:0] + 3;
    result_limit <= first_record_words;
    enable_engine();
    while (records_done == 0)
      @(posedge clk);
    repeat (8000) @(posedge clk);
    if (sample_taken >= sample_count)
      fail("all samples were taken before the enable fell, so it does not fall in mid-slot");
    sample_run <= 1'b0;
    descriptor_run <= 1'b0;
    disable_engine();
    repeat (3000) @(posedge clk);
    if (result_taken != first_record_words)
      fail($sformatf("%0d result words after the enable fell in mid-slot, expected %0d", result_taken,
                     first_record_words));
    check_flags(0, -1, 0);
    check_unit_equalizer();
  endtask

  // the case behind a tail of the slot before, in step only from its first descriptor
  task automatic test_sync();
    localparam int LEAD = 300;
    localparam int LONG_SYMBOL = 556;
    localparam int NORMAL_SYMBOL = 548;
    localparam int JUNK_WORDS = 10;
    int          preamble;
    int          count;
    logic [31:0] status;
    logic [31:0] value;

    start_fresh();

    // two whole passes with a new enable between, then a third cut in its second slot
    run_case("enable_first", MODE_FULL, MODE_FULL, MODE_FULL);
    check_flags(0, -1, 0);
    disable_engine();
    run_case("enable_first", MODE_FULL, MODE_FULL, MODE_FULL);
    check_flags(0, -1, 0);
    disable_engine();
    drop_enable_mid_slot("enable_first");

    preamble = LEAD + LONG_SYMBOL + 2 * NORMAL_SYMBOL;
    load_case("windows_r1");
    $readmemh({"tests/cases/", case_name, "/samples.hex"}, sample_mem, preamble);
    count = int'(sample_mem[preamble]);
    value = 32'h2468_ace1;
    for (int i = 1; i <= preamble; i++) begin
      value = next_random(value);
      sample_mem[i] = {4'b0000, value & 32'h03FF_03FF};
    end
    sample_mem[LEAD + 1][33:32] = 2'b11;
    sample_mem[LEAD + LONG_SYMBOL + 1][33:32] = 2'b01;
    sample_mem[LEAD + LONG_SYMBOL + NORMAL_SYMBOL + 1][33:32] = 2'b01;
    sample_count = preamble + count;

    // descriptors of the slot before, not first in slot
    $readmemh({"tests/cases/", case_name, "/descriptors.hex"}, descriptor_mem, JUNK_WORDS);
    count = int'(descriptor_mem[JUNK_WORDS]);
    for (int i = 1; i <= JUNK_WORDS; i++)
      descriptor_mem[i] = {3'b000, i == 5 || i == JUNK_WORDS, 32'h1111_1111};
    descriptor_mem[1] = {4'b0000, 32'h0000_0005};
    descriptor_mem[6] = {4'b0000, 32'h0000_0026};
    descriptor_count = JUNK_WORDS + count;
    index_case();

    // the first-in-slot descriptor goes out halfway through the first normal-prefix symbol
    descriptor_gate_word <= JUNK_WORDS + 1;
    descriptor_gate_samples <= LEAD + LONG_SYMBOL + NORMAL_SYMBOL / 2;

    configure();
    restart_streams(MODE_FULL, MODE_FULL, MODE_FULL);
    enable_engine();
    wait_busy(1'b1);
    apb_read(ADDR_STATUS, status, 1'b0);
    if (samples_accepted < descriptor_gate_samples && status[2] !== 1'b0)
      fail($sformatf("STATUS %h reports in step before a first-in-slot descriptor", status));
    wait_results();
    check_consumed();
    check_flags(0, -1, 0);
    apb_read(ADDR_STATUS, status, 1'b0);
    if (status[2] !== 1'b1)
      fail($sformatf("STATUS %h after the case, expected in step", status));
    descriptor_gate_word <= 0;
  endtask

  // the enable cleared with record 0 held after a few words and set again at once, so that the new
  // enable waits for the aborted record while the case is on offer again from its start
  task automatic test_reenable();
    localparam int HELD_WORD = 6;
    localparam int HELD_CYCLES = 12000;
    localparam int POLLS = 8;
    localparam int POLL_CYCLES = 1000;
    localparam int QUIET_CYCLES = 3000;
    localparam int COPY_LAG_PCLK = 10;
    logic [31:0] status;
    logic [31:0] data;
    int          first_record_words;
    longint      last_word_cycle;

    start_fresh();
    load_case("alloc_r2");
    configure();
    restart_streams(MODE_FULL, MODE_FULL, MODE_FULL);
    first_record_words = expected_mem[1][8:0] + 3;
    result_limit <= first_record_words;
    stall_word[0] = HELD_WORD;
    stall_length[0] = HELD_CYCLES;
    enable_engine();
    while (stall_done[0] == 0)
      @(posedge clk);
    if (records_done != 0 || sample_taken >= sample_count)
      fail("record 0 is not in progress with samples still to come when the enable falls");

    // counters of the old enable, which the next start clears
    apb_read(ADDR_PATH_CYCLES, data, 1'b0);
    if (data == 0)
      fail("PATH_CYCLES 0 before the disable, so its clearing at the start cannot be seen");

    // disable and enable again, with the case on offer from its start
    disable_engine();
    sample_restart <= sample_restart + 1;
    descriptor_restart <= descriptor_restart + 1;
    @(posedge clk);
    @(posedge clk);
    engine_held = 1'b1;
    enable_engine();

    for (int poll = 0; poll < POLLS; poll++) begin
      apb_read(ADDR_STATUS, status, 1'b0);
      if (status[0] !== 1'b0)
        fail($sformatf("STATUS %h in read %0d after the enable: busy set while the aborted record waits",
                       status, poll + 1));
      repeat (POLL_CYCLES) @(posedge clk);
    end
    apb_check(ADDR_CTRL, 32'h1, 1'b0);
    if (result_taken != HELD_WORD || stall_done[0] >= stall_length[0])
      fail($sformatf("record 0 moved on to word %0d before the last STATUS read", result_taken));
    if (sample_taken != 0 || descriptor_taken != 0)
      fail($sformatf("%0d samples and %0d descriptor words accepted while the enable waits", sample_taken,
                     descriptor_taken));

    // the aborted record ends, then the engine starts
    while (records_done == 0)
      @(posedge clk);
    engine_held = 1'b0;
    last_word_cycle = clk_cycle;
    if (record_flags[0][FLAG_ABORTED] !== 1'b1)
      fail("record 0 completed after the disable without the aborted flag");
    if (record_flags[0][FLAG_LATE] !== 1'b0)
      fail("record 0 reports descriptor late");

    // the copy of the aborted record's count is still in flight at the start, so the cleared
    // counters are read after the full lag of a copy and not within the bound of a quiet start
    wait (smp_ready === 1'b1);
    $display("record 0 held for %0d clk cycles at word %0d, smp_ready back %0d clk cycles after its last word",
             stall_done[0], HELD_WORD, clk_cycle - last_word_cycle);
    repeat (COPY_LAG_PCLK) @(posedge pclk);
    apb_check(ADDR_SLOT_COUNT, 32'h0, 1'b0);
    apb_check(ADDR_LATE_COUNT, 32'h0, 1'b0);
    apb_check(ADDR_FULL_COUNT, 32'h0, 1'b0);
    apb_check(ADDR_PATH_CYCLES, 32'h0, 1'b0);
    wait_busy(1'b1);
    repeat (QUIET_CYCLES) @(posedge clk);
    if (result_taken != first_record_words)
      fail($sformatf("%0d result words of the aborted enable, expected %0d", result_taken, first_record_words));

    // the new enable runs the whole case
    clear_stalls();
    result_restart <= result_restart + 1;
    result_limit <= expected_count;
    @(posedge clk);
    @(posedge clk);
    wait_results();
    check_consumed();
    check_flags(0, -1, 0);
  endtask

  function automatic bit word_differs(input logic [35:0] expected, input logic [32:0] word);
    logic [31:0] mask;

    mask = expected[32] ? 32'hFFFF_FFC7 : 32'hFFFF_FFFF;
    return ((word[31:0] ^ expected[31:0]) & mask) !== 32'h0 || word[32] !== expected[32];
  endfunction

  // the words of one enable, kept by the sink, against the expected streams of the old and the new
  // configuration. the stream with fewer differing words is taken, and every word must equal it
  task automatic check_either(input string write_point, input string old_case, input string new_case,
                              output bit took_new);
    int old_differs;
    int new_differs;

    old_differs = 0;
    new_differs = 0;
    for (int i = 1; i <= expected_count; i++) begin
      old_differs = old_differs + word_differs(expected_mem[i], received_mem[i]);
      new_differs = new_differs + word_differs(other_mem[i], received_mem[i]);
    end
    took_new = new_differs < old_differs;
    $display("write %s: records of %s, %0d of %0d words differ from %s and %0d from %s", write_point,
             took_new ? new_case : old_case, old_differs, expected_count, old_case, new_differs, new_case);
    if (result_taken != expected_count)
      fail($sformatf("write %s: %0d result words, expected %0d", write_point, result_taken, expected_count));
    for (int i = 1; i <= expected_count; i++)
      if (word_differs(took_new ? other_mem[i] : expected_mem[i], received_mem[i]))
        fail($sformatf("write %s: word %0d got %h last %b, expected %h of %s", write_point, i - 1,
                       received_mem[i][31:0], received_mem[i][32],
                       took_new ? other_mem[i][31:0] : expected_mem[i][31:0], took_new ? new_case : old_case));
    if (old_differs > 0 && new_differs > 0)
      fail($sformatf("write %s: records match neither configuration as a whole", write_point));
  endtask

  task automatic swap_expected();
    logic [35:0] word;

    for (int i = 0; i <= expected_count; i++) begin
      word = expected_mem[i];
      expected_mem[i] = other_mem[i];
      other_mem[i] = word;
    end
  endtask

  // one configuration register written between the enable and STATUS.busy reading 1. the engine
  // captures it at the start, so a whole enable runs on the old or on the new value, and the next
  // enable takes the new one
  task automatic test_config_write();
    localparam string OLD_CASE = "crowded_s5";
    localparam string NEW_CASE = "crowded_shift";
    localparam int HELD_WORD = 6;
    localparam int HELD_CYCLES = 4000;
    logic [43:0] new_config [0:63];
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] status;
    int          changed;
    int          streams_differ;
    bit          took_new;
    realtime     released;
    realtime     start_lag;
    realtime     landed;
    realtime     rose;

    start_fresh();
    load_case(NEW_CASE);
    new_config = config_mem;
    other_mem = expected_mem;
    load_case(OLD_CASE);

    // both cases share their streams and framing and differ in one register
    changed = 0;
    for (int i = 1; i <= config_count; i++)
      if (config_mem[i] !== new_config[i]) begin
        changed = changed + 1;
        address = config_mem[i][43:32];
        old_value = config_mem[i][31:0];
        new_value = new_config[i][31:0];
      end
    streams_differ = 0;
    for (int i = 1; i <= expected_count; i++) begin
      if (other_mem[i][32] !== expected_mem[i][32])
        fail($sformatf("cases %s and %s differ in the framing of word %0d", OLD_CASE, NEW_CASE, i - 1));
      streams_differ = streams_differ + word_differs(other_mem[i], expected_mem[i][32:0]);
    end
    if (changed != 1 || new_config[0] !== config_mem[0] || other_mem[0] !== expected_mem[0]
        || streams_differ == 0) begin
      fail($sformatf("cases %s and %s do not differ in one register alone (%0d registers, %0d words)",
                     OLD_CASE, NEW_CASE, changed, streams_differ));
      return;
    end
    $display("register %h written from %h to %h, %0d of %0d expected words change", address, old_value,
             new_value, streams_differ, expected_count);

    // the write in the next access after the enable
    configure();
    result_either = 1'b1;
    restart_streams(MODE_FULL, MODE_FULL, MODE_FULL);
    enable_engine();
    apb_write(address, new_value, 1'b0);
    wait_busy(1'b1);
    wait_results();
    check_consumed();
    check_flags(0, -1, 0);
    check_either("in the next access after the enable", OLD_CASE, NEW_CASE, took_new);

    // the next enable takes the new value. a write while busy reads 1 waits for the enable after,
    // and the record is held so that this enable ends with it aborted
    disable_engine();
    swap_expected();
    result_either = 1'b0;
    restart_streams(MODE_FULL, MODE_FULL, MODE_FULL);
    stall_word[0] = HELD_WORD;
    stall_length[0] = HELD_CYCLES;
    enable_engine();
    wait_busy(1'b1);
    apb_write(address, old_value, 1'b0);
    while (stall_done[0] == 0)
      @(posedge clk);
    if (records_done != 0)
      fail("record 0 is not held when the enable falls");

    // the enable set again while the aborted record waits, with the new value written in that time.
    // the last word of the record is held, and its release gives the lag of the start
    disable_engine();
    sample_restart <= sample_restart + 1;
    descriptor_restart <= descriptor_restart + 1;
    @(posedge clk);
    @(posedge clk);
    engine_held = 1'b1;
    result_hold_last <= 1'b1;
    enable_engine();
    apb_read(ADDR_STATUS, status, 1'b0);
    if (status[0] !== 1'b0)
      fail($sformatf("STATUS %h after the enable: busy set while the aborted record waits", status));
    apb_write(address, new_value, 1'b0);
    if (stall_done[0] >= stall_length[0])
      fail("record 0 released before the write, so the write may follow the start");
    wait_held_word();
    @(posedge clk);
    released = $realtime;
    engine_held = 1'b0;
    result_hold_last = 1'b0;
    wait (smp_ready === 1'b1);
    start_lag = $realtime - released;
    $display("ready outputs rose %0.2f ns after the release of the held word", start_lag);
    while (records_done == 0)
      @(posedge clk);
    if (record_flags[0][FLAG_ABORTED] !== 1'b1)
      fail("record 0 completed after the disable without the aborted flag");
    swap_expected();
    clear_stalls();
    result_either = 1'b1;
    result_restart <= result_restart + 1;
    @(posedge clk);
    @(posedge clk);
    wait_results();
    check_consumed();
    check_flags(0, -1, 0);
    check_either("while the start waits for the aborted record", OLD_CASE, NEW_CASE, took_new);

    // and the enable after takes the new value again
    disable_engine();
    swap_expected();
    result_either = 1'b0;
    restart_streams(MODE_FULL, MODE_FULL, MODE_FULL);
    enable_engine();
    wait_results();
    check_consumed();
    check_flags(0, -1, 0);

    // a delayed start again, with the old value written so that it lands in the clk cycle after both
    // ready outputs rose. the start has captured the new value by then, so this enable keeps it
    disable_engine();
    restart_streams(MODE_FULL, MODE_FULL, MODE_FULL);
    stall_word[0] = HELD_WORD;
    stall_length[0] = HELD_CYCLES;
    enable_engine();
    wait_busy(1'b1);
    while (stall_done[0] == 0)
      @(posedge clk);
    disable_engine();
    sample_restart <= sample_restart + 1;
    descriptor_restart <= descriptor_restart + 1;
    @(posedge clk);
    @(posedge clk);
    engine_held = 1'b1;
    result_hold_last <= 1'b1;
    enable_engine();
    wait_held_word();
    write_after_start(address, old_value, start_lag, landed, rose);
    $display("write of %h landed %0.2f ns after the ready outputs rose", old_value, landed - rose);
    if (landed - rose < 0.2 * clk_period || landed - rose > 0.8 * clk_period)
      fail($sformatf("write landed %0.2f ns after the ready outputs rose, not inside the clk cycle after",
                     landed - rose));
    while (records_done == 0)
      @(posedge clk);
    if (record_flags[0][FLAG_ABORTED] !== 1'b1)
      fail("record 0 completed after the disable without the aborted flag");
    clear_stalls();
    result_restart <= result_restart + 1;
    @(posedge clk);
    @(posedge clk);
    wait_results();
    check_consumed();
    check_flags(0, -1, 0);

    // the write waited for this enable
    disable_engine();
    swap_expected();
    restart_streams(MODE_FULL, MODE_FULL, MODE_FULL);
    enable_engine();
    wait_results();
    check_consumed();
    check_flags(0, -1, 0);
  endtask

  task automatic wait_held_word();
    while (!(result_hold_last && result_taken + 1 == result_limit && res_valid === 1'b1))
      @(posedge clk);
    repeat (100) @(posedge clk);
  endtask

  // release the held word at the clk edge after which the start, a known lag later, falls in the
  // middle of the clk cycle that ends before the write's last pclk edge
  task automatic write_after_start(input logic [11:0] address, input logic [31:0] value, input realtime lag,
                                   output realtime landed, output realtime rose);
    realtime clk_edge;
    realtime pclk_edge;
    realtime target;
    realtime release_at;
    real     position;
    bit      found;

    @(posedge clk);
    clk_edge = $realtime;
    @(posedge pclk);
    pclk_edge = $realtime;
    found = 1'b0;
    for (int k = 8; k < 40 && !found; k++) begin
      target = pclk_edge + k * pclk_period;
      position = (target - lag - clk_edge) / clk_period;
      release_at = clk_edge + $floor(position) * clk_period;
      found = position - $floor(position) >= 0.3 && position - $floor(position) <= 0.7
              && release_at > $realtime + clk_period;
    end
    landed = 0.0;
    rose = 0.0;
    if (!found) begin
      fail($sformatf("no release edge puts a start %0.2f ns later inside the clk cycle before a pclk edge",
                     lag));
      return;
    end
    fork
      begin
        #(target - 2.5 * pclk_period - $realtime);
        apb_write(address, value, 1'b0);
      end
      begin
        wait (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b1);
        @(posedge pclk);
        landed = $realtime;
      end
      begin
        #(release_at - 0.25 * clk_period - $realtime);
        @(posedge clk);
        engine_held = 1'b0;
        result_hold_last = 1'b0;
        wait (smp_ready === 1'b1);
        rose = $realtime;
      end
    join
    if (landed < target - 0.001 || landed > target + 0.001)
      fail($sformatf("write landed at %0.3f ns, planned for %0.3f ns", landed, target));
  endtask

  task automatic run_test();
    $display("run %s: clk %0.3f ns, pclk %0.1f ns with offset %0.2f ns", test_name, clk_period,
             pclk_period, pclk_offset);
    case (test_name)
      "workload":     test_workload();
      "narrow_stream": test_narrow_stream();
      "lte":          test_lte();
      "windows":      begin
        test_windows();
        test_single("fullscale_r7");
      end
      "alloc":        test_alloc();
      "cases_steps":  test_cases_steps();
      "cases_drawn":  test_cases_drawn();
      "cases_open":   test_cases_open();
      "backpressure": begin
        test_backpressure();
        test_reenable();
        test_config_write();
      end
      "reset_clk":    test_reset_clk();
      // the random inputs of reset_both start from the power-up state, so it runs first
      "reset_both":   begin
        test_reset_both();
        test_reset_clk();
        test_reset_apb();
      end
      "registers":    test_registers();
      "cases":        test_cases();
      "sync":         test_sync();
      default:        fail({"unknown test ", test_name});
    endcase
    finish_run();
  endtask

endmodule
