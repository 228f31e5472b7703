// Radix-4 decimation-in-frequency butterfly without twiddles, in two add
// stages. Points are {imag, real} words of two 32-bit parts that wrap.
module radix4_butterfly (
  input  logic             clk,
  input  logic [3:0][63:0] point,
  output logic [3:0][63:0] result
);

  logic [3:0][31:0] point_real;
  logic [3:0][31:0] point_imag;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      point_real[m] = point[m][31:0];
      point_imag[m] = point[m][63:32];
    end
  end

  // First stage, t3 = j (x1 - x3)
  logic [3:0][31:0] first_real;
  logic [3:0][31:0] first_imag;

  always_ff @(posedge clk) begin
    first_real[0] <= point_real[0] + point_real[2];
    first_imag[0] <= point_imag[0] + point_imag[2];
    first_real[1] <= point_real[0] - point_real[2];
    first_imag[1] <= point_imag[0] - point_imag[2];
    first_real[2] <= point_real[1] + point_real[3];
    first_imag[2] <= point_imag[1] + point_imag[3];
    first_real[3] <= point_imag[3] - point_imag[1];
    first_imag[3] <= point_real[1] - point_real[3];
  end

  // Second stage
  always_ff @(posedge clk) begin
    result[0] <= {first_imag[0] + first_imag[2], first_real[0] + first_real[2]};
    result[1] <= {first_imag[1] + first_imag[3], first_real[1] + first_real[3]};
    result[2] <= {first_imag[0] - first_imag[2], first_real[0] - first_real[2]};
    result[3] <= {first_imag[1] - first_imag[3], first_real[1] - first_real[3]};
  end

endmodule
