--- a/rtl/capture_arbiter.sv
+++ b/rtl/capture_arbiter.sv
@@ -35,7 +35,7 @@
     if (!rst_n) begin
       writer_first <= 1'b0;
     end else begin
-      writer_first <= space < 11'd16 + {9'd0, slice_count};
+      writer_first <= space < 11'd24 + {9'd0, slice_count};
     end
   end
 
--- a/tb/yambio_evm_tb.sv
+++ b/tb/yambio_evm_tb.sv
@@ -1977,12 +1977,14 @@
       "cases":        test_cases();
       "sync":         test_sync();
       "overflow":     test_overflow();
+      "near_full":    test_near_full();
       default:        run_eco_a_test();
     endcase
     finish_run();
   endtask
 
   `include "eco_a_runs.svh"
   `include "eco_b_runs.svh"
+  `include "eco_c_runs.svh"
 
 endmodule
--- /dev/null
+++ b/tb/eco_c_runs.svh
@@ -0,0 +1,199 @@
+  // ECO C runs
+  localparam int NEAR_FULL_POINTS = 9;
+  localparam int NEAR_FULL_BURST = 8;
+  localparam int NEAR_FULL_PROBE = 3;
+  localparam int NEAR_FULL_LEAD = 8;
+  localparam int NEAR_FULL_AFTER_B = 16;
+  // a hold outlasts a window read, a path's symbol and a slot-end reduction
+  localparam int NEAR_FULL_HOLD_CYCLES = 12000;
+
+  // processed symbol, free space when its burst starts, idle cycles before it, samples ahead of
+  // an idle cycle within it (0 for none), and the cycles that the burst waits
+  int near_full_symbol [NEAR_FULL_POINTS] = '{2, 5, 8, 11, 14, 17, 20, 23, 26};
+  int near_full_space [NEAR_FULL_POINTS] = '{23, 24, 25, 23, 24, 25, 23, 24, 25};
+  int near_full_idle [NEAR_FULL_POINTS] = '{5, 5, 5, 1, 1, 1, 4, 4, 4};
+  int near_full_split [NEAR_FULL_POINTS] = '{0, 0, 0, 0, 0, 0, 2, 2, 2};
+  int near_full_waits [NEAR_FULL_POINTS] = '{0, 1, 2, 1, 2, 2, 0, 1, 1};
+
+  int near_full_taken = 0;
+
+  task automatic to_cycle(input longint cycle);
+    while (clk_cycle < cycle) begin
+      @(posedge clk);
+      #(clk_period * 0.1);
+    end
+  endtask
+
+  // Offer count samples back to back, the first one to be taken at clk edge first_edge. Returns
+  // the edges of the first and last transfer and the cycles in which a sample was on offer but
+  // smp_ready was low.
+  task automatic offer_run(input longint first_edge, input int count, output longint first_taken,
+                           output longint last_taken, output int waits);
+    int taken;
+
+    if (clk_cycle >= first_edge - 2)
+      fail($sformatf("samples for clk edge %0d offered too late", first_edge));
+    to_cycle(first_edge - 2);
+    sample_credit = count;
+    taken = 0;
+    waits = 0;
+    first_taken = 0;
+    last_taken = 0;
+    while (taken < count) begin
+      @(negedge clk);
+      if (rst_n === 1'b1 && smp_valid === 1'b1) begin
+        if (smp_ready === 1'b1) begin
+          if (taken == 0)
+            first_taken = clk_cycle + 1;
+          last_taken = clk_cycle + 1;
+          taken = taken + 1;
+        end else begin
+          waits = waits + 1;
+        end
+      end
+    end
+    near_full_taken = near_full_taken + count;
+  endtask
+
+  // Each point holds the samples until both paths are idle, so that reader A starts two cycles
+  // after the last sample of its window is written, and reader B as many cycles later as the
+  // windows are apart. A multiple of four apart, B starts on A's bank, and one of them falls a
+  // bank behind the other. The writer, one bank ahead of reader A at its start, then runs a bank
+  // ahead of the leading reader and meets neither while samples come every cycle.
+  task automatic near_full_point(input int point, input longint start_edge, output longint last_taken);
+    logic [31:0] cfg;
+    logic [31:0] cp_length;
+    int          first;
+    int          early;
+    int          late;
+    int          cp;
+    int          window_a;
+    int          window_a_end;
+    int          window_b_end;
+    int          hold;
+    int          probe;
+    int          burst;
+    int          waits;
+    int          rest_waits;
+    longint      first_taken;
+    longint      rest_taken;
+    longint      planned;
+    longint      resumed;
+    string       shape;
+
+    first = symbol_sample(near_full_symbol[point]);
+    if (first == 0) begin
+      fail($sformatf("case %s has no processed symbol %0d", case_name, near_full_symbol[point]));
+      finish_run();
+    end
+    cfg = '0;
+    cp_length = 32'h0000_2C24;
+    for (int i = 1; i <= config_count; i++) begin
+      if (config_mem[i][43:32] == ADDR_CONFIG)
+        cfg = config_mem[i][31:0];
+      if (config_mem[i][43:32] == ADDR_CP_LENGTH)
+        cp_length = config_mem[i][31:0];
+    end
+    early = sample_mem[first][33] ? int'(cfg[17:12]) : int'(cfg[5:0]);
+    late = sample_mem[first][33] ? int'(cfg[23:18]) : int'(cfg[11:6]);
+    cp = sample_mem[first][33] ? int'(cp_length[13:8]) : int'(cp_length[5:0]);
+    if (late - early < 4 || (late - early) % 4 != 0 || (cp - early) % 4 != 0) begin
+      fail($sformatf("symbol %0d has windows at %0d and %0d with a prefix of %0d, which do not line up the readers",
+                     near_full_symbol[point], early, late, cp));
+      finish_run();
+    end
+
+    // sample n is written at ring address n - 1, so the free space is 1024 less the samples
+    // written from reader A's tail on
+    window_a = first - 1 + early;
+    window_a_end = window_a + 512;
+    window_b_end = first - 1 + late + 512;
+    hold = window_a_end - NEAR_FULL_LEAD;
+    probe = window_b_end + NEAR_FULL_AFTER_B;
+    burst = window_a + 1024 - near_full_space[point];
+    if (hold <= near_full_taken || burst > sample_count - NEAR_FULL_BURST) begin
+      fail($sformatf("symbol %0d does not fit the samples left", near_full_symbol[point]));
+      finish_run();
+    end
+
+    // up to the hold, as fast as the block takes them
+    offer_run(start_edge, hold - near_full_taken, first_taken, last_taken, waits);
+
+    // both window ends and on, one sample a cycle, no wait
+    offer_run(last_taken + NEAR_FULL_HOLD_CYCLES, probe - hold, first_taken, last_taken, waits);
+    if (waits != 0)
+      fail($sformatf("point %0d: %0d waits before the probe, so the readers are not where planned", point,
+                     waits));
+
+    // After one idle cycle the writer meets the leading reader, loses, and meets the other reader
+    // on the same bank, with the free space far above the threshold, so it waits two cycles.
+    planned = last_taken + 2;
+    offer_run(planned, NEAR_FULL_PROBE, first_taken, last_taken, waits);
+    if (first_taken != planned || waits != 2)
+      fail($sformatf("point %0d: probe taken from clk edge %0d (planned %0d) with %0d waits, expected 2", point,
+                     first_taken, planned, waits));
+
+    // one idle cycle puts the writer a bank ahead of the leading reader again
+    offer_run(last_taken + 2, burst - probe - NEAR_FULL_PROBE, first_taken, last_taken, waits);
+    if (waits != 0)
+      fail($sformatf("point %0d: %0d waits before the burst", point, waits));
+
+    // One or five idle cycles bring the writer onto the leading reader's bank at the burst's
+    // first write. After one, write 1 is judged without the last two writes of the stream, and
+    // after five the free space has settled. Four keep the writer a bank ahead, so that a split
+    // burst meets the readers at write 3, judged with no write of its own counted.
+    planned = last_taken + 1 + near_full_idle[point];
+    if (near_full_idle[point] == 1)
+      shape = $sformatf("burst of %0d after one idle cycle", NEAR_FULL_BURST);
+    else
+      shape = $sformatf("burst of %0d after %0d idle cycles", NEAR_FULL_BURST, near_full_idle[point]);
+    if (near_full_split[point] == 0) begin
+      offer_run(planned, NEAR_FULL_BURST, first_taken, last_taken, waits);
+    end else begin
+      shape = $sformatf("%s, split after %0d", shape, near_full_split[point]);
+      offer_run(planned, near_full_split[point], first_taken, last_taken, waits);
+      if (waits != 0)
+        fail($sformatf("point %0d: %0d waits before the split", point, waits));
+      resumed = last_taken + 2;
+      offer_run(resumed, NEAR_FULL_BURST - near_full_split[point], rest_taken, last_taken, rest_waits);
+      if (rest_taken != resumed)
+        fail($sformatf("point %0d: burst resumed at clk edge %0d, planned %0d", point, rest_taken, resumed));
+      waits = waits + rest_waits;
+    end
+    $display("near_full: symbol %0d, %s at %0d free samples taken from clk edge %0d, %0d waits",
+             near_full_symbol[point], shape, near_full_space[point], first_taken, waits);
+    if (first_taken != planned)
+      fail($sformatf("point %0d: burst taken from clk edge %0d, planned %0d", point, first_taken, planned));
+    if (waits != near_full_waits[point])
+      fail($sformatf("%s at %0d free samples waited %0d cycles, expected %0d", shape, near_full_space[point],
+                     waits, near_full_waits[point]));
+  endtask
+
+  // bursts of eight at 23, 24 and 25 free samples, each meeting both readers, in three shapes
+  task automatic test_near_full();
+    longint first_taken;
+    longint last_taken;
+    int     waits;
+
+    start_fresh();
+    load_case("alloc_r2");
+    configure();
+    burst_mode = 1'b1;
+    near_full_taken = 0;
+    restart_streams(MODE_RATE, MODE_FULL, MODE_FULL);
+    enable_engine();
+    wait (smp_ready === 1'b1);
+    @(posedge clk);
+    ready_follow = 1'b1;
+
+    last_taken = clk_cycle + 1;
+    for (int point = 0; point < NEAR_FULL_POINTS; point++)
+      near_full_point(point, last_taken + 2, last_taken);
+    offer_run(last_taken + 2, sample_count - near_full_taken, first_taken, last_taken, waits);
+    ready_follow = 1'b0;
+    burst_mode = 1'b0;
+
+    wait_results();
+    check_consumed();
+    check_flags(0, -1, 0);
+  endtask
