module leading_zero_count #(
  parameter int WIDTH = 64,
  localparam int COUNT_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count,
  output logic                   zero
);

  // binary tree from the msb side, node i of each level replacing nodes 2i and 2i+1
  logic [WIDTH-1:0]       found;
  logic [COUNT_WIDTH-1:0] zeros [WIDTH];

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      found[i] = value[WIDTH-1-i];
      zeros[i] = '0;
    end

    for (int level = 1; level <= COUNT_WIDTH; level++) begin
      for (int i = 0; i < (WIDTH >> level); i++) begin
        zeros[i] = found[2*i] ? zeros[2*i] : zeros[2*i+1] | COUNT_WIDTH'(1 << (level - 1));
        found[i] = found[2*i] | found[2*i+1];
      end
    end

    count = zeros[0];
    zero  = !found[0];
  end

endmodule
