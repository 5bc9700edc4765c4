`timescale 1ns / 1ps

module fit_unit_tb;

  localparam int MAX_LATENCY = 40;
  localparam int SHOWN_FAILS = 5;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic signed [37:0] p_re = '0;
  logic signed [37:0] p_im = '0;
  logic        [33:0] q = '0;
  logic        [41:0] w = '0;
  logic               busy;
  logic               done;
  logic        [15:0] fit;
  logic        [15:0] code_a = '0;
  logic        [15:0] code_b = '0;
  logic               below;

  always #4.35 clk = !clk;

  fit_unit u_fit (
    .clk   (clk),
    .rst_n (rst_n),
    .start (start),
    .p_re  (p_re),
    .p_im  (p_im),
    .q     (q),
    .w     (w),
    .busy  (busy),
    .done  (done),
    .fit   (fit)
  );

  fit_below u_below (
    .a     (code_a),
    .b     (code_b),
    .below (below)
  );

  int sums = 0;
  int pairs = 0;
  int misses = 0;
  int latency = 0;
  int longest = 0;

  function automatic void miss(input string what);
    if (misses < SHOWN_FAILS) begin
      $display("  %s", what);
    end
    misses++;
  endfunction

  // inputs change while the unit works, since it must hold its own copy
  task automatic scramble();
    p_re = {$urandom, $urandom};
    p_im = {$urandom, $urandom};
    q    = {$urandom, $urandom};
    w    = {$urandom, $urandom};
  endtask

  task automatic run_sums(input string path);
    int file;
    logic [167:0] word;
    logic [15:0] expected;
    logic [15:0] held;
    int gap;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL fit: no vectors in %s", path);
      $fatal(1, "FIT FAIL: vectors missing");
    end

    gap = 1;
    while ($fscanf(file, "%h\n", word) == 1) begin
      {p_re, p_im, q, w, expected} = word;
      if (gap != 0) begin
        @(negedge clk);
      end
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      latency = 1;
      scramble();
      if (!busy) begin
        miss($sformatf("sums %0d: not busy after the start", sums));
      end

      while (!done && latency <= MAX_LATENCY) begin
        @(negedge clk);
        latency++;
      end
      longest = latency > longest ? latency : longest;

      if (!done) begin
        miss($sformatf("sums %0d: no done within %0d cycles", sums, MAX_LATENCY));
      end else if (fit !== expected) begin
        miss($sformatf("sums %0d (P %0d %0d, Q %0d, W %0d): fit %h, expected %h",
                       sums, $signed(word[167:130]), $signed(word[129:92]), word[91:58], word[57:16],
                       fit, expected));
      end

      // the code holds until the next start, which may come at the done pulse
      held = fit;
      gap = $urandom_range(0, 3);
      repeat (gap) begin
        @(negedge clk);
        if (done || busy || fit !== held) begin
          miss($sformatf("sums %0d: fit %h from %h, done %b, busy %b after the done pulse", sums, fit, held, done, busy));
        end
      end
      sums++;
    end
    $fclose(file);
  endtask

  task automatic run_pairs(input string path);
    int file;
    logic [35:0] word;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL below: no pairs in %s", path);
      $fatal(1, "FIT FAIL: vectors missing");
    end

    while ($fscanf(file, "%h\n", word) == 1) begin
      code_a = word[35:20];
      code_b = word[19:4];
      #1;
      if (below !== word[0]) begin
        miss($sformatf("pair %0d: %h below %h gives %b, expected %b", pairs, code_a, code_b, below, word[0]));
      end
      pairs++;
    end
    $fclose(file);
  endtask

  initial begin
    string folder;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/fit_unit";
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    run_sums({folder, "/fit.hex"});
    run_pairs({folder, "/below.hex"});

    if (sums == 0 || pairs == 0) begin
      $display("FAIL fit: %0d sums and %0d pairs read", sums, pairs);
      $fatal(1, "FIT FAIL: no vectors");
    end
    if (misses != 0) begin
      $display("FAIL fit: %0d misses in %0d sums and %0d pairs", misses, sums, pairs);
      $fatal(1, "FIT FAIL");
    end
    $display("FIT PASS: %0d sums and %0d pairs agree with the expected codes, latency %0d cycles", sums, pairs, longest);
    $finish;
  end

endmodule
