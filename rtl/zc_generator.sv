module zc_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  root_u,
  input  logic        advance,
  output logic [15:0] ref_cos,
  output logic [15:0] ref_sin
);
endmodule
