// Reference generator for one Zadoff-Chu root. The phase phi(n) = u n (n+1) / 2
// mod 139 is stepped by modular additions, and the cosine and sine of the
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

  localparam logic [8:0] TONES = 9'd139;

  logic [7:0]  root;
  logic [8:0]  root_wrap;
  logic [7:0]  phase;
  logic [7:0]  step;
  logic [8:0]  step_wrap;

  logic [8:0]  root_minus;
  logic [8:0]  root_minus_twice;
  logic [7:0]  phase_sum;
  logic [8:0]  phase_wrapped;
  logic [7:0]  step_sum;
  logic [8:0]  step_wrapped;
  logic [8:0]  step_wrapped_twice;
  logic        step_wraps;
  logic [15:0] table_cos;
  logic [15:0] table_sin;

  // Root modulo 139
  // The wrap values (x - 139, negative, in 9 bits) are kept beside root and
  // step, so each modular add is two parallel adds and a select.
  assign root_minus = {1'b0, root_u} - TONES;
  assign root_minus_twice = {1'b0, root_u} - 2 * TONES;

  // Phase recursion
  assign phase_sum = phase + step;
  assign phase_wrapped = {1'b0, phase} + step_wrap;
  assign step_sum = step + root;
  assign step_wrapped = {1'b0, step} + root_wrap;
  assign step_wrapped_twice = step_wrap + root_wrap;
  assign step_wraps = !step_wrapped[8];

  always_ff @(posedge clk) begin
    if (start) begin
      if (root_minus[8]) begin
        root <= root_u;
        root_wrap <= root_minus;
        step <= root_u;
        step_wrap <= root_minus;
      end else begin
        root <= root_minus[7:0];
        root_wrap <= root_minus_twice;
        step <= root_minus[7:0];
        step_wrap <= root_minus_twice;
      end
      phase <= 8'd0;
    end else if (advance) begin
      phase <= phase_wrapped[8] ? phase_sum : phase_wrapped[7:0];
      step <= step_wraps ? step_wrapped[7:0] : step_sum;
      step_wrap <= step_wraps ? step_wrapped_twice : step_wrapped;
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
