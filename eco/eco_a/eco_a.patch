--- a/rtl/capture_arbiter.sv
+++ b/rtl/capture_arbiter.sv
@@ -14,17 +14,38 @@
   output logic        rd_grant_b
 );
 
-  // writer first, then reader a, then reader b
+  // readers first, in turn, and the writer first only when the ring is nearly full
+  logic writer_first;
+  logic b_turn;
   logic a_meets_writer;
   logic b_meets_writer;
-  logic b_meets_a;
+  logic readers_meet;
 
-  assign a_meets_writer = wr_req && (rd_bank_a == wr_bank);
-  assign b_meets_writer = wr_req && (rd_bank_b == wr_bank);
-  assign b_meets_a      = rd_req_a && (rd_bank_b == rd_bank_a);
-
-  assign wr_grant   = wr_req;
-  assign rd_grant_a = rd_req_a && !a_meets_writer;
-  assign rd_grant_b = rd_req_b && !b_meets_writer && !b_meets_a;
+  assign a_meets_writer = wr_req && rd_req_a && (rd_bank_a == wr_bank);
+  assign b_meets_writer = wr_req && rd_req_b && (rd_bank_b == wr_bank);
+  assign readers_meet   = rd_req_a && rd_req_b && (rd_bank_a == rd_bank_b);
+
+  assign wr_grant   = wr_req && (writer_first || !(a_meets_writer || b_meets_writer));
+  assign rd_grant_a = rd_req_a && !(writer_first && a_meets_writer) && !(readers_meet && b_turn);
+  assign rd_grant_b = rd_req_b && !(writer_first && b_meets_writer) && !(readers_meet && !b_turn);
+
+  // The free-space compare is registered to keep it off the grant path. Space already trails
+  // the pointers by two cycles, and the priority only decides the order, never a write.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      writer_first <= 1'b0;
+    end else begin
+      writer_first <= space < 11'd16 + {9'd0, slice_count};
+    end
+  end
+
+  // the reader that lost the last meeting of the two wins the next one
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      b_turn <= 1'b0;
+    end else if (readers_meet && (rd_grant_a || rd_grant_b)) begin
+      b_turn <= rd_grant_a;
+    end
+  end
 
 endmodule
--- a/tb/yambio_evm_tb.sv
+++ b/tb/yambio_evm_tb.sv
@@ -1976,9 +1976,11 @@
       "registers":    test_registers();
       "cases":        test_cases();
       "sync":         test_sync();
-      default:        fail({"unknown test ", test_name});
+      default:        run_eco_a_test();
     endcase
     finish_run();
   endtask
 
