// Multiplies a 32-bit complex point by a 16-bit twiddle and keeps bits 45:14
// of each sum, which is the floor shift by 14. Every real product is split at
// the twiddle's byte boundary: the first stage forms the two 32x8 partial
// products, the second adds the four terms of each output part.
module complex_multiplier (
  input  logic               clk,
  input  logic [63:0]        operand,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  output logic [63:0]        product
);

  logic signed [31:0] operand_real;
  logic signed [31:0] operand_imag;

  assign operand_real = operand[31:0];
  assign operand_imag = operand[63:32];

  // Twiddle bytes, low byte unsigned
  logic signed [8:0] cosine_low;
  logic signed [7:0] cosine_high;
  logic signed [8:0] sine_low;
  logic signed [7:0] sine_high;

  assign cosine_low = {1'b0, cosine[7:0]};
  assign cosine_high = cosine[15:8];
  assign sine_low = {1'b0, sine[7:0]};
  assign sine_high = sine[15:8];

  // Partial products
  logic signed [39:0] real_cosine_low;
  logic signed [39:0] real_cosine_high;
  logic signed [39:0] real_sine_low;
  logic signed [39:0] real_sine_high;
  logic signed [39:0] imag_cosine_low;
  logic signed [39:0] imag_cosine_high;
  logic signed [39:0] imag_sine_low;
  logic signed [39:0] imag_sine_high;

  always_ff @(posedge clk) begin
    real_cosine_low <= operand_real * cosine_low;
    real_cosine_high <= operand_real * cosine_high;
    real_sine_low <= operand_real * sine_low;
    real_sine_high <= operand_real * sine_high;
    imag_cosine_low <= operand_imag * cosine_low;
    imag_cosine_high <= operand_imag * cosine_high;
    imag_sine_low <= operand_imag * sine_low;
    imag_sine_high <= operand_imag * sine_high;
  end

  // Sums of four terms, kept modulo 2^46 because only bits 45:14 are used
  logic signed [45:0] real_sum;
  logic signed [45:0] imag_sum;

  assign real_sum = 46'(real_cosine_low) + (46'(real_cosine_high) <<< 8) - 46'(imag_sine_low) - (46'(imag_sine_high) <<< 8);
  assign imag_sum = 46'(real_sine_low) + (46'(real_sine_high) <<< 8) + 46'(imag_cosine_low) + (46'(imag_cosine_high) <<< 8);

  always_ff @(posedge clk) begin
    product <= {imag_sum[45:14], real_sum[45:14]};
  end

endmodule
