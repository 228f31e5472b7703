module profile_store (
  input  logic         clk,
  input  logic         pw_en,
  input  logic [2:0]   pw_stream,
  input  logic [7:0]   pw_addr,
  input  logic [63:0]  pw_data,
  input  logic         rd_req,
  input  logic [7:0]   rd_addr,
  output logic         rd_grant,
  output logic [511:0] rd_data
);
endmodule
