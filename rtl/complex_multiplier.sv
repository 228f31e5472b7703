// Multiplies a 32-bit complex point by a 16-bit twiddle, given as Booth
// digits, and keeps bits 45:14 of each sum, which is the floor shift by 14.
// The first stage forms the four real products in carry-save form, the second
// adds the four words of each output part in two carry-save levels and one
// adder.
module complex_multiplier (
  input  logic            clk,
  input  logic [63:0]     operand,
  input  logic [7:0][2:0] cosine_digits,
  input  logic [7:0][2:0] sine_digits,
  output logic [63:0]     product
);

  // Real products: real cos, imag sin, real sin, imag cos
  logic [3:0][31:0]     product_operand;
  logic [3:0][7:0][2:0] product_digits;

  assign product_operand = {operand[63:32], operand[31:0], operand[63:32], operand[31:0]};
  assign product_digits = {cosine_digits, sine_digits, sine_digits, cosine_digits};

  logic [3:0][45:0] partial_sum_next;
  logic [3:0][45:0] partial_carry_next;
  logic [3:0][45:0] partial_sum;
  logic [3:0][45:0] partial_carry;

  for (genvar p = 0; p < 4; p++) begin : g_product
    booth_multiplier u_multiplier (
      .operand (product_operand[p]),
      .digits  (product_digits[p]),
      .sum     (partial_sum_next[p]),
      .carry   (partial_carry_next[p])
    );
  end

  always_ff @(posedge clk) begin
    partial_sum <= partial_sum_next;
    partial_carry <= partial_carry_next;
  end

  // Real part, imag sin subtracted as inverse plus one twice
  logic [1:0][45:0] real_sum;
  logic [1:0][45:0] real_carry;

  carry_save_adder #(.WIDTH(46)) u_real_level_1 (
    .a        (partial_sum[0]),
    .b        (partial_carry[0]),
    .c        (~partial_sum[1]),
    .carry_in (1'b1),
    .sum      (real_sum[0]),
    .carry    (real_carry[0])
  );

  carry_save_adder #(.WIDTH(46)) u_real_level_2 (
    .a        (real_sum[0]),
    .b        (real_carry[0]),
    .c        (~partial_carry[1]),
    .carry_in (1'b1),
    .sum      (real_sum[1]),
    .carry    (real_carry[1])
  );

  // Imaginary part
  logic [1:0][45:0] imag_sum;
  logic [1:0][45:0] imag_carry;

  carry_save_adder #(.WIDTH(46)) u_imag_level_1 (
    .a        (partial_sum[2]),
    .b        (partial_carry[2]),
    .c        (partial_sum[3]),
    .carry_in (1'b0),
    .sum      (imag_sum[0]),
    .carry    (imag_carry[0])
  );

  carry_save_adder #(.WIDTH(46)) u_imag_level_2 (
    .a        (imag_sum[0]),
    .b        (imag_carry[0]),
    .c        (partial_carry[3]),
    .carry_in (1'b0),
    .sum      (imag_sum[1]),
    .carry    (imag_carry[1])
  );

  logic [45:0] real_total;
  logic [45:0] imag_total;

  assign real_total = real_sum[1] + real_carry[1];
  assign imag_total = imag_sum[1] + imag_carry[1];

  always_ff @(posedge clk) begin
    product <= {imag_total[45:14], real_total[45:14]};
  end

endmodule
