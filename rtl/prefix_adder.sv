// Sklansky adder, a + b + carry_in modulo 2^WIDTH. Left to itself, synthesis
// maps a wide add as a ripple of majority gates whenever its delay model,
// which has no wires, meets the period, and the routed layout then misses it.
// Every prefix join is a prefix_join instance, whose hierarchy synthesis
// keeps, so the mapper cannot fold the levels back into a ripple. A kept net
// alone does not do that: the mapper rebuilds the logic behind it.
module prefix_adder #(
  parameter int WIDTH = 25
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int CARRIES = WIDTH - 1;
  localparam int LEVELS = $clog2(CARRIES);

  logic [WIDTH-1:0]             half_sum;
  logic [LEVELS:0][CARRIES-1:0] carry_propagate;
  logic [LEVELS:0][CARRIES-1:0] carry_generate;

  // Bit 0 takes the carry in, so bit i of the last level is the carry into
  // bit i + 1
  assign half_sum = a ^ b;
  assign carry_generate[0] = {a[CARRIES-1:1] & b[CARRIES-1:1], (a[0] & b[0]) | (half_sum[0] & carry_in)};
  assign carry_propagate[0] = half_sum[CARRIES-1:0];

  // Level l joins each bit of an odd block of 2^l bits to the last bit of
  // the block before it
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < CARRIES; i++) begin : g_bit
      localparam int SOURCE = (i / SPAN) * SPAN - 1;

      if ((i / SPAN) % 2 == 1) begin : g_join
        prefix_join u_join (
          .generate_high  (carry_generate[level][i]),
          .propagate_high (carry_propagate[level][i]),
          .generate_low   (carry_generate[level][SOURCE]),
          .joined         (carry_generate[level + 1][i])
        );
        assign carry_propagate[level + 1][i] = carry_propagate[level][i] & carry_propagate[level][SOURCE];
      end else begin : g_pass
        assign carry_generate[level + 1][i] = carry_generate[level][i];
        assign carry_propagate[level + 1][i] = carry_propagate[level][i];
      end
    end
  end

  assign sum = half_sum ^ {carry_generate[LEVELS], carry_in};

endmodule