+  `include "eco_a_runs.svh"
+
 endmodule
--- /dev/null
+++ b/tb/eco_a_runs.svh
@@ -0,0 +1,244 @@
+  // ECO A runs
+  localparam int BURST_SAMPLES = 4;
+  localparam int RATE_UNIT = 11500;
+  localparam int NR_RATE_STEP = 1536;
+  localparam int READY_LOW_LIMIT = 2;
+  localparam int SYMBOL_GAP_CYCLES = 3600;
+  localparam int LATE_B_HOLD_CYCLES = 8000;
+
+  // sample index of processed symbol start number (from 1), or 0
+  function automatic int symbol_sample(input int number);
+    bit counting;
+    int starts;
+
+    counting = 1'b0;
+    starts = 0;
+    for (int i = 1; i <= sample_count; i++) begin
+      if (sample_mem[i][33:32] == 2'b11)
+        counting = 1'b1;
+      if (counting && sample_mem[i][32]) begin
+        starts = starts + 1;
+        if (starts == number)
+          return i;
+      end
+    end
+    return 0;
+  endfunction
+
+  // symbol number of the first slot's last symbol, or 0
+  function automatic int first_slot_end();
+    if (descriptor_total < 2 || !descriptor_mem[1][4])
+      return 0;
+    for (int d = 0; d < descriptor_total && d < 2048; d++)
+      if (descriptor_mem[descriptor_start[d]][5])
+        return d + 1;
+    return 0;
+  endfunction
+
+  // a burst of four whenever the rate allows, no sample is on offer and a random gap of up to
+  // burst_gap_max further cycles has passed, given to the sample source as rate credit with the
+  // source's own credit held off
+  bit          burst_mode = 1'b0;
+  bit          burst_run = 1'b0;
+  int          burst_step = NR_RATE_STEP;
+  int          burst_gap_max = 0;
+  int          burst_gap = 0;
+  int          burst_phase = 0;
+  int          bursts_sent = 0;
+  logic [31:0] burst_random = 32'h2545_f491;
+
+  always @(posedge clk) begin : burst_feeder
+    if (burst_mode)
+      sample_phase = 0;
+    if (burst_run) begin
+      if (burst_phase < BURST_SAMPLES * RATE_UNIT)
+        burst_phase = burst_phase + burst_step;
+      if (sample_credit == 0 && smp_valid !== 1'b1) begin
+        if (burst_gap > 0) begin
+          burst_gap = burst_gap - 1;
+        end else if (burst_phase >= BURST_SAMPLES * RATE_UNIT) begin
+          burst_phase = burst_phase - BURST_SAMPLES * RATE_UNIT;
+          sample_credit = BURST_SAMPLES;
+          bursts_sent = bursts_sent + 1;
+          burst_random = next_random(burst_random);
+          burst_gap = int'(burst_random[7:0]) % (burst_gap_max + 1);
+        end
+      end
+    end
+  end
+
+  // smp_ready falls only after a transfer fills the slice, and with room in the ring only for
+  // as long as the writer may wait for the readers
+  bit ready_follow = 1'b0;
+  bit ready_room = 1'b0;
+  bit ready_before = 1'b0;
+  bit taken_before = 1'b0;
+  int ready_low = 0;
+  int ready_low_longest = 0;
+  int ready_low_cycles = 0;
+
+  always @(negedge clk) begin : ready_monitor
+    if (smp_ready !== 1'b1) begin
+      if (ready_follow && ready_before && !taken_before)
+        fail("smp_ready fell although no sample was taken in the cycle before");
+      ready_low = ready_low + 1;
+      if (ready_room) begin
+        ready_low_cycles = ready_low_cycles + 1;
+        if (ready_low > ready_low_longest)
+          ready_low_longest = ready_low;
+        if (ready_low == READY_LOW_LIMIT + 1)
+          fail($sformatf("smp_ready low for more than %0d cycles with room in the ring", READY_LOW_LIMIT));
+      end
+    end else begin
+      ready_low = 0;
+    end
+    ready_before = smp_ready === 1'b1;
+    taken_before = smp_valid === 1'b1 && smp_ready === 1'b1 && rst_n === 1'b1;
+  end
+
+  // R6: bursts of four back to back at the NR rate until the first record, where they meet the
+  // readers with room in the ring, then one to four idle cycles apart, so that the ring fills
+  // and the writer goes first
+  task automatic test_bursts();
+    logic [31:0] data;
+    int          rate_bursts;
+    bit          full_seen;
+
+    start_fresh();
+    load_case("nr_workload");
+    if (record_count < 2) begin
+      fail("case nr_workload has no second record");
+      finish_run();
+    end
+
+    configure();
+    burst_random = burst_random ^ (seed * 32'h27d4_eb2f);
+    burst_mode = 1'b1;
+    burst_step = NR_RATE_STEP;
+    restart_streams(MODE_RATE, MODE_FULL, MODE_FULL);
+    enable_engine();
+    wait (smp_ready === 1'b1);
+    @(posedge clk);
+    burst_run = 1'b1;
+    ready_follow = 1'b1;
+    ready_room = 1'b1;
+
+    while (records_done == 0)
+      @(posedge clk);
+    ready_room = 1'b0;
+    rate_bursts = bursts_sent;
+    burst_step = BURST_SAMPLES * RATE_UNIT;
+    burst_gap_max = 3;
+    wait (sample_taken >= sample_count);
+    ready_follow = 1'b0;
+    burst_run = 1'b0;
+    burst_mode = 1'b0;
+
+    wait_results();
+    check_consumed();
+    check_flags(0, -1, 0);
+    $display("bursts: %0d at the NR rate with smp_ready low in %0d cycles (longest %0d), %0d with short gaps",
+             rate_bursts, ready_low_cycles, ready_low_longest, bursts_sent - rate_bursts);
+    if (ready_low_cycles == 0)
+      fail("smp_ready never fell at the NR rate, so no burst met a reader on the writer's bank");
+    if (record_flags[0][FLAG_FULL] !== 1'b0)
+      fail("record 0 reports capture full at the NR rate");
+    full_seen = 1'b0;
+    for (int r = 1; r < records_done; r++)
+      full_seen = full_seen | record_flags[r][FLAG_FULL];
+    if (!full_seen)
+      fail("no record after the first reports capture full, so the bursts never filled the ring");
+    apb_read(ADDR_PATH_CYCLES, data, 1'b0);
+    if (data <= 2560 || data > PATH_LIMIT)
+      fail($sformatf("PATH_CYCLES %0d, expected above 2560 and at most %0d", data, PATH_LIMIT));
+    else
+      $display("PATH_CYCLES %0d", data);
+  endtask
+
+  // R9: each symbol at one sample a cycle with one idle cycle before the next start, then a pause
+  // after eight samples of the next symbol, so that both paths are idle when the windows fill
+  // and the writer and both readers start on one bank. Window B of the first slot's last symbol
+  // is held back, so that window A finishes the slot well before it.
+  task automatic test_late_b();
+    logic [31:0] cfg;
+    int          last_symbol;
+    int          first;
+    int          early;
+    int          late;
+    int          window_a_end;
+    int          window_b_end;
+    int          words;
+
+    start_fresh();
+    load_case("alloc_r2");
+    last_symbol = first_slot_end();
+    first = symbol_sample(last_symbol);
+    if (last_symbol < 2 || first == 0) begin
+      fail("case alloc_r2 does not open with a slot of two or more symbols");
+      finish_run();
+    end
+
+    // both windows of that symbol, a multiple of 4 samples apart
+    cfg = '0;
+    for (int i = 1; i <= config_count; i++)
+      if (config_mem[i][43:32] == ADDR_CONFIG)
+        cfg = config_mem[i][31:0];
+    early = sample_mem[first][33] ? int'(cfg[17:12]) : int'(cfg[5:0]);
+    late = sample_mem[first][33] ? int'(cfg[23:18]) : int'(cfg[11:6]);
+    if (late - early < 4 || (late - early) % 4 != 0) begin
+      fail($sformatf("symbol %0d has windows at %0d and %0d, not a multiple of 4 apart", last_symbol, early,
+                     late));
+      finish_run();
+    end
+    window_a_end = first + early + 511;
+    window_b_end = first + late + 511;
+    $display("late_b: symbol %0d, windows at %0d and %0d, samples held after sample %0d for %0d cycles",
+             last_symbol, early, late, window_a_end, LATE_B_HOLD_CYCLES);
+
+    configure();
+    restart_streams(MODE_FULL, MODE_FULL, MODE_FULL);
+    enable_engine();
+
+    // the source offers one more sample after it is stopped, so each stop waits for the sample
+    // before the last one wanted
+    for (int j = 1; j < sample_count; j++) begin
+      if (j + 2 <= sample_count && sample_mem[j + 2][32]) begin
+        wait (sample_taken >= j);
+        sample_run = 1'b0;
+        repeat (2) @(posedge clk);
+        sample_run = 1'b1;
+      end
+
+      if (j > 6 && sample_mem[j - 6][32]) begin
+        wait (sample_taken >= j);
+        sample_run = 1'b0;
+        repeat (SYMBOL_GAP_CYCLES) @(posedge clk);
+        sample_run = 1'b1;
+      end
+
+      // no record of the slot may start while window B still lacks its samples
+      if (j == window_a_end - 1) begin
+        wait (sample_taken >= j);
+        sample_run = 1'b0;
+        words = result_taken;
+        repeat (LATE_B_HOLD_CYCLES) @(posedge clk);
+        if (sample_taken >= window_b_end)
+          fail($sformatf("sample %0d at the end of window B was taken before the hold", window_b_end));
+        if (result_taken != words)
+          fail($sformatf("%0d result words while window B waited for its samples", result_taken - words));
+        sample_run = 1'b1;
+      end
+    end
+
+    wait_results();
+    check_consumed();
+    check_flags(0, 0, 0);
+  endtask
+
+  task automatic run_eco_a_test();
+    case (test_name)
+      "bursts": test_bursts();
+      "late_b": test_late_b();
+      default:  fail({"unknown test ", test_name});
+    endcase
+  endtask
