module serial_divider #(
  parameter int NUMERATOR_WIDTH   = 30,
  parameter int DENOMINATOR_WIDTH = 16,
  parameter int QUOTIENT_WIDTH    = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,
  input  logic [NUMERATOR_WIDTH-1:0]   numerator,
  input  logic [DENOMINATOR_WIDTH-1:0] denominator,
  output logic [QUOTIENT_WIDTH-1:0]    quotient,
  output logic                         done
);

  // restoring division, one quotient bit a cycle
  localparam int COUNT_WIDTH = $clog2(QUOTIENT_WIDTH + 1);

  logic [DENOMINATOR_WIDTH-1:0] divisor;
  logic [DENOMINATOR_WIDTH:0]   remainder;
  logic [DENOMINATOR_WIDTH:0]   trial;
  logic [COUNT_WIDTH-1:0]       count;
  logic                         busy;

  assign trial = {remainder[DENOMINATOR_WIDTH-1:0], quotient[QUOTIENT_WIDTH-1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy  <= 1'b1;
        count <= COUNT_WIDTH'(QUOTIENT_WIDTH);
      end else if (busy) begin
        count <= count - 1'b1;
        if (count == COUNT_WIDTH'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // the quotient must fit in QUOTIENT_WIDTH bits, so the high numerator bits start below the divisor
  // and the low ones enter from the top of the quotient register as it shifts
  always_ff @(posedge clk) begin
    if (start) begin
      divisor   <= denominator;
      remainder <= (DENOMINATOR_WIDTH + 1)'(numerator[NUMERATOR_WIDTH-1:QUOTIENT_WIDTH]);
      quotient  <= numerator[QUOTIENT_WIDTH-1:0];
    end else if (busy) begin
      if (trial >= {1'b0, divisor}) begin
        remainder <= trial - {1'b0, divisor};
        quotient  <= {quotient[QUOTIENT_WIDTH-2:0], 1'b1};
      end else begin
        remainder <= trial;
        quotient  <= {quotient[QUOTIENT_WIDTH-2:0], 1'b0};
      end
    end
  end

endmodule
