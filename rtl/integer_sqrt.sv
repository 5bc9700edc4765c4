module integer_sqrt #(
  parameter int ROOT_WIDTH = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic [1:0]              digits,
  output logic [ROOT_WIDTH-1:0]   root,
  output logic                    done
);

  // digit by digit, with the radicand shifted in by the caller two bits a
  // cycle, the highest first, from the cycle after the start
  localparam int COUNT_WIDTH = $clog2(ROOT_WIDTH + 1);

  logic [ROOT_WIDTH+1:0]   remainder;
  logic [ROOT_WIDTH+3:0]   widened;
  logic [ROOT_WIDTH+3:0]   trial;
  logic [COUNT_WIDTH-1:0]  count;
  logic                    busy;

  assign widened = {remainder, digits};
  assign trial   = {2'b00, root, 2'b01};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy  <= 1'b1;
        count <= COUNT_WIDTH'(ROOT_WIDTH);
      end else if (busy) begin
        count <= count - 1'b1;
        if (count == COUNT_WIDTH'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= '0;
      root      <= '0;
    end else if (busy) begin
      if (widened >= trial) begin
        remainder <= (ROOT_WIDTH + 2)'(widened - trial);
        root      <= {root[ROOT_WIDTH-2:0], 1'b1};
      end else begin
        remainder <= (ROOT_WIDTH + 2)'(widened);
        root      <= {root[ROOT_WIDTH-2:0], 1'b0};
      end
    end
  end

endmodule
