// Window position of the two bins of the current profile word, stepped one
// word at a time through a pass. Bin b sits at delay floor((139 b + 69) / 256),
// and delays are counted here from the guard before window 0, so that each
// window begins with its guard delays, which hold no peak but belong to the
// window for the noise sets. Along the profile come window 0, the gap of
// unassigned delays and then windows n_per-1 down to 1, since preamble v peaks
// at delay -v ncs mod 139, and the guard of window 0 ends the profile. The
// state holds the label of the segment of bin 2w and of the two after it, and
// a single window ends only at bin 255.
module window_tracker
  import prach_pkg::*;
(
  input  logic           clk,
  input  logic           clear,
  input  logic           advance,
  input  logic           single_window,
  input  logic [7:0]     ncs,
  input  logic [7:0]     n_per,
  input  logic [7:0]     gap,
  output logic [6:0]     word,
  output logic [1:0]     assigned,
  output logic [1:0]     search,
  output logic [1:0]     first,
  output logic [1:0]     last,
  output logic [1:0][7:0] window,
  output logic           odd_next,
  output logic [7:0]     window_next,
  output logic [1:0]     late
);

  logic [1:0]  guard;
  logic [15:0] position;
  logic [7:0]  delay_odd;
  logic [7:0]  delay_next;
  logic [7:0]  window_even;
  logic [7:0]  window_plus1;
  logic [7:0]  window_plus2;
  logic [7:0]  window_plus3;
  logic [7:0]  window_plus4;
  logic [8:0]  boundary;
  logic [8:0]  boundary_plus;
  logic [15:0] base_position;
  logic [7:0]  base_even;
  logic [7:0]  base_odd;
  logic [7:0]  base_next;
  logic [8:0]  segment_start;
  logic        first_even;
  logic        inside_even;
  logic        inside_plus1;
  logic        inside_plus2;
  logic        inside_plus3;
  logic        inside_plus4;
  logic [7:0]  first_label;

  logic        inside_odd;
  logic        guard_even;
  logic        guard_odd;
  logic        guard_next_even;
  logic        first_next_even;
  logic        end_even;
  logic        end_odd;
  logic [8:0]  boundary_plus2;
  logic [8:0]  boundary_plus3;
  logic        reach_boundary;
  logic        reach_plus;
  logic [1:0]  steps;
  logic        inside_after;
  logic [7:0]  window_after;
  logic [7:0]  window_plus1_after;
  logic [7:0]  window_plus2_after;
  logic [8:0]  boundary_after;
  logic [8:0]  boundary_plus_after;
  logic [8:0]  segment_start_after;
  logic        inside_plus1_after;
  logic        inside_plus2_after;
  logic [15:0] position_next;
  logic [15:0] position_odd_next;
  logic [15:0] position_even_next;
  logic [15:0] base_position_next;
  logic [15:0] base_odd_next;
  logic [15:0] base_even_next;

  // Candidates for zero, one or two segment ends in this word, all from
  // registers, so the ends only select among them. Past window 0 every
  // segment is one label lower than the one before it and ncs delays long.
  assign boundary_plus2 = boundary_plus + {1'b0, ncs};
  assign boundary_plus3 = boundary_plus2 + {1'b0, ncs};
  assign window_plus3 = window_plus2 - 8'd1;
  assign window_plus4 = window_plus2 - 8'd2;
  assign inside_plus3 = window_plus3 < n_per;
  assign inside_plus4 = window_plus4 < n_per;
  assign reach_boundary = {1'b0, delay_next} >= boundary;
  assign reach_plus = {1'b0, delay_next} >= boundary_plus;

  // A bin is in its window's guard while its delay, counted without the
  // guard, is below the delay at which the window starts. The base delays
  // are kept beside the shifted ones, so the compare needs no adder.
  assign guard = window_guard(ncs);

  // Even bin
  assign end_even = {1'b0, delay_odd} >= boundary;
  assign guard_even = {1'b0, base_even} < segment_start;
  assign assigned[0] = inside_even;
  assign search[0] = inside_even & ~guard_even;
  assign first[0] = first_even;
  assign window[0] = window_even;
  assign last[0] = search[0] & end_even;

  // A bin is late when it lies nearer the next delay than its own, that is
  // when 139 b mod 256 is 128 to 186. The low byte of position holds
  // 139 b + 69 for the even bin.
  assign late[0] = position[7:0] >= 8'd197;
  assign late[1] = 8'(position[7:0] + 8'd139) >= 8'd197;

  // Odd bin
  assign odd_next = end_even;
  assign window_next = window_plus1;
  assign window[1] = end_even ? window_plus1 : window_even;
  assign inside_odd = end_even ? inside_plus1 : inside_even;
  assign guard_odd = {1'b0, base_odd} < (end_even ? boundary : segment_start);
  assign assigned[1] = inside_odd;
  assign search[1] = inside_odd & ~guard_odd;
  assign first[1] = search[1] & (end_even | guard_even);
  assign end_odd = (end_even ? reach_plus : reach_boundary) | (word == 7'd127);
  assign last[1] = search[1] & end_odd;

  // Next word
  assign steps = {1'b0, end_even} + {1'b0, end_odd};

  always_comb begin
    case (steps)
      2'd0: begin
        window_after = window_even;
        inside_after = inside_even;
        window_plus1_after = window_plus1;
        window_plus2_after = window_plus2;
        inside_plus1_after = inside_plus1;
        inside_plus2_after = inside_plus2;
        boundary_after = boundary;
        boundary_plus_after = boundary_plus;
        segment_start_after = segment_start;
        guard_next_even = {1'b0, base_next} < segment_start;
      end
      2'd1: begin
        window_after = window_plus1;
        inside_after = inside_plus1;
        window_plus1_after = window_plus2;
        window_plus2_after = window_plus3;
        inside_plus1_after = inside_plus2;
        inside_plus2_after = inside_plus3;
        boundary_after = boundary_plus;
        boundary_plus_after = boundary_plus2;
        segment_start_after = boundary;
        guard_next_even = {1'b0, base_next} < boundary;
      end
      default: begin
        window_after = window_plus2;
        inside_after = inside_plus2;
        window_plus1_after = window_plus3;
        window_plus2_after = window_plus4;
        inside_plus1_after = inside_plus3;
        inside_plus2_after = inside_plus4;
        boundary_after = boundary_plus2;
        boundary_plus_after = boundary_plus3;
        segment_start_after = boundary_plus;
        guard_next_even = {1'b0, base_next} < boundary_plus;
      end
    endcase
  end

  assign position_next = position + 16'd278;
  assign position_odd_next = position + 16'd417;
  assign position_even_next = position + 16'd556;
  assign base_position_next = base_position + 16'd278;
  assign base_odd_next = base_position + 16'd417;
  assign base_even_next = base_position + 16'd556;

  // The next even bin starts a search run after a segment end or a guard
  assign first_next_even = inside_after & ~guard_next_even & (end_odd | guard_odd);

  // The gap is labelled n_per, so that it reads as unassigned. Without a gap
  // (ncs = 1) window n_per-1 follows window 0 at once.
  assign first_label = (gap == 8'd0) ? n_per - 8'd1 : n_per;

  always_ff @(posedge clk) begin
    if (clear) begin
      word <= 7'd0;
      position <= {6'd0, guard, 8'd69};
      delay_odd <= {6'd0, guard};
      delay_next <= {6'd0, guard} + 8'd1;
      base_position <= 16'd69;
      base_even <= 8'd0;
      base_odd <= 8'd0;
      base_next <= 8'd1;
      segment_start <= 9'd0;
      window_even <= 8'd0;
      window_plus1 <= first_label;
      window_plus2 <= first_label - 8'd1;
      boundary <= single_window ? 9'd256 : {1'b0, ncs};
      boundary_plus <= single_window ? 9'd256 : {1'b0, ncs} + ((gap == 8'd0) ? {1'b0, ncs} : {1'b0, gap});
      first_even <= 1'b1;
      inside_even <= 1'b1;
      inside_plus1 <= first_label < n_per;
      inside_plus2 <= 8'(first_label - 8'd1) < n_per;
    end else if (advance) begin
      word <= word + 7'd1;
      position <= position_next;
      delay_odd <= position_odd_next[15:8];
      base_position <= base_position_next;
      base_even <= base_next;
      base_odd <= base_odd_next[15:8];
      base_next <= base_even_next[15:8];
      delay_next <= position_even_next[15:8];
      window_even <= window_after;
      window_plus1 <= window_plus1_after;
      window_plus2 <= window_plus2_after;
      boundary <= boundary_after;
      boundary_plus <= boundary_plus_after;
      segment_start <= segment_start_after;
      first_even <= first_next_even;
      inside_even <= inside_after;
      inside_plus1 <= inside_plus1_after;
      inside_plus2 <= inside_plus2_after;
    end
  end

endmodule
