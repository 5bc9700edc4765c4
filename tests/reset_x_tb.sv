`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_NS = 8.70;
  localparam real PCLK_NS = 20.0;
  localparam real PCLK_OFFSET_NS = 3.1;
  localparam real RESET_NS = 120.0;
  localparam int RUN_CYCLES = 800;
  localparam int SAMPLES = 48;
  localparam int SHOWN_FAILS = 3;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CP_LENGTH = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_SLOT_COUNT = 12'h020;
  localparam logic [11:0] ADDR_FULL_COUNT = 12'h028;

  // ports, with data left unknown wherever it is not valid
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'bx;
  logic        presetn = 1'bx;
  logic [31:0] smp_data = 'x;
  logic [1:0]  smp_tag = 'x;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [31:0] dsc_data = 'x;
  logic        dsc_last = 1'bx;
  logic        dsc_valid = 1'b0;
  logic        dsc_ready;
  logic [31:0] res_data;
  logic        res_last;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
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

  // unknown outputs, counted by name
  int unknown [string];
  int checked [string];
  bit judging = 1'b0;
  int clk_cycles = 0;

  task automatic note(input string name, input logic [31:0] value, input string clock_name, input int cycle);
    checked[name]++;
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
      end
      if (unknown[name] < SHOWN_FAILS) begin
        $display("  %s unknown (%0h) at %0.1f ns, %s cycle %0d", name, value, $realtime, clock_name, cycle);
      end
      unknown[name]++;
    end
  endtask

  // Outputs are read at the falling edge, clear of the edge that changes them.
  always @(negedge clk) begin
    clk_cycles++;
    if (judging) begin
      note("smp_ready", smp_ready, "clk", clk_cycles);
      note("dsc_ready", dsc_ready, "clk", clk_cycles);
      note("res_valid", res_valid, "clk", clk_cycles);
      note("res_last", res_last, "clk", clk_cycles);
      if (res_valid === 1'b1) begin
        note("res_data", res_data, "clk", clk_cycles);
      end
    end
  end

  int pclk_cycles = 0;
  always @(negedge pclk) begin
    pclk_cycles++;
    if (judging) begin
      note("apb_pready", apb_pready, "pclk", pclk_cycles);
      note("apb_pslverr", apb_pslverr, "pclk", pclk_cycles);
    end
  end

  // apb, inputs changed a fifth of a period after the edge
  bit busy_seen = 1'b0;
  task automatic apb_access(input bit writing, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(posedge pclk);
    #(PCLK_NS / 5);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = writing;
    apb_paddr = address;
    apb_pwdata = writing ? data : 'x;
    @(posedge pclk);
    #(PCLK_NS / 5);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1 || waits == 64) begin
        break;
      end
      waits++;
    end
    if (!writing) begin
      note("apb_prdata", apb_prdata, "pclk", pclk_cycles);
      busy_seen |= address == ADDR_STATUS && apb_prdata[0] === 1'b1;
    end
    @(posedge pclk);
    #(PCLK_NS / 5);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  // a few samples, the first a symbol start with the long prefix
  int accepted = 0;
  task automatic offer_samples();
    for (int sample = 0; sample < SAMPLES; sample++) begin
      @(posedge clk);
      #(CLK_NS / 5);
      smp_valid = 1'b1;
      smp_tag = sample == 0 ? 2'b11 : 2'b00;
      smp_data = {16'(sample * 97), 16'(-sample * 31)};
      do begin
        @(negedge clk);
      end while (smp_ready !== 1'b1 && clk_cycles < RUN_CYCLES);
      accepted += smp_ready === 1'b1;
    end
    @(posedge clk);
    #(CLK_NS / 5);
    smp_valid = 1'b0;
    smp_tag = 'x;
    smp_data = 'x;
  endtask

  initial begin
    int failed;
    int release_cycle;

    // both resets from an unknown start
    #(5.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(3 * CLK_NS);
    judging = 1'b1;
    #(RESET_NS - 3 * CLK_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    release_cycle = clk_cycles;

    // configure, enable, offer samples and read back
    fork
      begin
        apb_access(1'b1, ADDR_CONFIG, 32'h0000_0000);
        apb_access(1'b1, ADDR_CP_LENGTH, 32'h0000_2C24);
        apb_access(1'b0, ADDR_STATUS, '0);
        apb_access(1'b1, ADDR_CTRL, 32'h0000_0001);
        repeat (4) apb_access(1'b0, ADDR_STATUS, '0);
        apb_access(1'b0, ADDR_CONFIG, '0);
        apb_access(1'b0, ADDR_CTRL, '0);
      end
      begin
        repeat (40) @(posedge clk);
        offer_samples();
      end
    join
    while (clk_cycles < release_cycle + RUN_CYCLES) begin
      apb_access(1'b0, ADDR_STATUS, '0);
      apb_access(1'b0, ADDR_SLOT_COUNT, '0);
      apb_access(1'b0, ADDR_FULL_COUNT, '0);
    end

    judging = 1'b0;
    failed = 0;
    foreach (checked[name]) begin
      if (unknown.exists(name)) begin
        $display("FAIL reset %s: unknown in %0d of %0d checks", name, unknown[name], checked[name]);
        failed++;
      end else begin
        $display("PASS reset %s: known in all %0d checks", name, checked[name]);
      end
    end
    if (!checked.exists("res_data")) begin
      $display("note: res_valid never rose, so res_data was not read");
    end
    if (!busy_seen || accepted != SAMPLES) begin
      $display("FAIL reset stimulus: STATUS.busy %s, %0d of %0d samples accepted",
               busy_seen ? "seen" : "never seen", accepted, SAMPLES);
      failed++;
    end else begin
      $display("PASS reset stimulus: engine enabled, %0d samples accepted", accepted);
    end
    if (failed != 0) begin
      $fatal(1, "RESET FAIL: %0d outputs unknown after reset", failed);
    end
    $display("RESET PASS: %0d clk cycles after release", clk_cycles - release_cycle);
    $finish;
  end

endmodule
