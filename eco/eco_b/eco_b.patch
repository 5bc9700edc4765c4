--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -37,7 +37,9 @@
   input  logic [12:0] path_cycles_a,
   input  logic [12:0] path_cycles_b,
   input  logic        path_done_a,
-  input  logic        path_done_b
+  input  logic        path_done_b,
+  input  logic        sat_hold_a,
+  input  logic        sat_hold_b
 );
 
   localparam logic [9:0] REG_CTRL         = 10'd0;
@@ -68,6 +70,7 @@
   logic tw_ack_pclk;
   logic copy_req;
   logic copy_req_pclk;
+  logic [1:0] overflow_seen;
 
   sync_2ff u_sync_clk_alive (
     .clk   (pclk),
@@ -104,6 +107,20 @@
     .q     (copy_req_pclk)
   );
 
+  sync_2ff u_sync_overflow_a (
+    .clk   (pclk),
+    .rst_n (prst_n),
+    .d     (sat_hold_a),
+    .q     (overflow_seen[0])
+  );
+
+  sync_2ff u_sync_overflow_b (
+    .clk   (pclk),
+    .rst_n (prst_n),
+    .d     (sat_hold_b),
+    .q     (overflow_seen[1])
+  );
+
   // bus decode
   logic [9:0] reg_index;
   logic       setup;
@@ -231,6 +248,21 @@
     end
   end
 
+  // sticky overflow flags, cleared by writing 1. A saturation that arrives in
+  // the cycle of the clear wins, so no saturation after the write is lost.
+  logic [1:0] overflow;
+  logic [1:0] overflow_clear;
+
+  assign overflow_clear = (access_end && apb_pwrite && (reg_index == REG_STATUS)) ? apb_pwdata[9:8] : 2'b00;
+
+  always_ff @(posedge pclk or negedge prst_n) begin
+    if (!prst_n) begin
+      overflow <= 2'b00;
+    end else begin
+      overflow <= overflow_seen | (overflow & ~overflow_clear);
+    end
+  end
+
   // response
   logic [31:0] read_word;
   logic [31:0] status_word;
@@ -239,7 +271,7 @@
   logic [15:0] full_count_copy;
   logic [12:0] path_cycles_copy;
 
