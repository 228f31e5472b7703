// Power of the two bins of every drain word, written to the profile store,
// and the per-stream N1 sums. The squares of I and Q of a bin are built as one
// folded Baugh-Wooley partial product array, reduced to carry-save form in one
// stage and resolved in the next. The N1 sum and count of a stream are
// presented the cycle after its word 127 is written, and the root_written tag
// holds until stream 7 of the next root ends.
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

  logic        gclk;
  logic        busy;

  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic        member_mode_1;

  // Per stage: two points, real and imaginary parts
  logic signed [23:0] part_1 [4];
  logic [6:0]  word_1;
  logic [2:0]  stream_1;
  logic        parity_1;
  logic [7:0]  ncs_1;
  logic [7:0]  gap_1;
  logic [1:0]  guard_1;
  root_tag_t   tag_1;
  logic        root_last_1;

  logic [1:0][47:0] square_sum_2;
  logic [1:0][47:0] square_carry_2;
  logic [6:0]  word_2;
  logic [2:0]  stream_2;
  logic        parity_2;
  logic [1:0]  member_2;

  logic [1:0][47:0] total_3;
  logic [6:0]  word_3;
  logic [2:0]  stream_3;
  logic        parity_3;
  logic [1:0]  member_3;

  logic [1:0]  member_4;
  logic [32:0] pair_4;
  logic        first_4;
  logic        last_4;

  logic [31:0] part_in [4];
  logic signed [23:0] part_clamped [4];
  logic [15:0] position_even;
  logic [15:0] position_odd;
  logic [1:0][8:0] gap_offset;
  logic [1:0]  member_1;
  logic [31:0] power_even;
  logic [31:0] power_odd;
  logic [39:0] sum_next;
  logic [8:0]  count_next;

  assign drain_ready = 1'b1;

  // Clock gate
  assign busy = drain_valid | valid_1 | valid_2 | valid_3 | pw_en | !rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // Valid chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      pw_en <= 1'b0;
      n1_valid <= 1'b0;
      root_written <= 1'b0;
    end else begin
      valid_1 <= drain_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      pw_en <= valid_3;
      n1_valid <= pw_en & last_4;
      root_written <= pw_en & last_4 & (pw_stream == 3'd7);
    end
  end

  // Input clamp to 24 bits
  assign part_in[0] = drain_point0[31:0];
  assign part_in[1] = drain_point0[63:32];
  assign part_in[2] = drain_point1[31:0];
  assign part_in[3] = drain_point1[63:32];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (part_in[i][31:23] == 9'h000 || part_in[i][31:23] == 9'h1FF) begin
        part_clamped[i] = part_in[i][23:0];
      end else if (part_in[i][31]) begin
        part_clamped[i] = 24'h800000;
      end else begin
        part_clamped[i] = 24'h7FFFFF;
      end
    end
  end

  always_ff @(posedge gclk) begin
    part_1 <= part_clamped;
    word_1 <= drain_word;
    stream_1 <= drain_stream;
    tag_1 <= drain_tag;
    root_last_1 <= drain_valid && drain_stream == 3'd7 && drain_word == 7'd127;
  end

  assign parity_1 = tag_1.parity;
  assign ncs_1 = tag_1.ncs;
  assign gap_1 = tag_1.gap;

  // The root's tag is taken a stage late, from registers, because the set
  // select in the transform reaches every bit of it
  always_ff @(posedge gclk) begin
    if (root_last_1) begin
      root_written_tag <= tag_1;
    end
  end

  // N1 membership
  // Bin b lies at delay floor((139 b + 69) / 256), here counted from the guard
  // before window 0, and the unassigned bins are the gap of 139 mod ncs delays
  // that follows window 0. With a gap of fewer than 9 delays (under 16 bins)
  // the set is every bin.
  assign guard_1 = window_guard(ncs_1);
  assign member_mode_1 = gap_1 < 8'd9;
  assign position_even = {1'b0, word_1, 8'd0} + {5'd0, word_1, 4'd0}
                       + {7'd0, word_1, 2'd0} + {8'd0, word_1, 1'b0} + {6'd0, guard_1, 8'd69};
  assign position_odd = position_even + 16'd139;
  assign gap_offset[0] = {1'b0, position_even[15:8]} - {1'b0, ncs_1};
  assign gap_offset[1] = {1'b0, position_odd[15:8]} - {1'b0, ncs_1};
  assign member_1[0] = member_mode_1 | (gap_offset[0] < {1'b0, gap_1});
  assign member_1[1] = member_mode_1 | (gap_offset[1] < {1'b0, gap_1});

  // Squares in carry-save form
  // Row r takes the square bit and the doubled cross products of x[r] and of
  // x[r + 12], whose spans do not overlap, and row 11 the sign square at bit
  // 46. Row 12 takes the complemented sign products. Their constant, 2^47 +
  // 2^24 per square, is 2^25 per bin modulo 2^48 and sits in a free bit of
  // row 0. I and Q rows alternate so that the tree adds rows of equal span.
  for (genvar j = 0; j < 2; j++) begin : g_bin
    logic [25:0][47:0] rows;
    logic [47:0]       tree_sum;
    logic [47:0]       tree_carry;

    always_comb begin
      rows = '0;
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < 23; i++) begin
          rows[2 * (i % 12) + p][2 * i] = part_1[2 * j + p][i];
          for (int k = i + 1; k < 23; k++) begin
            rows[2 * (i % 12) + p][i + k + 1] = part_1[2 * j + p][i] & part_1[2 * j + p][k];
          end
          rows[24 + p][24 + i] = ~(part_1[2 * j + p][23] & part_1[2 * j + p][i]);
        end
        rows[22 + p][46] = part_1[2 * j + p][23];
      end
      rows[0][25] = 1'b1;
    end

    carry_save_tree #(.ROWS(26), .WIDTH(48)) u_tree (
      .rows  (rows),
      .sum   (tree_sum),
      .carry (tree_carry)
    );

    always_ff @(posedge gclk) begin
      square_sum_2[j] <= tree_sum;
      square_carry_2[j] <= tree_carry;
    end
  end

  always_ff @(posedge gclk) begin
    word_2 <= word_1;
    stream_2 <= stream_1;
    parity_2 <= parity_1;
    member_2 <= member_1;
  end

  // Square sums
  always_ff @(posedge gclk) begin
    for (int j = 0; j < 2; j++) begin
      total_3[j] <= square_sum_2[j] + square_carry_2[j];
    end
    word_3 <= word_2;
    stream_3 <= stream_2;
    parity_3 <= parity_2;
    member_3 <= member_2;
  end

  // Saturated power, profile write
  assign power_even = (total_3[0][47:44] != 4'd0) ? 32'hFFFFFFFF : total_3[0][43:12];
  assign power_odd = (total_3[1][47:44] != 4'd0) ? 32'hFFFFFFFF : total_3[1][43:12];

  always_ff @(posedge gclk) begin
    pw_data <= {power_odd, power_even};
    pw_stream <= stream_3;
    pw_addr <= {parity_3, word_3};
    member_4 <= member_3;
    first_4 <= word_3 == 7'd0;
    last_4 <= word_3 == 7'd127;
  end

  // The word's N1 part is added up beside the profile write data, so that
  // the running sum takes a two-input add
  always_ff @(posedge gclk) begin
    pair_4 <= (member_3[0] ? {1'b0, power_even} : 33'd0)
            + (member_3[1] ? {1'b0, power_odd} : 33'd0);
  end

  // N1 sum and count
  // The first word selects after the adder, not ahead of it, so that the
  // select's fan-out to all 40 bits is off the carry path.
  assign sum_next = n1_sum + {7'd0, pair_4};
  assign count_next = n1_count + {8'd0, member_4[0]} + {8'd0, member_4[1]};

  always_ff @(posedge gclk) begin
    if (pw_en) begin
      n1_sum <= first_4 ? {7'd0, pair_4} : sum_next;
      n1_count <= first_4 ? {8'd0, member_4[0]} + {8'd0, member_4[1]} : count_next;
      n1_stream <= pw_stream;
    end
  end

endmodule
