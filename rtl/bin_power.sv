module bin_power
  import prach_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         drain_valid,
  output logic         drain_ready,
  input  logic [6:0]   drain_word,
  input  logic [63:0]  drain_point0,
  input  logic [63:0]  drain_point1,
  input  logic [2:0]   drain_stream,
  input  root_tag_t    drain_tag,
  output logic         pw_en,
  output logic [2:0]   pw_stream,
  output logic [7:0]   pw_addr,
  output logic [63:0]  pw_data,
  output logic         n1_valid,
  output logic [2:0]   n1_stream,
  output logic [39:0]  n1_sum,
  output logic [8:0]   n1_count,
  output logic         root_written,
  output root_tag_t    root_written_tag
);
endmodule
