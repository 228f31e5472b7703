module correlator
  import prach_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_slot,
  input  logic [2:0]   job_stream,
  input  logic [7:0]   job_root_u,
  input  logic         job_last,
  input  root_tag_t    job_tag,
  output logic         rd_en,
  output logic [1:0]   rd_macro,
  output logic [7:0]   rd_addr,
  input  logic [127:0] rd_data,
  output logic         slot_done,
  output logic         load_valid,
  input  logic         load_ready,
  output logic [7:0]   load_index,
  output logic [63:0]  load_point,
  output logic         load_first,
  output logic         load_last,
  output logic [2:0]   load_stream,
  output root_tag_t    load_tag
);
endmodule
