module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic release_q;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta      <= 1'b0;
      release_q <= 1'b0;
    end else begin
      meta      <= 1'b1;
      release_q <= meta;
    end
  end

  // scan drives the reset pin directly
  assign rst_n = test_mode ? arst_n : release_q;

endmodule
