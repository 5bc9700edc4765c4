module sram_tp_256x32 (
  input  logic        clk,

  input  logic        ce_a,
  input  logic        we_a,
  input  logic [7:0]  addr_a,
  input  logic [31:0] wdata_a,
  output logic [31:0] rdata_a,

  input  logic        ce_b,
  input  logic        we_b,
  input  logic [7:0]  addr_b,
  input  logic [31:0] wdata_b,
  output logic [31:0] rdata_b
);

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (ce_a),
    .A_WEN       (we_a),
    .A_REN       (~we_a),
    .A_ADDR      (addr_a),
    .A_DIN       (wdata_a),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata_a),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (ce_b),
    .B_WEN       (we_b),
    .B_REN       (~we_b),
    .B_ADDR      (addr_b),
    .B_DIN       (wdata_b),
    .B_DLY       (1'b1),
    .B_DOUT      (rdata_b),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
