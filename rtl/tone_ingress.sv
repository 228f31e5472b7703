module tone_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [63:0]  tone_tdata,
  input  logic [7:0]   tone_tuser,
  input  logic         tone_tlast,
  input  logic         tone_tvalid,
  output logic         tone_tready,
  output logic         wr_en,
  output logic [1:0]   wr_macro,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,
  output logic [1:0]   slot_full,
  output logic [3:0]   slot0_ctx,
  output logic [3:0]   slot1_ctx,
  output logic [1:0]   slot_occasion,
  input  logic         slot_release,
  input  logic         slot_release_id,
  output logic         stream_drop,
  output logic         occasion_drop
);
endmodule
