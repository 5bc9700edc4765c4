module capture_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_req,
  input  logic [1:0]  wr_bank,
  input  logic        rd_req_a,
  input  logic [1:0]  rd_bank_a,
  input  logic        rd_req_b,
  input  logic [1:0]  rd_bank_b,
  input  logic [10:0] space,
  input  logic [1:0]  slice_count,
  output logic        wr_grant,
  output logic        rd_grant_a,
  output logic        rd_grant_b
);

  // writer first, then reader a, then reader b
  logic a_meets_writer;
  logic b_meets_writer;
  logic b_meets_a;

  assign a_meets_writer = wr_req && (rd_bank_a == wr_bank);
  assign b_meets_writer = wr_req && (rd_bank_b == wr_bank);
  assign b_meets_a      = rd_req_a && (rd_bank_b == rd_bank_a);

  assign wr_grant   = wr_req;
  assign rd_grant_a = rd_req_a && !a_meets_writer;
  assign rd_grant_b = rd_req_b && !b_meets_writer && !b_meets_a;

endmodule
