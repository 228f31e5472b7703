module tone_buffer (
  input  logic         clk,
  input  logic         wr_en,
  input  logic [1:0]   wr_macro,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_en,
  input  logic [1:0]   rd_macro,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data
);
endmodule
