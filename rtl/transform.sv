module transform
  import prach_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         load_valid,
  output logic         load_ready,
  input  logic [7:0]   load_index,
  input  logic [63:0]  load_point,
  input  logic         load_first,
  input  logic         load_last,
  input  logic [2:0]   load_stream,
  input  root_tag_t    load_tag,
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [6:0]   drain_word,
  output logic [63:0]  drain_point0,
  output logic [63:0]  drain_point1,
  output logic [2:0]   drain_stream,
  output root_tag_t    drain_tag
);
endmodule
