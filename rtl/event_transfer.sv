// Moves event counts from clk to axi_clk. The two clocks are synchronous,
// axi_clk at half rate. A toggle from the axi_clk side shows which clk cycle
// begins with an axi_clk edge; in that cycle the pending counts move into
// the transfer registers, which then hold for two clk cycles so that exactly
// one axi_clk edge takes them.
module event_transfer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_toggle,
  input  logic       stream_drop,
  input  logic [1:0] occasion_drops,
  input  logic [1:0] overflow_events,
  output logic [2:0] stream_drop_count,
  output logic [2:0] occasion_drop_count,
  output logic [2:0] overflow_count,
  output logic       datapath_reset
);

  logic       toggle_seen;
  logic       axi_edge_cycle;
  logic [2:0] stream_pending;
  logic [2:0] occasion_pending;
  logic [2:0] overflow_pending;
  logic [2:0] stream_sum;
  logic [2:0] occasion_sum;
  logic [2:0] overflow_sum;

  assign axi_edge_cycle = axi_toggle ^ toggle_seen;

  // Pending plus this cycle, saturating at 7
  logic [3:0] stream_wide;
  logic [3:0] occasion_wide;
  logic [3:0] overflow_wide;

  always_comb begin
    stream_wide = {1'b0, stream_pending} + {3'b000, stream_drop};
    occasion_wide = {1'b0, occasion_pending} + {2'b00, occasion_drops};
    overflow_wide = {1'b0, overflow_pending} + {2'b00, overflow_events};
    stream_sum = stream_wide[3] ? 3'd7 : stream_wide[2:0];
    occasion_sum = occasion_wide[3] ? 3'd7 : occasion_wide[2:0];
    overflow_sum = overflow_wide[3] ? 3'd7 : overflow_wide[2:0];
  end

  always_ff @(posedge clk) begin
    toggle_seen <= axi_toggle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_pending <= 3'd0;
      occasion_pending <= 3'd0;
      overflow_pending <= 3'd0;
      stream_drop_count <= 3'd0;
      occasion_drop_count <= 3'd0;
      overflow_count <= 3'd0;
      datapath_reset <= 1'b1;
    end else begin
      datapath_reset <= 1'b0;
      if (axi_edge_cycle) begin
        stream_drop_count <= stream_sum;
        occasion_drop_count <= occasion_sum;
        overflow_count <= overflow_sum;
        stream_pending <= 3'd0;
        occasion_pending <= 3'd0;
        overflow_pending <= 3'd0;
      end else begin
        stream_pending <= stream_sum;
        occasion_pending <= occasion_sum;
        overflow_pending <= overflow_sum;
      end
    end
  end

endmodule
