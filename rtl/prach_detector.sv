// PRACH detector: tone ingress and buffer, Zadoff-Chu correlation, radix-4
// transform, bin power into per-stream profiles, noise-normalized combining
// and CFAR detection, with an AXI4-Lite control slave on axi_clk.
module prach_detector
  import prach_pkg::*;
#(
  parameter int DETECTOR_LANES = 1
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  input  logic [63:0] s_axis_tone_tdata,
  input  logic [7:0]  s_axis_tone_tuser,
  input  logic        s_axis_tone_tlast,
  input  logic        s_axis_tone_tvalid,
  output logic        s_axis_tone_tready,

  output logic [63:0] m_axis_result_tdata,
  output logic        m_axis_result_tlast,
  output logic        m_axis_result_tvalid,
  input  logic        m_axis_result_tready,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets
  logic clk_rst_n;
  logic axi_sync_rst_n;

  reset_sync u_clk_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (clk_rst_n)
  );

  reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_pin_n (axi_rst_n),
    .test_mode (test_mode),
    .rst_n     (axi_sync_rst_n)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 16'd0;

  // Ingress and tone buffer
  logic         tone_wr_en;
  logic [1:0]   tone_wr_macro;
  logic [7:0]   tone_wr_addr;
  logic [127:0] tone_wr_data;
  logic         tone_rd_en;
  logic [1:0]   tone_rd_macro;
  logic [7:0]   tone_rd_addr;
  logic [127:0] tone_rd_data;
  logic [1:0]   slot_full;
  logic [3:0]   slot0_ctx;
  logic [3:0]   slot1_ctx;
  logic [1:0]   slot_occasion;
  logic         slot_release;
  logic         slot_release_id;
  logic         stream_drop;
  logic         ingress_occasion_drop;

  tone_ingress u_ingress (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .test_enable     (scan_en),
    .tone_tdata      (s_axis_tone_tdata),
    .tone_tuser      (s_axis_tone_tuser),
    .tone_tlast      (s_axis_tone_tlast),
    .tone_tvalid     (s_axis_tone_tvalid),
    .tone_tready     (s_axis_tone_tready),
    .wr_en           (tone_wr_en),
    .wr_macro        (tone_wr_macro),
    .wr_addr         (tone_wr_addr),
    .wr_data         (tone_wr_data),
    .slot_full       (slot_full),
    .slot0_ctx       (slot0_ctx),
    .slot1_ctx       (slot1_ctx),
    .slot_occasion   (slot_occasion),
    .slot_release    (slot_release),
    .slot_release_id (slot_release_id),
    .stream_drop     (stream_drop),
    .occasion_drop   (ingress_occasion_drop)
  );

  tone_buffer u_tone_buffer (
    .clk      (clk),
    .wr_en    (tone_wr_en),
    .wr_macro (tone_wr_macro),
    .wr_addr  (tone_wr_addr),
    .wr_data  (tone_wr_data),
    .rd_en    (tone_rd_en),
    .rd_macro (tone_rd_macro),
    .rd_addr  (tone_rd_addr),
    .rd_data  (tone_rd_data)
  );

  // Root sequencing
  ctx_entry_t ctx_table [16];
  logic       job_valid;
  logic       job_ready;
  logic       job_slot;
  logic [2:0] job_stream;
  logic [7:0] job_root_inverse;
  logic       job_last;
  root_tag_t  job_tag;
  logic       corr_slot_done;
  logic       half_free;
  logic       half_free_id;
  logic       sequencer_occasion_drop;

  root_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .slot_full       (slot_full),
    .slot0_ctx       (slot0_ctx),
    .slot1_ctx       (slot1_ctx),
    .slot_occasion   (slot_occasion),
    .slot_release    (slot_release),
    .slot_release_id (slot_release_id),
    .ctx_table       (ctx_table),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_slot        (job_slot),
    .job_stream      (job_stream),
    .job_root_inverse (job_root_inverse),
    .job_last        (job_last),
    .job_tag         (job_tag),
    .corr_slot_done  (corr_slot_done),
    .half_free       (half_free),
    .half_free_id    (half_free_id),
    .occasion_drop   (sequencer_occasion_drop)
  );

  // Correlation
  logic        load_valid;
  logic        load_ready;
  logic [7:0]  load_index;
  logic [63:0] load_point;
  logic        load_first;
  logic        load_last;
  logic [2:0]  load_stream;
  root_tag_t   load_tag;

  correlator u_correlator (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .test_enable (scan_en),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_slot    (job_slot),
    .job_stream  (job_stream),
    .job_root_inverse  (job_root_inverse),
    .job_last    (job_last),
    .job_tag     (job_tag),
    .rd_en       (tone_rd_en),
    .rd_macro    (tone_rd_macro),
    .rd_addr     (tone_rd_addr),
    .rd_data     (tone_rd_data),
    .slot_done   (corr_slot_done),
    .load_valid  (load_valid),
    .load_ready  (load_ready),
    .load_index  (load_index),
    .load_point  (load_point),
    .load_first  (load_first),
    .load_last   (load_last),
    .load_stream (load_stream),
    .load_tag    (load_tag)
  );

  // Transform
  logic        drain_valid;
  logic        drain_ready;
  logic [6:0]  drain_word;
  logic [63:0] drain_point0;
  logic [63:0] drain_point1;
  logic [2:0]  drain_stream;
  root_tag_t   drain_tag;

  transform u_transform (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .test_enable  (scan_en),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_index   (load_index),
    .load_point   (load_point),
    .load_first   (load_first),
    .load_last    (load_last),
    .load_stream  (load_stream),
    .load_tag     (load_tag),
    .drain_valid  (drain_valid),
    .drain_ready  (drain_ready),
    .drain_word   (drain_word),
    .drain_point0 (drain_point0),
    .drain_point1 (drain_point1),
    .drain_stream (drain_stream),
    .drain_tag    (drain_tag)
  );

  // Bin power and profiles
  logic         pw_en;
  logic [2:0]   pw_stream;
  logic [7:0]   pw_addr;
  logic [63:0]  pw_data;
  logic         n1_valid;
  logic [2:0]   n1_stream;
  logic [39:0]  n1_sum;
  logic [8:0]   n1_count;
  logic         root_written;
  root_tag_t    root_written_tag;
  logic         profile_rd_req;
  logic [7:0]   profile_rd_addr;
  logic         profile_rd_grant;
  logic [511:0] profile_rd_data;

  bin_power u_bin_power (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .test_enable      (scan_en),
    .drain_valid      (drain_valid),
    .drain_ready      (drain_ready),
    .drain_word       (drain_word),
    .drain_point0     (drain_point0),
    .drain_point1     (drain_point1),
    .drain_stream     (drain_stream),
    .drain_tag        (drain_tag),
    .pw_en            (pw_en),
    .pw_stream        (pw_stream),
    .pw_addr          (pw_addr),
    .pw_data          (pw_data),
    .n1_valid         (n1_valid),
    .n1_stream        (n1_stream),
    .n1_sum           (n1_sum),
    .n1_count         (n1_count),
    .root_written     (root_written),
    .root_written_tag (root_written_tag)
  );

  profile_store u_profile_store (
    .clk         (clk),
    .test_enable (scan_en),
    .pw_en     (pw_en),
    .pw_stream (pw_stream),
    .pw_addr   (pw_addr),
    .pw_data   (pw_data),
    .rd_req    (profile_rd_req),
    .rd_addr   (profile_rd_addr),
    .rd_grant  (profile_rd_grant),
    .rd_data   (profile_rd_data)
  );

  // Detector
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        res_last;
  logic [1:0]  overflow_events;

  logic [3:0]        root_ctx;
  logic [15:0]       root_min_floor;
  logic              floor_start;
  logic              floor_second;
  logic              floor_done;
  logic              set_clear;
  logic              set_valid;
  logic [7:0][1:0]   set_add;
  logic              map_update;
  logic              map_done;
  logic [7:0][11:0]  reciprocal_mantissa;
  logic [7:0][5:0]   reciprocal_shift;
  logic [23:0]       noise_mean;
  logic              combine_valid;
  logic              metric_valid;
  logic [DETECTOR_LANES-1:0][26:0] metric;

  noise_estimator u_noise_estimator (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .test_enable         (scan_en),
    .n1_valid            (n1_valid),
    .n1_stream           (n1_stream),
    .n1_sum              (n1_sum),
    .n1_count            (n1_count),
    .root_ctx            (root_ctx),
    .root_min_floor      (root_min_floor),
    .floor_start         (floor_start),
    .floor_second        (floor_second),
    .floor_done          (floor_done),
    .set_clear           (set_clear),
    .set_valid           (set_valid),
    .set_add             (set_add),
    .rd_data             (profile_rd_data),
    .map_update          (map_update),
    .map_done            (map_done),
    .reciprocal_mantissa (reciprocal_mantissa),
    .reciprocal_shift    (reciprocal_shift),
    .noise_mean          (noise_mean)
  );

  combiner #(.DETECTOR_LANES(DETECTOR_LANES)) u_combiner (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .test_enable         (scan_en),
    .in_valid            (combine_valid),
    .rd_data             (profile_rd_data),
    .reciprocal_mantissa (reciprocal_mantissa),
    .reciprocal_shift    (reciprocal_shift),
    .out_valid           (metric_valid),
    .out_metric          (metric)
  );

  cfar_detector #(.DETECTOR_LANES(DETECTOR_LANES)) u_cfar_detector (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .test_enable      (scan_en),
    .root_written     (root_written),
    .root_written_tag (root_written_tag),
    .rd_req           (profile_rd_req),
    .rd_addr          (profile_rd_addr),
    .rd_grant         (profile_rd_grant),
    .combine_valid    (combine_valid),
    .metric_valid     (metric_valid),
    .metric           (metric),
    .root_ctx         (root_ctx),
    .root_min_floor   (root_min_floor),
    .floor_start      (floor_start),
    .floor_second     (floor_second),
    .floor_done       (floor_done),
    .set_clear        (set_clear),
    .set_valid        (set_valid),
    .set_add          (set_add),
    .map_update       (map_update),
    .map_done         (map_done),
    .noise_mean       (noise_mean),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .res_last         (res_last),
    .half_free        (half_free),
    .half_free_id     (half_free_id),
    .overflow_events  (overflow_events)
  );

  // Results
  result_egress u_result_egress (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .result_tdata  (m_axis_result_tdata),
    .result_tlast  (m_axis_result_tlast),
    .result_tvalid (m_axis_result_tvalid),
    .result_tready (m_axis_result_tready)
  );

  // Status events to axi_clk
  logic [1:0] occasion_drop_events;

  assign occasion_drop_events = {1'b0, sequencer_occasion_drop} + {1'b0, ingress_occasion_drop};

  logic       axi_toggle;
  logic [2:0] stream_drop_count;
  logic [2:0] occasion_drop_count;
  logic [2:0] overflow_count;
  logic       datapath_reset;

  event_transfer u_event_transfer (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .axi_toggle          (axi_toggle),
    .stream_drop         (stream_drop),
    .occasion_drops      (occasion_drop_events),
    .overflow_events     (overflow_events),
    .stream_drop_count   (stream_drop_count),
    .occasion_drop_count (occasion_drop_count),
    .overflow_count      (overflow_count),
    .datapath_reset      (datapath_reset)
  );

  // Control registers
  axil_regs u_axil_regs (
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_sync_rst_n),
    .test_enable         (scan_en),
    .awaddr              (s_axil_awaddr),
    .awvalid             (s_axil_awvalid),
    .awready             (s_axil_awready),
    .wdata               (s_axil_wdata),
    .wvalid              (s_axil_wvalid),
    .wready              (s_axil_wready),
    .bresp               (s_axil_bresp),
    .bvalid              (s_axil_bvalid),
    .bready              (s_axil_bready),
    .araddr              (s_axil_araddr),
    .arvalid             (s_axil_arvalid),
    .arready             (s_axil_arready),
    .rdata               (s_axil_rdata),
    .rresp               (s_axil_rresp),
    .rvalid              (s_axil_rvalid),
    .rready              (s_axil_rready),
    .ctx_table           (ctx_table),
    .axi_toggle          (axi_toggle),
    .stream_drop_count   (stream_drop_count),
    .occasion_drop_count (occasion_drop_count),
    .overflow_count      (overflow_count),
    .datapath_reset      (datapath_reset)
  );

endmodule
