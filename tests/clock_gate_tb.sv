`timescale 1ns / 1ps

// One unit gate, judged at every falling edge of clk for the rising edge that
// follows, since the gate's latch takes its enable while clk is low.
module clock_gate_watch #(
  parameter string NAME = "",
  parameter int IDLE_STRETCH = 256,
  parameter int SHOWN_FAILS = 3
) (
  input logic clk,
  input logic gclk,
  input logic enable,
  input logic requested,
  input logic working,
  input logic engine_on,
  input logic scan_en,
  input logic judging
);

  typedef enum {NONE, IDLE, OPEN, SCAN} verdict_t;

  int edges = 0;
  always @(posedge gclk) edges++;

  int cycle = 0;
  int edges_before = 0;
  verdict_t due = NONE;
  bit due_on = 1'b0;

  int idle_cycles = 0;
  int idle_edges = 0;
  int idle_edges_on = 0;
  int enable_high = 0;
  int idle_run = 0;
  int longest_idle = 0;
  int open_cycles = 0;
  int open_missed = 0;
  int working_cycles = 0;
  int scan_cycles = 0;
  int scan_missed = 0;
  int unknown = 0;
  int shown = 0;

  task automatic show(input string what);
    if (shown < SHOWN_FAILS) begin
      $display("  %s: %s at %0.1f ns, clk cycle %0d", NAME, what, $realtime, cycle);
    end
    shown++;
  endtask

  always @(negedge clk) begin
    int passed;

    cycle++;
    passed = edges - edges_before;
    edges_before = edges;

    // the edge that followed the last judged cycle
    case (due)
      IDLE: if (passed != 0) begin
        idle_edges++;
        idle_edges_on += due_on;
        show($sformatf("gated clock rose with the unit idle and the engine %s", due_on ? "on" : "off"));
      end
      OPEN: if (passed != 1) begin
        open_missed++;
        show($sformatf("%0d gated clock edges while the gate had to be open", passed));
      end
      SCAN: if (passed != 1) begin
        scan_missed++;
        show($sformatf("%0d gated clock edges with scan_en 1", passed));
      end
      default: ;
    endcase

    // this cycle
    due = NONE;
    due_on = engine_on === 1'b1;
    if (judging) begin
      if ($isunknown({scan_en, requested, working, engine_on})) begin
        unknown++;
        show("request, unit state or engine enable unknown");
      end else if (scan_en) begin
        due = SCAN;
        scan_cycles++;
      end else if (!requested && !working) begin
        due = IDLE;
        idle_cycles++;
        if (enable !== 1'b0) begin
          enable_high++;
          show($sformatf("enable into the gate %b while the unit was idle", enable));
        end
      end else begin
        due = OPEN;
        open_cycles++;
        working_cycles += working;
      end
    end
    if (due == IDLE && engine_on) begin
      idle_run++;
      longest_idle = idle_run > longest_idle ? idle_run : longest_idle;
    end else begin
      idle_run = 0;
    end
  end

  function automatic bit report();
    string faults = "";

    if (idle_edges != 0) begin
      faults = {faults, $sformatf(", an edge in %0d of %0d idle cycles (%0d with the engine on)", idle_edges,
                                  idle_cycles, idle_edges_on)};
    end
    if (enable_high != 0) begin
      faults = {faults, $sformatf(", enable not low in %0d of %0d idle cycles", enable_high, idle_cycles)};
    end
    if (longest_idle < IDLE_STRETCH) begin
      faults = {faults, $sformatf(", longest idle stretch with the engine on %0d cycles, below %0d",
                                  longest_idle, IDLE_STRETCH)};
    end
    if (open_missed != 0) begin
      faults = {faults, $sformatf(", no single edge in %0d of %0d open cycles", open_missed, open_cycles)};
    end
    if (working_cycles == 0) begin
      faults = {faults, ", the unit never worked"};
    end
    if (scan_cycles == 0 || scan_missed != 0) begin
      faults = {faults, $sformatf(", no single edge in %0d of %0d scan cycles", scan_missed, scan_cycles)};
    end
    if (unknown != 0) begin
      faults = {faults, $sformatf(", %0d cycles with unknown inputs", unknown)};
    end
    if (faults != "") begin
      $display("FAIL gate %s: %s", NAME, faults.substr(2, faults.len() - 1));
      return 1'b1;
    end
    $display("PASS gate %s: no edge and enable low in %0d idle cycles (longest stretch %0d with the engine on), %s",
             NAME, idle_cycles, longest_idle,
             $sformatf("an edge in all %0d open cycles (%0d working) and all %0d scan cycles",
                       open_cycles, working_cycles, scan_cycles));
    return 1'b0;
  endfunction

endmodule

module clock_gate_tb;

  localparam real CLK_NS = 8.70;
  localparam real PCLK_NS = 20.0;
  localparam real PCLK_OFFSET_NS = 3.1;
  localparam real RESET_NS = 120.0;
  localparam string CASE = "floored_d2";
  localparam int RUN_LIMIT = 80000;
  localparam int TAIL_CYCLES = 1000;
  localparam int SCAN_CYCLES = 64;
  localparam int IDLE_STRETCH = 256;
  localparam int SHOWN_FAILS = 3;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_FIRST_SC = 12'h008;
  localparam logic [11:0] ADDR_CP_LENGTH = 12'h00C;
  localparam logic [11:0] ADDR_GAIN_INIT = 12'h010;
  localparam logic [11:0] ADDR_TWIDDLE_ADDR = 12'h014;
  localparam logic [11:0] ADDR_TWIDDLE_DATA = 12'h018;

  // ports
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'bx;
  logic        presetn = 1'bx;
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
  logic        res_ready = 1'b1;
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

  initial forever #(CLK_NS / 2) clk = ~clk;
  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_NS / 2) pclk = ~pclk;
  end

  int clk_cycles = 0;
  always @(negedge clk) clk_cycles++;

  // Requests as the specification's table of unit gates lists them, and the
  // unit's own state: the FFT path's idle flag, the back-end's and the
  // reduction's state machines and, for the descriptor store, a word waiting
  // in the slice while the store is not full. A unit is idle in a cycle with
  // neither, and its gate must then be shut with its enable low.
  logic engine_on_before;
  logic fft_busy_before_a;
  logic fft_busy_before_b;
  logic bins_before_a;
  logic bins_before_b;

  always @(posedge clk) begin
    engine_on_before  <= dut.engine_on;
    fft_busy_before_a <= !dut.fft_idle_a;
    fft_busy_before_b <= !dut.fft_idle_b;
    bins_before_a     <= dut.bins_ready_a;
    bins_before_b     <= dut.bins_ready_b;
  end

  logic engine_change;
  logic word_accepted;
  logic word_waiting;
  assign engine_change = dut.engine_on ^ engine_on_before;
  assign word_accepted = dsc_valid & dsc_ready;
  assign word_waiting = !dut.u_descriptor.full && dut.u_descriptor.slice_count != 2'd0;

  logic requested_fft_a;
  logic requested_fft_b;
  logic requested_backend_a;
  logic requested_backend_b;
  logic requested_descriptor;
  logic requested_reduction;
  assign requested_fft_a = dut.ld_valid_a | !dut.fft_idle_a | fft_busy_before_a;
  assign requested_fft_b = dut.ld_valid_b | !dut.fft_idle_b | fft_busy_before_b;
  assign requested_backend_a = dut.bins_ready_a | bins_before_a | dut.reduction_busy | engine_change;
  assign requested_backend_b = dut.bins_ready_b | bins_before_b | dut.reduction_busy | engine_change;
  assign requested_descriptor = word_accepted | word_waiting | dut.dsc_done_a | dut.dsc_done_b
                              | dut.bin_rd_a | dut.bin_rd_b | engine_change;
  assign requested_reduction = (dut.engine_on & dut.slot_pending_a & dut.slot_pending_b) | dut.reduction_busy
                             | dut.late_event_a | dut.late_event_b | dut.full_event | engine_change;

  logic working_backend_a;
  logic working_backend_b;
  logic working_reduction;
  assign working_backend_a = dut.u_backend_a.state.name() != "IDLE";
  assign working_backend_b = dut.u_backend_b.state.name() != "IDLE";
  assign working_reduction = dut.u_reduction.state.name() != "IDLE";

  bit judging = 1'b0;

  // cycles in which each request was seen, reported as a note
  int seen [string];
  always @(negedge clk) begin
    if (judging) begin
      seen["ld_valid_a"] += dut.ld_valid_a === 1'b1;
      seen["ld_valid_b"] += dut.ld_valid_b === 1'b1;
      seen["tw_we"] += dut.tw_we === 1'b1;
      seen["bins_ready_a"] += dut.bins_ready_a === 1'b1;
      seen["bins_ready_b"] += dut.bins_ready_b === 1'b1;
      seen["reduction busy"] += dut.reduction_busy === 1'b1;
      seen["engine_on change"] += engine_change === 1'b1;
      seen["word accepted"] += word_accepted === 1'b1;
      seen["word waiting"] += word_waiting === 1'b1;
      seen["dsc_done"] += (dut.dsc_done_a | dut.dsc_done_b) === 1'b1;
      seen["bin_rd"] += (dut.bin_rd_a | dut.bin_rd_b) === 1'b1;
      seen["slot_pending of both"] += (dut.engine_on & dut.slot_pending_a & dut.slot_pending_b) === 1'b1;
      seen["late_event"] += (dut.late_event_a | dut.late_event_b) === 1'b1;
      seen["full_event"] += dut.full_event === 1'b1;
    end
  end

  clock_gate_watch #(
    .NAME         ("u_cg_fft_a"),
    .IDLE_STRETCH (IDLE_STRETCH),
    .SHOWN_FAILS  (SHOWN_FAILS)
  ) watch_fft_a (
    .clk       (clk),
    .gclk      (dut.u_cg_fft_a.gclk),
    .enable    (dut.u_cg_fft_a.enable),
    .requested (requested_fft_a),
    .working   (!dut.fft_idle_a),
    .engine_on (dut.engine_on),
    .scan_en   (scan_en),
    .judging   (judging)
  );

  clock_gate_watch #(
    .NAME         ("u_cg_fft_b"),
    .IDLE_STRETCH (IDLE_STRETCH),
    .SHOWN_FAILS  (SHOWN_FAILS)
  ) watch_fft_b (
    .clk       (clk),
    .gclk      (dut.u_cg_fft_b.gclk),
    .enable    (dut.u_cg_fft_b.enable),
    .requested (requested_fft_b),
    .working   (!dut.fft_idle_b),
    .engine_on (dut.engine_on),
    .scan_en   (scan_en),
    .judging   (judging)
  );

  clock_gate_watch #(
    .NAME         ("u_cg_backend_a"),
    .IDLE_STRETCH (IDLE_STRETCH),
    .SHOWN_FAILS  (SHOWN_FAILS)
  ) watch_backend_a (
    .clk       (clk),
    .gclk      (dut.u_cg_backend_a.gclk),
    .enable    (dut.u_cg_backend_a.enable),
    .requested (requested_backend_a),
    .working   (working_backend_a),
    .engine_on (dut.engine_on),
    .scan_en   (scan_en),
    .judging   (judging)
  );

  clock_gate_watch #(
    .NAME         ("u_cg_backend_b"),
    .IDLE_STRETCH (IDLE_STRETCH),
    .SHOWN_FAILS  (SHOWN_FAILS)
  ) watch_backend_b (
    .clk       (clk),
    .gclk      (dut.u_cg_backend_b.gclk),
    .enable    (dut.u_cg_backend_b.enable),
    .requested (requested_backend_b),
    .working   (working_backend_b),
    .engine_on (dut.engine_on),
    .scan_en   (scan_en),
    .judging   (judging)
  );

  clock_gate_watch #(
    .NAME         ("u_cg_descriptor"),
    .IDLE_STRETCH (IDLE_STRETCH),
    .SHOWN_FAILS  (SHOWN_FAILS)
  ) watch_descriptor (
    .clk       (clk),
    .gclk      (dut.u_cg_descriptor.gclk),
    .enable    (dut.u_cg_descriptor.enable),
    .requested (requested_descriptor),
    .working   (word_accepted | word_waiting),
    .engine_on (dut.engine_on),
    .scan_en   (scan_en),
    .judging   (judging)
  );

  clock_gate_watch #(
    .NAME         ("u_cg_reduction"),
    .IDLE_STRETCH (IDLE_STRETCH),
    .SHOWN_FAILS  (SHOWN_FAILS)
  ) watch_reduction (
    .clk       (clk),
    .gclk      (dut.u_cg_reduction.gclk),
    .enable    (dut.u_cg_reduction.enable),
    .requested (requested_reduction),
    .working   (working_reduction),
    .engine_on (dut.engine_on),
    .scan_en   (scan_en),
    .judging   (judging)
  );

  // case files
  logic [43:0] config_mem [0:63];
  logic [35:0] sample_mem [0:4095];
  logic [35:0] descriptor_mem [0:255];
  logic [35:0] expected_mem [0:1023];
  logic [31:0] twiddle_mem [0:128];
  int config_count;
  int sample_count;
  int descriptor_count;
  int expected_count;
  int held_word = 0;

  int stimulus_faults = 0;
  task automatic stimulus_fault(input string what);
    if (stimulus_faults < SHOWN_FAILS) begin
      $display("  stimulus: %s at %0.1f ns, clk cycle %0d", what, $realtime, clk_cycles);
    end
    stimulus_faults++;
  endtask

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    string missing;

    folder = {"tests/cases/", CASE, "/"};
    missing = "";
    foreach (config_mem[i]) config_mem[i] = 'x;
    foreach (sample_mem[i]) sample_mem[i] = 'x;
    foreach (descriptor_mem[i]) descriptor_mem[i] = 'x;
    foreach (expected_mem[i]) expected_mem[i] = 'x;
    foreach (twiddle_mem[i]) twiddle_mem[i] = 'x;
    if (!file_exists({folder, "config.hex"})) missing = {missing, " ", folder, "config.hex"};
    if (!file_exists({folder, "samples.hex"})) missing = {missing, " ", folder, "samples.hex"};
    if (!file_exists({folder, "descriptors.hex"})) missing = {missing, " ", folder, "descriptors.hex"};
    if (!file_exists({folder, "expected.hex"})) missing = {missing, " ", folder, "expected.hex"};
    if (!file_exists("tests/cases/twiddle.hex")) missing = {missing, " tests/cases/twiddle.hex"};
    if (missing != "") begin
      $display("FAIL gate stimulus: not found:%s", missing);
      $fatal(1, "GATES FAIL: case files missing");
    end
    $readmemh({folder, "config.hex"}, config_mem);
    $readmemh({folder, "samples.hex"}, sample_mem);
    $readmemh({folder, "descriptors.hex"}, descriptor_mem);
    $readmemh({folder, "expected.hex"}, expected_mem);
    $readmemh("tests/cases/twiddle.hex", twiddle_mem);
    config_count = int'(config_mem[0]);
    sample_count = int'(sample_mem[0]);
    descriptor_count = int'(descriptor_mem[0]);
    expected_count = int'(expected_mem[0]);
    for (int i = 1; i < descriptor_count && i < 255; i++) begin
      if (descriptor_mem[i][32] === 1'b1) begin
        held_word = i + 1;
      end
    end
    if ($isunknown({config_mem[0], sample_mem[0], descriptor_mem[0], expected_mem[0], twiddle_mem[0]})
        || config_count > 63 || sample_count > 4095 || descriptor_count > 255 || expected_count > 1023
        || expected_count == 0 || twiddle_mem[0] != 32'd128) begin
      $display("FAIL gate stimulus: case %s or the twiddle table does not fit the bench", CASE);
      $fatal(1, "GATES FAIL: case files unreadable");
    end
  endtask

  // apb, inputs changed a fifth of a period after the edge
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(posedge pclk);
    #(PCLK_NS / 5);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(PCLK_NS / 5);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1 || waits == 400) begin
        break;
      end
      waits++;
    end
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      stimulus_fault($sformatf("APB write %h = %h ended with pready %b, pslverr %b", address, data,
                               apb_pready, apb_pslverr));
    end
    @(posedge pclk);
    #(PCLK_NS / 5);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // sample and descriptor streams, one word a cycle as the ready outputs allow
  // The last descriptor waits until a back-end reports it late, so that the
  // late event opens the reduction's gate as well.
  bit streaming = 1'b0;
  int sample_next = 1;
  int descriptor_next = 1;
  bit late_seen = 1'b0;

  always @(negedge clk) late_seen |= judging && (dut.late_event_a | dut.late_event_b) === 1'b1;

  always @(posedge clk) begin
    #(CLK_NS / 5);
    smp_valid = streaming && sample_next <= sample_count;
    smp_tag = smp_valid ? sample_mem[sample_next][33:32] : '0;
    smp_data = smp_valid ? sample_mem[sample_next][31:0] : '0;
    dsc_valid = streaming && descriptor_next <= descriptor_count && (descriptor_next != held_word || late_seen);
    dsc_last = dsc_valid ? descriptor_mem[descriptor_next][32] : 1'b0;
    dsc_data = dsc_valid ? descriptor_mem[descriptor_next][31:0] : '0;
  end

  always @(negedge clk) begin
    sample_next += smp_valid && smp_ready === 1'b1;
    descriptor_next += dsc_valid && dsc_ready === 1'b1;
  end

  // Result words are compared with the case, summary 1 bits 5:3 masked. The
  // late event comes while the reduction is idle, so its flag in summary 1
  // shows that the reduction's gate opened for it.
  int result_next = 1;
  int result_wrong = 0;
  bit late_flag = 1'b0;
  always @(negedge clk) begin
    logic [32:0] expected;
    logic [32:0] mask;
    if (judging && res_valid === 1'b1 && res_ready) begin
      expected = result_next <= expected_count ? expected_mem[result_next][32:0] : 'x;
      mask = expected[32] === 1'b1 ? ~33'h38 : '1;
      if (({res_last, res_data} & mask) !== (expected & mask)) begin
        result_wrong++;
        stimulus_fault($sformatf("result word %0d is %b %h, expected %b %h", result_next, res_last, res_data,
                                 expected[32], expected[31:0]));
      end
      late_flag |= res_last === 1'b1 && res_data[3] === 1'b1;
      result_next++;
    end
  end

  task automatic scan_window();
    @(posedge clk);
    #(CLK_NS / 5);
    scan_en = 1'b1;
    repeat (SCAN_CYCLES) @(posedge clk);
    #(CLK_NS / 5);
    scan_en = 1'b0;
  endtask

  initial begin
    int failed;
    int release_cycle;
    int results_cycle;

    load_case();

    // both resets from an unknown start
    #(5.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    release_cycle = clk_cycles;
    judging = 1'b1;

    // twiddle table and configuration while disabled
    apb_write(ADDR_TWIDDLE_ADDR, 32'h0);
    for (int i = 1; i <= 128; i++) begin
      apb_write(ADDR_TWIDDLE_DATA, twiddle_mem[i]);
    end
    apb_write(ADDR_CONFIG, 32'h0);
    apb_write(ADDR_FIRST_SC, 32'h0);
    apb_write(ADDR_CP_LENGTH, 32'h0000_2C24);
    apb_write(ADDR_GAIN_INIT, 32'h000E_4000);
    for (int i = 1; i <= config_count; i++) begin
      apb_write(config_mem[i][43:32], config_mem[i][31:0]);
    end

    // the case, then a stretch with every unit idle and the engine on
    streaming = 1'b1;
    apb_write(ADDR_CTRL, 32'h1);
    while (result_next <= expected_count && clk_cycles < release_cycle + RUN_LIMIT) begin
      @(posedge clk);
    end
    results_cycle = clk_cycles;
    repeat (TAIL_CYCLES) @(posedge clk);

    // scan_en with the engine on, then with it off
    scan_window();
    repeat (100) @(posedge clk);
    apb_write(ADDR_CTRL, 32'h0);
    repeat (100) @(posedge clk);
    scan_window();
    repeat (50) @(posedge clk);
    judging = 1'b0;
    repeat (2) @(negedge clk);

    failed = 0;
    failed += watch_fft_a.report();
    failed += watch_fft_b.report();
    failed += watch_backend_a.report();
    failed += watch_backend_b.report();
    failed += watch_descriptor.report();
    failed += watch_reduction.report();
    if (stimulus_faults != 0 || sample_next <= sample_count || descriptor_next <= descriptor_count
        || result_next <= expected_count || !late_seen || !late_flag || held_word == 0) begin
      $display("FAIL gate stimulus: %s", {
        $sformatf("%0d of %0d samples, %0d of %0d descriptor words, %0d of %0d result words, ", sample_next - 1,
                  sample_count, descriptor_next - 1, descriptor_count, result_next - 1, expected_count),
        $sformatf("%s, %s, %0d faults", late_seen ? "late descriptor seen" : "no late descriptor",
                  late_flag ? "late flag set" : "no late flag", stimulus_faults)});
      failed++;
    end else begin
      $display("PASS gate stimulus: %s", {
        $sformatf("case %s, %0d samples and %0d descriptor words taken, ", CASE, sample_count, descriptor_count),
        $sformatf("word %0d held until late and the late flag set, %0d result words as expected by clk cycle %0d",
                  held_word, expected_count, results_cycle - release_cycle)});
    end
    foreach (seen[name]) begin
      if (seen[name] == 0) begin
        $display("note: request %s never seen, so its term of the gate enables is not exercised", name);
      end
    end
    if (failed != 0) begin
      $fatal(1, "GATES FAIL: %0d of 7 checks failed", failed);
    end
    $display("GATES PASS: %0d clk cycles after the release", clk_cycles - release_cycle);
    $finish;
  end

endmodule
