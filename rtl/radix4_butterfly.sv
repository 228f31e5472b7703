// Radix-4 decimation-in-frequency butterfly without twiddles, in two add
// stages of prefix adders. Points are {imag, real} words of two WIDTH-bit
// parts that wrap. The second stage also gives zr + zi of legs 1 to 3, one bit
// wider, for the three-product twiddle multipliers.
module radix4_butterfly #(
  parameter int WIDTH = 25
) (
  input  logic                      clk,
  input  logic [3:0][2*WIDTH-1:0]   point,
  output logic [3:0][2*WIDTH-1:0]   result,
  output logic [3:1][WIDTH:0]       part_sum
);

  logic [3:0][WIDTH-1:0] point_real;
  logic [3:0][WIDTH-1:0] point_imag;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      point_real[m] = point[m][WIDTH-1:0];
      point_imag[m] = point[m][2*WIDTH-1:WIDTH];
    end
  end

  // First stage, t3 = j (x1 - x3). Adds 0 to 7 give the real and imaginary
  // parts of t0 to t3 in turn.
  logic [3:0][WIDTH-1:0] first_real;
  logic [3:0][WIDTH-1:0] first_imag;
  logic [7:0][WIDTH-1:0] first_left;
  logic [7:0][WIDTH-1:0] first_right;
  logic [7:0][WIDTH-1:0] first_word;

  localparam logic [7:0] FIRST_SUBTRACT = 8'b1100_1100;

  assign first_left = {point_real[1], point_imag[3], point_imag[1], point_real[1],
                       point_imag[0], point_real[0], point_imag[0], point_real[0]};
  assign first_right = {point_real[3], point_imag[1], point_imag[3], point_real[3],
                        point_imag[2], point_real[2], point_imag[2], point_real[2]};

  // Second stage. Adds 0 to 7 give the real and imaginary parts of z0 to z3
  // in turn.
  logic [7:0][WIDTH-1:0] second_left;
  logic [7:0][WIDTH-1:0] second_right;
  logic [7:0][WIDTH-1:0] second_word;

  localparam logic [7:0] SECOND_SUBTRACT = 8'b1111_0000;

  assign second_left = {first_imag[1], first_real[1], first_imag[0], first_real[0],
                        first_imag[1], first_real[1], first_imag[0], first_real[0]};
  assign second_right = {first_imag[3], first_real[3], first_imag[2], first_real[2],
                         first_imag[3], first_real[3], first_imag[2], first_real[2]};

  for (genvar k = 0; k < 8; k++) begin : g_add
    prefix_adder #(.WIDTH(WIDTH)) u_first (
      .a        (first_left[k]),
      .b        (first_right[k] ^ {WIDTH{FIRST_SUBTRACT[k]}}),
      .carry_in (FIRST_SUBTRACT[k]),
      .sum      (first_word[k])
    );

    prefix_adder #(.WIDTH(WIDTH)) u_second (
      .a        (second_left[k]),
      .b        (second_right[k] ^ {WIDTH{SECOND_SUBTRACT[k]}}),
      .carry_in (SECOND_SUBTRACT[k]),
      .sum      (second_word[k])
    );
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      first_real[m] <= first_word[2 * m];
      first_imag[m] <= first_word[2 * m + 1];
      result[m] <= {second_word[2 * m + 1], second_word[2 * m]};
    end
  end

  // Part sums: leg 1 is t1 + t3, leg 2 is t0 - t2, leg 3 is t1 - t3, each
  // summed over both parts. Each is eight signed point parts, compressed to
  // two words beside the first stage so that the second stage holds only the
  // final add. A subtracted part is inverted, and the ninth row adds the four
  // ones. The sum equals the one of the first stage's words, because no point
  // or t of any stage reaches 2^24 in magnitude.
  localparam int SUM = WIDTH + 1;

  logic [3:0][SUM-1:0] wide_real;
  logic [3:0][SUM-1:0] wide_imag;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      wide_real[m] = SUM'(signed'(point_real[m]));
      wide_imag[m] = SUM'(signed'(point_imag[m]));
    end
  end

  logic [3:1][8:0][SUM-1:0] part_rows;

  // Leg 1: x0r + x0i + x1r + x3i - x2r - x2i - x1i - x3r
  assign part_rows[1] = {SUM'(4), ~wide_real[3], ~wide_imag[1], ~wide_imag[2], ~wide_real[2],
                         wide_imag[3], wide_real[1], wide_imag[0], wide_real[0]};
  // Leg 2: x0r + x0i + x2r + x2i - x1r - x1i - x3r - x3i
  assign part_rows[2] = {SUM'(4), ~wide_imag[3], ~wide_real[3], ~wide_imag[1], ~wide_real[1],
                         wide_imag[2], wide_real[2], wide_imag[0], wide_real[0]};
  // Leg 3: x0r + x0i + x1i + x3r - x2r - x2i - x3i - x1r
  assign part_rows[3] = {SUM'(4), ~wide_real[1], ~wide_imag[3], ~wide_imag[2], ~wide_real[2],
                         wide_real[3], wide_imag[1], wide_imag[0], wide_real[0]};

  for (genvar m = 1; m < 4; m++) begin : g_part_sum
    logic [SUM-1:0] tree_sum;
    logic [SUM-1:0] tree_carry;
    logic [SUM-1:0] part_sum_word;
    logic [SUM-1:0] part_carry_word;
    logic [SUM-1:0] part_total;

    carry_save_tree #(.ROWS(9), .WIDTH(SUM)) u_tree (
      .rows  (part_rows[m]),
      .sum   (tree_sum),
      .carry (tree_carry)
    );

    prefix_adder #(.WIDTH(SUM)) u_adder (
      .a        (part_sum_word),
      .b        (part_carry_word),
      .carry_in (1'b0),
      .sum      (part_total)
    );

    always_ff @(posedge clk) begin
      part_sum_word <= tree_sum;
      part_carry_word <= tree_carry;
      part_sum[m] <= part_total;
    end
  end

endmodule
