module result_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [63:0] res_data,
  input  logic        res_last,
  output logic [63:0] result_tdata,
  output logic        result_tlast,
  output logic        result_tvalid,
  input  logic        result_tready
);
endmodule
