// Noise normalization and sum of the eight streams, DETECTOR_LANES bins a
// cycle. Each power is registered next to its multiplier, multiplied by its
// stream's reciprocal mantissa in a radix-4 Booth carry-save array, resolved
// in the next stage, then shifted and saturated to 24 bits. The eight terms
// go through a carry-save tree in one stage and a carry-propagate add in the
// last. With one lane a read is taken as bin 2w
// and then bin 2w+1, so the detector must leave a cycle free after every
// read, which also keeps rd_data steady for the second bin.
module combiner #(
  parameter int DETECTOR_LANES = 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,
  input  logic                           in_valid,
  input  logic [511:0]                   rd_data,
  input  logic [7:0][11:0]               reciprocal_mantissa,
  input  logic [7:0][5:0]                reciprocal_shift,
  output logic                           out_valid,
  output logic [DETECTOR_LANES-1:0][26:0] out_metric
);

  localparam int LANES = DETECTOR_LANES;

  // Sign extension of Booth rows 0 to 5: each row's sign bit is inverted and
  // this constant, minus the sum of 2^(33 + 2i), is added once.
  localparam logic [43:0] SIGN_CONSTANT = 44'h556_0000_0000;

  logic gclk;
  logic busy;
  logic second_half;
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic valid_5;

  logic [7:0][5:0]  digit_single;
  logic [7:0][5:0]  digit_double;
  logic [7:0][5:0]  digit_negative;
  logic [7:0][19:0] saturation_mask;
  logic [7:0]       digit_top;
  logic [7:0][5:0]  shift;

  logic [LANES-1:0][7:0][31:0] power;
  logic [LANES-1:0][7:0][31:0] power_0;
  logic [LANES-1:0][7:0][43:0] product_sum_1;
  logic [LANES-1:0][7:0][43:0] product_carry_1;
  logic [LANES-1:0][7:0][43:0] product_2;
  logic [LANES-1:0][7:0][23:0] term_3;
  logic [LANES-1:0][26:0]      metric_sum_4;
  logic [LANES-1:0][26:0]      metric_carry_4;

  // Clock gate
  assign busy = in_valid | second_half | valid_1 | valid_2 | valid_3 | valid_4 | valid_5 | !rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // Valid chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      second_half <= (LANES == 1) & in_valid;
      valid_1 <= in_valid | second_half;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      out_valid <= valid_5;
    end
  end

  // Booth digits, shifts and saturation masks, per stream
  // They are registered here because the reciprocals come from the noise
  // estimator across the band. The reciprocals change only in a floor job,
  // and the first gated edge of a pass, with the first read, loads these
  // registers a cycle before the arrays use them. The mantissa is unsigned,
  // so digit 6 is 0 or +1 and needs no recoding.
  always_ff @(posedge gclk) begin
    for (int s = 0; s < 8; s++) begin
      logic [12:0] bits;
      bits = {reciprocal_mantissa[s], 1'b0};
      for (int i = 0; i < 6; i++) begin
        digit_single[s][i] <= bits[2 * i + 1] ^ bits[2 * i];
        digit_double[s][i] <= (bits[2 * i + 2] & ~bits[2 * i + 1] & ~bits[2 * i])
                            | (~bits[2 * i + 2] & bits[2 * i + 1] & bits[2 * i]);
        digit_negative[s][i] <= bits[2 * i + 2];
      end
      digit_top[s] <= reciprocal_mantissa[s][11];
      shift[s] <= reciprocal_shift[s];
      for (int j = 0; j < 20; j++) begin
        saturation_mask[s][j] <= (reciprocal_shift[s] <= 6'(j));
      end
    end
  end

  // Operand select
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < 8; s++) begin
        if (LANES == 2) begin
          power[l][s] = rd_data[64 * s + 32 * l +: 32];
        end else if (second_half) begin
          power[l][s] = rd_data[64 * s + 32 +: 32];
        end else begin
          power[l][s] = rd_data[64 * s +: 32];
        end
      end
    end
  end

  // The select fans out to every multiplier, so the operands are registered
  // before the arrays
  always_ff @(posedge gclk) begin
    power_0 <= power;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [7:0][23:0] term;

    for (genvar s = 0; s < 8; s++) begin : g_stream
      logic [7:0][43:0] row;
      logic [5:0][43:0] level_sum;
      logic [5:0][43:0] level_carry;
      logic [43:0]      shift_32;
      logic [43:0]      shift_16;
      logic [43:0]      shift_8;
      logic [43:0]      shift_4;
      logic [43:0]      shift_2;
      logic [43:0]      shift_1;
      logic             saturated;

      // Booth rows
      // Row 7 holds the negation ones and the sign extension constant.
      always_comb begin
        row[7] = SIGN_CONSTANT;
        for (int i = 0; i < 6; i++) begin
          logic [32:0] magnitude;
          if (digit_single[s][i]) begin
            magnitude = {1'b0, power_0[l][s]};
          end else if (digit_double[s][i]) begin
            magnitude = {power_0[l][s], 1'b0};
          end else begin
            magnitude = '0;
          end
          row[i] = 44'({~digit_negative[s][i], magnitude ^ {33{digit_negative[s][i]}}}) << (2 * i);
          row[7][2 * i] = digit_negative[s][i];
        end
        row[6] = digit_top[s] ? 44'(power_0[l][s]) << 12 : 44'd0;
      end

      // Carry-save tree, eight rows to two
      carry_save_adder #(.WIDTH(44)) u_level_1a (
        .a        (row[0]),
        .b        (row[1]),
        .c        (row[2]),
        .carry_in (1'b0),
        .sum      (level_sum[0]),
        .carry    (level_carry[0])
      );

      carry_save_adder #(.WIDTH(44)) u_level_1b (
        .a        (row[3]),
        .b        (row[4]),
        .c        (row[5]),
        .carry_in (1'b0),
        .sum      (level_sum[1]),
        .carry    (level_carry[1])
      );

      carry_save_adder #(.WIDTH(44)) u_level_2a (
        .a        (level_sum[0]),
        .b        (level_carry[0]),
        .c        (level_sum[1]),
        .carry_in (1'b0),
        .sum      (level_sum[2]),
        .carry    (level_carry[2])
      );

      carry_save_adder #(.WIDTH(44)) u_level_2b (
        .a        (level_carry[1]),
        .b        (row[6]),
        .c        (row[7]),
        .carry_in (1'b0),
        .sum      (level_sum[3]),
        .carry    (level_carry[3])
      );

      carry_save_adder #(.WIDTH(44)) u_level_3 (
        .a        (level_sum[2]),
        .b        (level_carry[2]),
        .c        (level_sum[3]),
        .carry_in (1'b0),
        .sum      (level_sum[4]),
        .carry    (level_carry[4])
      );

      carry_save_adder #(.WIDTH(44)) u_level_4 (
        .a        (level_sum[4]),
        .b        (level_carry[4]),
        .c        (level_carry[3]),
        .carry_in (1'b0),
        .sum      (level_sum[5]),
        .carry    (level_carry[5])
      );

      always_ff @(posedge gclk) begin
        product_sum_1[l][s] <= level_sum[5];
        product_carry_1[l][s] <= level_carry[5];
      end

      // Product
      always_ff @(posedge gclk) begin
        product_2[l][s] <= product_sum_1[l][s] + product_carry_1[l][s];
      end

      // Shift, largest step first so that each step keeps fewer bits
      assign shift_32 = shift[s][5] ? product_2[l][s] >> 32 : product_2[l][s];
      assign shift_16 = shift[s][4] ? shift_32 >> 16 : shift_32;
      assign shift_8 = shift[s][3] ? shift_16 >> 8 : shift_16;
      assign shift_4 = shift[s][2] ? shift_8 >> 4 : shift_8;
      assign shift_2 = shift[s][1] ? shift_4 >> 2 : shift_4;
      assign shift_1 = shift[s][0] ? shift_2 >> 1 : shift_2;

      // Saturate when any product bit at 24 + shift or above is set
      assign saturated = |(product_2[l][s][43:24] & saturation_mask[s]);

      always_ff @(posedge gclk) begin
        term_3[l][s] <= saturated ? 24'hFFFFFF : shift_1[23:0];
      end

      assign term[s] = term_3[l][s];
    end

    // Carry-save sum of the eight terms
    logic [5:0][26:0] sum_level;
    logic [5:0][26:0] carry_level;

    carry_save_adder #(.WIDTH(27)) u_sum_1a (
      .a        (27'(term[0])),
      .b        (27'(term[1])),
      .c        (27'(term[2])),
      .carry_in (1'b0),
      .sum      (sum_level[0]),
      .carry    (carry_level[0])
    );

    carry_save_adder #(.WIDTH(27)) u_sum_1b (
      .a        (27'(term[3])),
      .b        (27'(term[4])),
      .c        (27'(term[5])),
      .carry_in (1'b0),
      .sum      (sum_level[1]),
      .carry    (carry_level[1])
    );

    carry_save_adder #(.WIDTH(27)) u_sum_2a (
      .a        (sum_level[0]),
      .b        (carry_level[0]),
      .c        (sum_level[1]),
      .carry_in (1'b0),
      .sum      (sum_level[2]),
      .carry    (carry_level[2])
    );

    carry_save_adder #(.WIDTH(27)) u_sum_2b (
      .a        (carry_level[1]),
      .b        (27'(term[6])),
      .c        (27'(term[7])),
      .carry_in (1'b0),
      .sum      (sum_level[3]),
      .carry    (carry_level[3])
    );

    carry_save_adder #(.WIDTH(27)) u_sum_3 (
      .a        (sum_level[2]),
      .b        (carry_level[2]),
      .c        (sum_level[3]),
      .carry_in (1'b0),
      .sum      (sum_level[4]),
      .carry    (carry_level[4])
    );

    carry_save_adder #(.WIDTH(27)) u_sum_4 (
      .a        (sum_level[4]),
      .b        (carry_level[4]),
      .c        (carry_level[3]),
      .carry_in (1'b0),
      .sum      (sum_level[5]),
      .carry    (carry_level[5])
    );

    always_ff @(posedge gclk) begin
      metric_sum_4[l] <= sum_level[5];
      metric_carry_4[l] <= carry_level[5];
    end

    always_ff @(posedge gclk) begin
      out_metric[l] <= metric_sum_4[l] + metric_carry_4[l];
    end
  end

endmodule
