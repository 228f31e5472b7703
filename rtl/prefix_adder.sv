// Kogge-Stone adder, modulo 2^WIDTH. Synthesis left to itself maps a wide add
// as a ripple of majority gates once its own delay model, which has no wires,
// meets the period (run rel11 at placement: part_sum, 24 cells deep). The
// carry words of every prefix level are kept, so the mapper sees one level at
// a time and cannot ripple them.
module prefix_adder #(
  parameter int WIDTH = 26
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int CARRIES = WIDTH - 1;
  localparam int LEVELS = $clog2(CARRIES);

  logic [WIDTH-1:0]              half_sum;
  logic [LEVELS:0][CARRIES-1:0]  carry_propagate;
  (* keep *) logic [LEVELS:0][CARRIES-1:0] carry_generate;

  assign half_sum = a ^ b;
  assign carry_generate[0] = a[CARRIES-1:0] & b[CARRIES-1:0];
  assign carry_propagate[0] = half_sum[CARRIES-1:0];

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < CARRIES; i++) begin : g_bit
      if (i >= SPAN) begin : g_join
        assign carry_generate[level + 1][i] = carry_generate[level][i]
                                            | (carry_propagate[level][i] & carry_generate[level][i - SPAN]);
        assign carry_propagate[level + 1][i] = carry_propagate[level][i] & carry_propagate[level][i - SPAN];
      end else begin : g_pass
        assign carry_generate[level + 1][i] = carry_generate[level][i];
        assign carry_propagate[level + 1][i] = carry_propagate[level][i];
      end
    end
  end

  assign sum = half_sum ^ {carry_generate[LEVELS], 1'b0};

endmodule
