// Reference generator for one Zadoff-Chu root. The phase phi(n) = u n (n+1) / 2
// mod 139 is stepped by two modular additions, and the cosine and sine of the
// current phase are taken into the output register on every advance, so the
// output holds the reference of the tone just issued until the next advance.
module zc_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  root_u,
  input  logic        advance,
  output logic [15:0] ref_cos,
  output logic [15:0] ref_sin
);

  logic [7:0]  root;
  logic [7:0]  phase;
  logic [7:0]  step;
  logic [7:0]  root_reduced;
  logic [8:0]  phase_sum;
  logic [8:0]  step_sum;
  logic [7:0]  phase_next;
  logic [7:0]  step_next;
  logic [15:0] table_cos;
  logic [15:0] table_sin;

  // Root modulo 139
  assign root_reduced = (root_u >= 8'd139) ? root_u - 8'd139 : root_u;

  // Phase recursion
  assign phase_sum = {1'b0, phase} + {1'b0, step};
  assign step_sum = {1'b0, step} + {1'b0, root};
  assign phase_next = (phase_sum >= 9'd139) ? 8'(phase_sum - 9'd139) : phase_sum[7:0];
  assign step_next = (step_sum >= 9'd139) ? 8'(step_sum - 9'd139) : step_sum[7:0];

  always_ff @(posedge clk) begin
    if (start) begin
      root <= root_reduced;
      phase <= 8'd0;
      step <= root_reduced;
    end else if (advance) begin
      phase <= phase_next;
      step <= step_next;
    end
  end

  // Table and output register
  zc_table u_table (
    .phase   (phase),
    .ref_cos (table_cos),
    .ref_sin (table_sin)
  );

  always_ff @(posedge clk) begin
    if (advance && !start) begin
      ref_cos <= table_cos;
      ref_sin <= table_sin;
    end
  end

endmodule
