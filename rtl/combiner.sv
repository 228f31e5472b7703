// Noise normalization and sum of the eight streams, DETECTOR_LANES bins a
// cycle. Each power is multiplied by its stream's reciprocal mantissa in two
// stages, shifted and saturated to 24 bits, and the eight terms are added in
// two stages. With one lane a read is taken as bin 2w and then bin 2w+1, so
// the detector must leave a cycle free after every read.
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

  logic gclk;
  logic busy;
  logic second_half;
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;

  logic [LANES-1:0][7:0][31:0] power;
  logic [LANES-1:0][7:0][27:0] product_high_1;
  logic [LANES-1:0][7:0][27:0] product_low_1;
  logic [LANES-1:0][7:0][43:0] product_2;
  logic [LANES-1:0][7:0][43:0] shifted;
  logic [LANES-1:0][7:0][23:0] term_3;
  logic [LANES-1:0][1:0][25:0] partial_4;

  // Clock gate
  assign busy = in_valid | second_half | valid_1 | valid_2 | valid_3 | valid_4 | !rst_n;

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
      out_valid <= 1'b0;
    end else begin
      second_half <= (LANES == 1) & in_valid;
      valid_1 <= in_valid | second_half;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      out_valid <= valid_4;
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

  // Partial products
  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < 8; s++) begin
        product_high_1[l][s] <= power[l][s][31:16] * reciprocal_mantissa[s];
        product_low_1[l][s] <= power[l][s][15:0] * reciprocal_mantissa[s];
      end
    end
  end

  // Products
  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < 8; s++) begin
        product_2[l][s] <= {product_high_1[l][s], 16'd0} + {16'd0, product_low_1[l][s]};
      end
    end
  end

  // Shift and saturate
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < 8; s++) begin
        shifted[l][s] = product_2[l][s] >> reciprocal_shift[s];
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < 8; s++) begin
        if (shifted[l][s][43:24] != 20'd0) begin
          term_3[l][s] <= 24'hFFFFFF;
        end else begin
          term_3[l][s] <= shifted[l][s][23:0];
        end
      end
    end
  end

  // Sum tree
  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int h = 0; h < 2; h++) begin
        partial_4[l][h] <= 26'(term_3[l][4 * h]) + 26'(term_3[l][4 * h + 1])
                         + 26'(term_3[l][4 * h + 2]) + 26'(term_3[l][4 * h + 3]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      out_metric[l] <= 27'(partial_4[l][0]) + 27'(partial_4[l][1]);
    end
  end

endmodule
