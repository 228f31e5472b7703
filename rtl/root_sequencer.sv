module root_sequencer
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slot_full,
  input  logic [3:0]  slot0_ctx,
  input  logic [3:0]  slot1_ctx,
  input  logic [1:0]  slot_occasion,
  output logic        slot_release,
  output logic        slot_release_id,
  input  ctx_entry_t  ctx_table [16],
  output logic        job_valid,
  input  logic        job_ready,
  output logic        job_slot,
  output logic [2:0]  job_stream,
  output logic [7:0]  job_root_u,
  output logic        job_last,
  output root_tag_t   job_tag,
  input  logic        corr_slot_done,
  input  logic        half_free,
  input  logic        half_free_id,
  output logic        occasion_drop
);
endmodule
