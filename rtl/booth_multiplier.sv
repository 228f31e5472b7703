// Signed 32x16 product modulo 2^46, left in carry-save form: the product is
// sum + carry. The factor arrives as eight radix-4 Booth digits, and the nine
// rows (eight digit rows and one row of negation ones) are reduced to two by
// four levels of carry-save adders.
module booth_multiplier (
  input  logic [31:0]     operand,
  input  logic [7:0][2:0] digits,
  output logic [45:0]     sum,
  output logic [45:0]     carry
);

  // Booth rows, digit as {negative, double, single}
  logic [45:0]      operand_single;
  logic [45:0]      operand_double;
  logic [8:0][45:0] row;

  assign operand_single = 46'(signed'(operand));
  assign operand_double = operand_single << 1;

  always_comb begin
    row[8] = '0;
    for (int i = 0; i < 8; i++) begin
      logic [45:0] magnitude;
      if (digits[i][0]) begin
        magnitude = operand_single;
      end else if (digits[i][1]) begin
        magnitude = operand_double;
      end else begin
        magnitude = '0;
      end
      if (digits[i][2]) begin
        row[i] = ~magnitude << (2 * i);
      end else begin
        row[i] = magnitude << (2 * i);
      end
      row[8][2*i] = digits[i][2];
    end
  end

  // Carry-save tree, nine rows to two
  logic [6:0][45:0] level_sum;
  logic [6:0][45:0] level_carry;

  carry_save_adder #(.WIDTH(46)) u_level_1a (
    .a        (row[0]),
    .b        (row[1]),
    .c        (row[2]),
    .carry_in (1'b0),
    .sum      (level_sum[0]),
    .carry    (level_carry[0])
  );

  carry_save_adder #(.WIDTH(46)) u_level_1b (
    .a        (row[3]),
    .b        (row[4]),
    .c        (row[5]),
    .carry_in (1'b0),
    .sum      (level_sum[1]),
    .carry    (level_carry[1])
  );

  carry_save_adder #(.WIDTH(46)) u_level_1c (
    .a        (row[6]),
    .b        (row[7]),
    .c        (row[8]),
    .carry_in (1'b0),
    .sum      (level_sum[2]),
    .carry    (level_carry[2])
  );

  carry_save_adder #(.WIDTH(46)) u_level_2a (
    .a        (level_sum[0]),
    .b        (level_carry[0]),
    .c        (level_sum[1]),
    .carry_in (1'b0),
    .sum      (level_sum[3]),
    .carry    (level_carry[3])
  );

  carry_save_adder #(.WIDTH(46)) u_level_2b (
    .a        (level_carry[1]),
    .b        (level_sum[2]),
    .c        (level_carry[2]),
    .carry_in (1'b0),
    .sum      (level_sum[4]),
    .carry    (level_carry[4])
  );

  carry_save_adder #(.WIDTH(46)) u_level_3 (
    .a        (level_sum[3]),
    .b        (level_carry[3]),
    .c        (level_sum[4]),
    .carry_in (1'b0),
    .sum      (level_sum[5]),
    .carry    (level_carry[5])
  );

  carry_save_adder #(.WIDTH(46)) u_level_4 (
    .a        (level_sum[5]),
    .b        (level_carry[5]),
    .c        (level_carry[4]),
    .carry_in (1'b0),
    .sum      (level_sum[6]),
    .carry    (level_carry[6])
  );

  assign sum = level_sum[6];
  assign carry = level_carry[6];

endmodule