-  assign status_word = {28'd0, tw_pending, synced_pclk, !clk_alive_pclk, engine_on_pclk};
+  assign status_word = {22'd0, overflow, 4'd0, tw_pending, synced_pclk, !clk_alive_pclk, engine_on_pclk};
 
   always_comb begin
     read_word = '0;
--- a/rtl/fft_path.sv
+++ b/rtl/fft_path.sv
@@ -17,6 +17,7 @@
   output logic        bins_ready,
   output logic        bins_sat,
   output logic        sat_event,
+  output logic        sat_hold,
   input  logic        bin_rd,
   input  logic [8:0]  bin_addr,
   output logic [31:0] bin_data,
@@ -345,6 +346,24 @@
     end
   end
 
+  // A saturation is held for three cycles, longer than a pclk cycle, so that
+  // the pclk domain samples it. The enable clears the stages, because the unit
+  // gate closes two edges after it falls and must not leave the level high.
+  logic sat_delay_1;
+  logic sat_delay_2;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sat_delay_1 <= 1'b0;
+      sat_delay_2 <= 1'b0;
+      sat_hold    <= 1'b0;
+    end else begin
+      sat_delay_1 <= engine_on && sat_event;
+      sat_delay_2 <= engine_on && sat_delay_1;
+      sat_hold    <= engine_on && (sat_event || sat_delay_1 || sat_delay_2);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (issue_direct) begin
       write_word0 <= issue_word0;
--- a/rtl/yambio_evm.sv
+++ b/rtl/yambio_evm.sv
@@ -83,6 +83,8 @@
   logic        path_done_b;
   logic        sat_event_a;
   logic        sat_event_b;
+  logic        sat_hold_a;
+  logic        sat_hold_b;
 
   apb_regs u_regs (
     .pclk              (pclk),
@@ -120,7 +122,9 @@
     .path_cycles_a     (path_cycles_a),
     .path_cycles_b     (path_cycles_b),
     .path_done_a       (path_done_a),
-    .path_done_b       (path_done_b)
+    .path_done_b       (path_done_b),
+    .sat_hold_a        (sat_hold_a),
+    .sat_hold_b        (sat_hold_b)
   );
 
   // unit clock gates
@@ -254,6 +258,7 @@
     .bins_ready  (bins_ready_a),
     .bins_sat    (bins_sat_a),
     .sat_event   (sat_event_a),
+    .sat_hold    (sat_hold_a),
     .bin_rd      (bin_rd_a),
     .bin_addr    (bin_addr_a),
     .bin_data    (bin_data_a),
@@ -278,6 +283,7 @@
     .bins_ready  (bins_ready_b),
     .bins_sat    (bins_sat_b),
     .sat_event   (sat_event_b),
+    .sat_hold    (sat_hold_b),
     .bin_rd      (bin_rd_b),
     .bin_addr    (bin_addr_b),
     .bin_data    (bin_data_b),
--- a/tb/yambio_evm_tb.sv
+++ b/tb/yambio_evm_tb.sv
@@ -1976,11 +1976,13 @@
       "registers":    test_registers();
       "cases":        test_cases();
       "sync":         test_sync();
+      "overflow":     test_overflow();
       default:        run_eco_a_test();
     endcase
     finish_run();
   endtask
 
   `include "eco_a_runs.svh"
+  `include "eco_b_runs.svh"
 
 endmodule
--- /dev/null
+++ b/tb/eco_b_runs.svh
@@ -0,0 +1,614 @@
+  // ECO B runs
+  localparam logic [31:0] OVERFLOW_BITS = 32'h0000_0300;
+  localparam int PHASE_CYCLES = 200;
+  localparam int REPLAY_SYMBOL = 6;
+  localparam realtime KEPT_NS = 30.0;
+  localparam realtime LOST_NS = 90.0;
+  localparam int POLL_EDGES = 6000;
+  localparam int CHASE_EDGES = 1200;
+  localparam int LONE_PHASES = 23;
+  localparam int CLEAR_FIRST = -3;
+  localparam int CLEAR_LAST = 3;
+  localparam realtime SWEEP_BEFORE_NS = 150.0;
+  localparam realtime SWEEP_AFTER_NS = 10.0;
+  localparam int IDLE_HOLD_CYCLES = 12000;
+  localparam int IDLE_READS = 40;
+  localparam int IDLE_READ_GAP = 50;
+
+  // last rising edge of each clock at or before a time
+  function automatic longint clk_edge(input realtime t);
+    return longint'($floor((t - clk_period / 2.0) / clk_period + 1.0e-6));
+  endfunction
+
+  function automatic longint pclk_edge(input realtime t);
+    return longint'($floor((t - pclk_offset - pclk_period / 2.0) / pclk_period + 1.0e-6));
+  endfunction
+
+  function automatic realtime pclk_edge_time(input longint edge_index);
+    return pclk_offset + pclk_period / 2.0 + edge_index * pclk_period;
+  endfunction
+
+  task automatic to_pclk_edge(input longint edge_index);
+    while (pclk_edge($realtime) < edge_index)
+      @(posedge pclk);
+  endtask
+
+  // An access to STATUS whose setup phase ends at pclk edge n. A read returns the state after
+  // edge n - 1, and a write takes effect at edge n + 1. A read drives ones on pwdata, so that a
+  // read that clears a flag shows.
+  task automatic apb_at(input longint n, input bit writing, input logic [31:0] wdata,
+                        output logic [31:0] rdata, output logic error);
+    realtime start;
+    logic    ready;
+    int      waits;
+
+    rdata = '0;
+    error = 1'b0;
+    start = pclk_edge_time(n - 1) + pclk_period * 0.2;
+    if ($realtime > start + 0.001) begin
+      fail($sformatf("access at pclk edge %0d asked for too late", n));
+      return;
+    end
+    #(start - $realtime);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = writing;
+    apb_paddr = ADDR_STATUS;
+    apb_pwdata = writing ? wdata : 32'hFFFF_FFFF;
+    @(posedge pclk);
+    #(pclk_period * 0.2);
+    apb_penable = 1'b1;
+    waits = 0;
+    do begin
+      @(negedge pclk);
+      ready = apb_pready;
+      rdata = apb_prdata;
+      error = apb_pslverr;
+      @(posedge pclk);
+      #(pclk_period * 0.2);
+      waits = waits + 1;
+    end while (ready !== 1'b1 && waits < 400);
+    if (ready !== 1'b1)
+      fail($sformatf("STATUS access at pclk edge %0d never completed", n));
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    progress = progress + 1;
+  endtask
+
+  // The trimmed case: the first processed symbol of fullscale_r7, then its first clipped symbol,
+  // whose FFT saturates both paths. Each replay starts from a release of rst_n at the same phase
+  // of both clocks, so that every event of the clk domain falls on the same clk and pclk edges.
+  int      replay_phase = 0;
+  longint  release_pclk = 0;
+  realtime release_time = 0.0;
+
+  task automatic load_replay();
+    int second;
+    int clipped;
+    int clipped_end;
+
+    load_case("fullscale_r7");
+    second = symbol_sample(2);
+    clipped = symbol_sample(REPLAY_SYMBOL);
+    clipped_end = symbol_sample(REPLAY_SYMBOL + 1);
+    if (second == 0 || clipped == 0 || clipped_end <= clipped) begin
+      fail("case fullscale_r7 has no clipped symbol to replay");
+      finish_run();
+    end
+    for (int i = clipped; i < clipped_end; i++)
+      sample_mem[second + i - clipped] = sample_mem[i];
+    sample_count = second + clipped_end - clipped - 1;
+    $display("replay: %0d samples, processed symbols 1 and %0d of %s", sample_count, REPLAY_SYMBOL, case_name);
+  endtask
+
+  task automatic replay_start();
+    @(posedge clk);
+    while ((clk_edge($realtime) + 1 + RESET_CLK_CYCLES) % PHASE_CYCLES != replay_phase)
+      @(posedge clk);
+    result_limit <= expected_count;
+    sample_run <= 1'b1;
+    descriptor_run <= 1'b1;
+    pulse_rst_n(0.37);
+    release_time = $realtime;
+    release_pclk = pclk_edge(release_time);
+  endtask
+
+  // STATUS read in every other pclk cycle from relative edge first on, until both bits are seen or
+  // the limit passes; returns the relative setup edge of the first read with each bit
+  task automatic poll_overflow(input longint first, input longint limit, output longint seen [2]);
+    logic [31:0] data;
+    logic        error;
+    longint      edge_index;
+
+    seen = '{-1, -1};
+    edge_index = first;
+    while ((seen[0] < 0 || seen[1] < 0) && edge_index <= limit) begin
+      apb_at(release_pclk + edge_index, 1'b0, '0, data, error);
+      for (int path = 0; path < 2; path++)
+        if (seen[path] < 0 && data[8 + path] === 1'b1)
+          seen[path] = edge_index;
+      edge_index = edge_index + 2;
+    end
+  endtask
+
+  // the first setup edge at which a read shows each path's flag, from reads of both parities
+  longint visible [2];
+
+  task automatic calibrate();
+    longint even_seen [2];
+    longint odd_seen [2];
+    logic [31:0] data;
+    logic        error;
+
+    replay_start();
+    apb_at(release_pclk + 2, 1'b1, OVERFLOW_BITS, data, error);
+    poll_overflow(4, POLL_EDGES, even_seen);
+    if (even_seen[0] < 0 || even_seen[1] < 0) begin
+      fail($sformatf("replay: the flags never rose (first reads %0d and %0d)", even_seen[0], even_seen[1]));
+      finish_run();
+    end
+
+    replay_start();
+    apb_at(release_pclk + 2, 1'b1, OVERFLOW_BITS, data, error);
+    poll_overflow(even_seen[0] - 5, even_seen[1] + 1, odd_seen);
+    for (int path = 0; path < 2; path++) begin
+      if (odd_seen[path] != even_seen[path] - 1 && odd_seen[path] != even_seen[path] + 1)
+        fail($sformatf("replay: path %s first read at edges %0d and %0d, so the replays differ",
+                       path ? "B" : "A", even_seen[path], odd_seen[path]));
+      visible[path] = even_seen[path] < odd_seen[path] ? even_seen[path] : odd_seen[path];
+    end
+    $display("replay phase %0d: flag A visible from pclk edge %0d, flag B from %0d after release", replay_phase,
+             visible[0], visible[1]);
+  endtask
+
+  // A clear that completes at the edge that sets the flag leaves it set, and one that completes
+  // earlier does not hide the saturation arriving after it
+  int meetings = 0;
+
+  task automatic clear_sweep(input int path);
+    logic [31:0] first_read;
+    logic [31:0] later_read;
+    logic [31:0] data;
+    logic        error;
+    longint      set_edge;
+    longint      done_edge;
+    longint      later_edge;
+    bit          other_quiet;
+
+    set_edge = visible[path] - 1;
+    other_quiet = visible[1 - path] > visible[path] + CLEAR_LAST + 6;
+    for (int offset = CLEAR_FIRST; offset <= CLEAR_LAST; offset++) begin
+      replay_start();
+      apb_at(release_pclk + 2, 1'b1, OVERFLOW_BITS, data, error);
+      done_edge = set_edge + offset;
+      apb_at(release_pclk + done_edge - 1, 1'b1, path ? 32'h0000_0200 : 32'h0000_0100, data, error);
+      if (error !== 1'b0)
+        fail($sformatf("clear of flag %s ended with pslverr", path ? "B" : "A"));
+      apb_at(release_pclk + done_edge + 1, 1'b0, '0, first_read, error);
+      later_edge = done_edge + 3 > visible[path] + 1 ? done_edge + 3 : visible[path] + 1;
+      apb_at(release_pclk + later_edge, 1'b0, '0, later_read, error);
+      $display("clear of flag %s done at edge %0d, %0d from the set edge: STATUS %h at once, %h at edge %0d",
+               path ? "B" : "A", done_edge, offset, first_read, later_read, later_edge);
+
+      if (offset < 0) begin
+        if (first_read[8 + path] !== 1'b0)
+          fail($sformatf("flag %s read 1 right after a clear %0d edges before its set edge", path ? "B" : "A",
+                         -offset));
+        if (later_read[8 + path] !== 1'b1)
+          fail($sformatf("flag %s lost a saturation that arrived %0d edges after the clear", path ? "B" : "A",
+                         -offset));
+      end else if (offset == 0) begin
+        meetings = meetings + 1;
+        if (first_read[8 + path] !== 1'b1)
+          fail($sformatf("flag %s cleared by a write that met its set edge", path ? "B" : "A"));
+      end
+      if (other_quiet && (first_read[9 - path] !== 1'b0 || later_read[9 - path] !== 1'b0))
+        fail($sformatf("flag %s set before its own saturation, by the clear or the saturation of path %s",
+                       path ? "A" : "B", path ? "B" : "A"));
+    end
+  endtask
+
+  // Reads that clear each flag they find set, so that every group of saturations shows as a rise
+  // of its own. The last two rises of each path come from its last two clamped butterflies, which
+  // are about 290 cycles apart.
+  longint lone_before [2];
+  longint lone_last [2];
+
+  task automatic chase();
+    logic [31:0] data;
+    logic        error;
+    longint      edge_index;
+
+    replay_start();
+    apb_at(release_pclk + 2, 1'b1, OVERFLOW_BITS, data, error);
+    lone_before = '{-1, -1};
+    lone_last = '{-1, -1};
+    edge_index = 4;
+    while (edge_index <= visible[1] + CHASE_EDGES) begin
+      apb_at(release_pclk + edge_index, 1'b0, '0, data, error);
+      edge_index = edge_index + 2;
+      if (data[9:8] != 2'b00) begin
+        for (int path = 0; path < 2; path++)
+          if (data[8 + path] === 1'b1) begin
+            lone_before[path] = lone_last[path];
+            lone_last[path] = edge_index - 2;
+          end
+        apb_at(release_pclk + edge_index, 1'b1, {22'd0, data[9:8], 8'd0}, data, error);
+        edge_index = edge_index + 2;
+      end
+    end
+    $display("chase: last rises of flag A at edges %0d and %0d, of flag B at %0d and %0d", lone_before[0],
+             lone_last[0], lone_before[1], lone_last[1]);
+  endtask
+
+  // The held level of a lone saturation is long enough for pclk at every phase of the two clocks.
+  // Each replay moves the clk edges by 8.7 ns against pclk, so 23 replays place the lone
+  // saturation within 0.9 ns of every point of a pclk cycle.
+  task automatic lone_saturations();
+    logic [31:0] data;
+    logic        error;
+    longint      quiet;
+    longint      last;
+    int          missed;
+
+    quiet = lone_before[0] > lone_before[1] ? lone_before[0] : lone_before[1];
+    last = lone_last[0] < lone_last[1] ? lone_last[0] : lone_last[1];
+    if (lone_before[0] < 0 || lone_before[1] < 0 || last - quiet < 40) begin
+      fail("chase: no lone saturation of both paths to replay");
+      return;
+    end
+    missed = 0;
+    for (int phase = 0; phase < LONE_PHASES; phase++) begin
+      replay_phase = phase;
+      replay_start();
+      apb_at(release_pclk + (quiet + last) / 2, 1'b1, OVERFLOW_BITS, data, error);
+      apb_at(release_pclk + last - 8, 1'b0, '0, data, error);
+      if (data[9:8] !== 2'b00)
+        fail($sformatf("phase %0d: STATUS %h before the lone saturations", phase, data));
+      apb_at(release_pclk + (lone_last[0] > lone_last[1] ? lone_last[0] : lone_last[1]) + 8, 1'b0, '0, data,
+             error);
+      if (data[9:8] !== 2'b11) begin
+        missed = missed + 1;
+        fail($sformatf("phase %0d: STATUS %h, a lone saturation was missed", phase, data));
+      end
+    end
+    replay_phase = 0;
+    $display("lone saturations: %0d phases, %0d missed", LONE_PHASES, missed);
+  endtask
+
+  // A disable in the middle of a run of saturations leaves no level behind the closed unit gate,
+  // so the flags can be cleared while the engine is off
+  task automatic disable_in_burst();
+    logic [31:0] data;
+    logic        error;
+
+    replay_start();
+    apb_at(release_pclk + 2, 1'b1, OVERFLOW_BITS, data, error);
+    to_pclk_edge(release_pclk + visible[1] + 10);
+    apb_write(ADDR_CTRL, 32'h0, 1'b0);
+    wait_busy(1'b0);
+    repeat (20) @(posedge pclk);
+    apb_write(ADDR_STATUS, OVERFLOW_BITS, 1'b0);
+    apb_check(ADDR_STATUS, 32'h0, 1'b0);
+    repeat (50) @(posedge pclk);
+    apb_check(ADDR_STATUS, 32'h0, 1'b0);
+    apb_write(ADDR_CTRL, 32'h1, 1'b0);
+  endtask
+
+  // reset at a clk edge relative to the time at which a read first shows flag A
+  int reset_lost = 0;
+  int reset_kept = 0;
+  int reset_open = 0;
+
+  function automatic int expected_after_rst_n(input int path, input realtime asserted);
+    realtime shown;
+
+    shown = pclk_edge_time(release_pclk + visible[path]);
+    if (asserted <= shown - LOST_NS)
+      return 0;
+    if (asserted >= shown - KEPT_NS)
+      return 1;
+    return -1;
+  endfunction
+
+  task automatic to_reset_point(input int step, output realtime asserted);
+    realtime shown;
+    longint  first_edge;
+
+    shown = pclk_edge_time(release_pclk + visible[0]);
+    first_edge = clk_edge(shown - SWEEP_BEFORE_NS);
+    if (clk_edge($realtime) >= first_edge + step)
+      fail($sformatf("reset point %0d asked for too late", step));
+    while (clk_edge($realtime) < first_edge + step - 1)
+      @(posedge clk);
+    asserted = (first_edge + step) * clk_period + clk_period / 2.0 + clk_period * 0.37;
+  endtask
+
+  task automatic rst_n_point(input int step, input bit write_first);
+    logic [31:0] data;
+    logic        error;
+    realtime     asserted;
+    int          expected;
+
+    replay_start();
+    apb_at(release_pclk + 2, 1'b1, OVERFLOW_BITS, data, error);
+    to_reset_point(step, asserted);
+    pulse_rst_n(0.37);
+
+    // access in the first pclk cycle after the release
+    if (write_first) begin
+      apb_write(ADDR_STATUS, OVERFLOW_BITS, 1'b0);
+      apb_read(ADDR_STATUS, data, 1'b0);
+      if (data[9:8] !== 2'b00)
+        fail($sformatf("STATUS %h after a clear in the first cycle after rst_n", data));
+    end else begin
+      apb_read(ADDR_STATUS, data, 1'b0);
+    end
+    for (int path = 0; path < 2 && !write_first; path++) begin
+      expected = expected_after_rst_n(path, asserted);
+      if (path == 0 && expected == 0)
+        reset_lost = reset_lost + 1;
+      else if (path == 0 && expected == 1)
+        reset_kept = reset_kept + 1;
+      else if (path == 0)
+        reset_open = reset_open + 1;
+      if (expected >= 0 && data[8 + path] !== expected[0])
+        fail($sformatf("rst_n %0.1f ns before flag %s shows: STATUS %h in the first access after it",
+                       pclk_edge_time(release_pclk + visible[path]) - asserted, path ? "B" : "A", data));
+    end
+  endtask
+
+  // presetn clears both flags whenever it comes, and the engine with them
+  task automatic presetn_point(input int step, input bit both, input bit write_first);
+    logic [31:0] data;
+    logic        error;
+    realtime     asserted;
+
+    replay_start();
+    apb_at(release_pclk + 2, 1'b1, OVERFLOW_BITS, data, error);
+    to_reset_point(step, asserted);
+    @(posedge clk);
+    #(clk_period * 0.37);
+    presetn = 1'b0;
+    if (both) begin
+      rst_n = 1'b0;
+      sample_restart = sample_restart + 1;
+      descriptor_restart = descriptor_restart + 1;
+      result_restart = result_restart + 1;
+    end
+    fork
+      begin
+        #(RESET_PCLK_NS);
+        presetn = 1'b1;
+      end
+      if (both) begin
+        repeat (RESET_CLK_CYCLES) @(posedge clk);
+        #(clk_period * 0.37);
+        rst_n = 1'b1;
+      end
+    join
+    engine_stopped <= 1'b1;
+
+    if (write_first)
+      apb_write(ADDR_STATUS, OVERFLOW_BITS, 1'b0);
+    apb_read(ADDR_STATUS, data, 1'b0);
+    if (data[9:8] !== 2'b00)
+      fail($sformatf("%s %0.1f ns before flag A shows: STATUS %h in the first access after it",
+                     both ? "both resets" : "presetn", pclk_edge_time(release_pclk + visible[0]) - asserted, data));
+
+    // configuration and enable again for the next replay
+    configure();
+    repeat (20) @(posedge clk);
+    engine_stopped <= 1'b0;
+    apb_write(ADDR_CTRL, 32'h1, 1'b0);
+  endtask
+
+  // a clear while the clk domain is in reset, once flag A is set
+  task automatic clear_in_rst_n();
+    logic [31:0] data;
+    logic        error;
+
+    replay_start();
+    apb_at(release_pclk + 2, 1'b1, OVERFLOW_BITS, data, error);
+    to_pclk_edge(release_pclk + visible[0] + 4);
+    @(posedge clk);
+    #(clk_period * 0.37);
+    rst_n = 1'b0;
+    sample_restart = sample_restart + 1;
+    descriptor_restart = descriptor_restart + 1;
+    result_restart = result_restart + 1;
+    repeat (3) @(posedge pclk);
+    apb_write(ADDR_STATUS, OVERFLOW_BITS, 1'b0);
+    apb_read(ADDR_STATUS, data, 1'b0);
+    if (data[9:8] !== 2'b00 || data[1] !== 1'b1)
+      fail($sformatf("STATUS %h after a clear while rst_n is asserted", data));
+    @(posedge clk);
+    #(clk_period * 0.37);
+    rst_n = 1'b1;
+    apb_read(ADDR_STATUS, data, 1'b0);
+    if (data[9:8] !== 2'b00)
+      fail($sformatf("STATUS %h in the first access after the rst_n with the clear", data));
+  endtask
+
+  // whole cases with STATUS read all along
+  bit          status_watch = 1'b0;
+  longint      flag_cycle [2];
+  int          flag_samples [2];
+  int          flag_records [2];
+
+  task automatic watch_status();
+    logic [31:0] data;
+
+    flag_cycle = '{-1, -1};
+    while (status_watch) begin
+      apb_read(ADDR_STATUS, data, 1'b0);
+      for (int path = 0; path < 2; path++)
+        if (flag_cycle[path] < 0 && data[8 + path] === 1'b1) begin
+          flag_cycle[path] = clk_cycle;
+          flag_samples[path] = sample_taken;
+          flag_records[path] = records_done;
+        end
+      repeat (3) @(posedge pclk);
+    end
+  endtask
+
+  task automatic watched_case(input string name);
+    load_case(name);
+    configure();
+    restart_streams(MODE_FULL, MODE_FULL, MODE_FULL);
+    enable_engine();
+    status_watch = 1'b1;
+    fork
+      watch_status();
+      begin
+        wait_results();
+        status_watch = 1'b0;
+      end
+    join
+    check_consumed();
+    check_flags(0, -1, 0);
+  endtask
+
+  // fullscale_r7 held after its first clipped symbol until both FFT paths are idle and their unit
+  // gates closed, with the engine on. A hold stage left high behind a closed gate would set its
+  // flag again after the clear.
+  task automatic clear_while_idle();
+    logic [31:0] data;
+    int          held;
+
+    load_case("fullscale_r7");
+    held = symbol_sample(REPLAY_SYMBOL + 1) - 1;
+    if (held <= 0) begin
+      fail("case fullscale_r7 has no symbol after its first clipped one");
+      return;
+    end
+    configure();
+    apb_write(ADDR_STATUS, OVERFLOW_BITS, 1'b0);
+    burst_mode = 1'b1;
+    restart_streams(MODE_RATE, MODE_FULL, MODE_FULL);
+    enable_engine();
+    sample_credit = held;
+    wait (sample_taken >= held);
+    repeat (IDLE_HOLD_CYCLES) @(posedge clk);
+
+    apb_read(ADDR_STATUS, data, 1'b0);
+    if (data[0] !== 1'b1 || data[9:8] !== 2'b11)
+      fail($sformatf("STATUS %h with the paths idle after a clipped symbol, expected bits 9, 8 and 0 set", data));
+    apb_write(ADDR_STATUS, OVERFLOW_BITS, 1'b0);
+    for (int i = 0; i < IDLE_READS; i++) begin
+      apb_read(ADDR_STATUS, data, 1'b0);
+      if (data[0] !== 1'b1 || data[9:8] !== 2'b00)
+        fail($sformatf("STATUS %h in read %0d after a clear with the paths idle", data, i));
+      repeat (IDLE_READ_GAP) @(posedge pclk);
+    end
+
+    // the rest of the case, whose second clipped symbol sets both flags again
+    sample_credit = sample_count - held;
+    wait_results();
+    burst_mode = 1'b0;
+    check_consumed();
+    check_flags(0, -1, 0);
+    apb_read(ADDR_STATUS, data, 1'b0);
+    if (data[9:8] !== 2'b11)
+      fail($sformatf("STATUS %h after the second clipped symbol, both flags expected", data));
+    $display("clear with the paths idle: %0d samples, then %0d reads with %0d pclk cycles between them", held,
+             IDLE_READS, IDLE_READ_GAP);
+  endtask
+
+  task automatic test_overflow();
+    logic [31:0] data;
+    logic        error;
+    int          steps;
+
+    start_fresh();
+
+    // sums that saturate, but no FFT
+    watched_case("overrange_r20");
+    if (flag_cycle[0] >= 0 || flag_cycle[1] >= 0)
+      fail($sformatf("overrange_r20 set an overflow flag at clk %0d (A) and %0d (B)", flag_cycle[0], flag_cycle[1]));
+    apb_read(ADDR_STATUS, data, 1'b0);
+    if (data[9:8] !== 2'b00)
+      fail($sformatf("STATUS %h after overrange_r20", data));
+    disable_engine();
+
+    // two clipped symbols, flags set while samples still stream in and before the record
+    watched_case("fullscale_r7");
+    for (int path = 0; path < 2; path++) begin
+      if (flag_cycle[path] < 0)
+        fail($sformatf("flag %s never read 1 during fullscale_r7", path ? "B" : "A"));
+      else if (flag_samples[path] >= sample_count || flag_records[path] != 0)
+        fail($sformatf("flag %s first read 1 at clk %0d, after %0d samples and %0d records", path ? "B" : "A",
+                       flag_cycle[path], flag_samples[path], flag_records[path]));
+      else
+        $display("flag %s first read 1 at clk %0d, with %0d of %0d samples taken", path ? "B" : "A",
+                 flag_cycle[path], flag_samples[path], sample_count);
+    end
+
+    // writes elsewhere and reads leave the flags alone
+    apb_check(ADDR_STATUS, 32'h0000_0305, 1'b0);
+    apb_write(ADDR_FIRST_SC, 32'hFFFF_FFFF, 1'b0);
+    apb_write(ADDR_TWIDDLE_ADDR, 32'hFFFF_FFFF, 1'b0);
+    apb_write(ADDR_SLOT_COUNT, 32'hFFFF_FFFF, 1'b0);
+    apb_write(12'h030, 32'hFFFF_FFFF, 1'b1);
+    for (int i = 0; i < 2; i++) begin
+      apb_at(pclk_edge($realtime) + 2, 1'b0, '0, data, error);
+      if (data !== 32'h0000_0305)
+        fail($sformatf("STATUS %h in read %0d after writes to other registers, expected 00000305", data, i));
+    end
+    configure();
+    apb_write(ADDR_TWIDDLE_ADDR, 32'h0, 1'b0);
+
+    // write 1 to clear, bit by bit, and a read at once sees it
+    apb_write(ADDR_STATUS, ~OVERFLOW_BITS, 1'b0);
+    apb_check(ADDR_STATUS, 32'h0000_0305, 1'b0);
+    apb_write(ADDR_STATUS, 32'h0000_0100, 1'b0);
+    apb_check(ADDR_STATUS, 32'h0000_0205, 1'b0);
+    apb_write(ADDR_STATUS, 32'h0000_0200, 1'b0);
+    apb_check(ADDR_STATUS, 32'h0000_0005, 1'b0);
+    repeat (100) @(posedge pclk);
+    apb_check(ADDR_STATUS, 32'h0000_0005, 1'b0);
+
+    // replays of the trimmed case at two phases of the clocks
+    load_replay();
+    replay_phase = 1;
+    calibrate();
+    clear_sweep(0);
+    clear_sweep(1);
+    replay_phase = 0;
+    calibrate();
+    clear_sweep(0);
+    clear_sweep(1);
+    $display("clears: %0d met the set edge of their flag", meetings);
+    chase();
+    lone_saturations();
+    disable_in_burst();
+
+    // each reset alone and both together, in each clk cycle around the crossing of flag A
+    steps = int'((SWEEP_BEFORE_NS + SWEEP_AFTER_NS) / clk_period) + 1;
+    for (int step = 0; step < steps; step++)
+      rst_n_point(step, 1'b0);
+    $display("rst_n: %0d points lose flag A, %0d keep it, %0d may do either", reset_lost, reset_kept, reset_open);
+    if (reset_lost == 0 || reset_kept == 0)
+      fail("the rst_n sweep does not span the crossing of flag A");
+    for (int step = 0; step < steps; step++)
+      presetn_point(step, 1'b0, step == steps - 1);
+    for (int step = 0; step < steps; step = step + 6)
+      presetn_point(step, 1'b1, 1'b0);
+    rst_n_point(steps - 1, 1'b1);
+    clear_in_rst_n();
+
+    // a whole case again after all resets
+    disable_engine();
+    watched_case("fullscale_r7");
+    if (flag_cycle[0] < 0 || flag_cycle[1] < 0)
+      fail("flags not set by fullscale_r7 after the resets");
+    apb_write(ADDR_STATUS, OVERFLOW_BITS, 1'b0);
+    apb_read(ADDR_STATUS, data, 1'b0);
+    if (data[9:8] !== 2'b00)
+      fail($sformatf("STATUS %h after the last clear", data));
+
+    // a clear between two clipped symbols, with the engine on
+    disable_engine();
+    clear_while_idle();
+  endtask
