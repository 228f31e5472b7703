// Reference generator for one Zadoff-Chu root. The tones carry the DFT of the
// root's time sequence, which is again a chirp: with w = u^-1 mod 139 its
// phase is phi(n) = 69 (w n^2 + n) mod 139. The phase is stepped by modular
// additions, and the cosine and sine of the current phase are taken into the
// output register on every advance, so the output holds the reference of the
// tone just issued until the next advance.
module zc_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  root_inverse,
  input  logic        advance,
  output logic [15:0] ref_cos,
  output logic [15:0] ref_sin
);

  localparam logic [8:0] TONES = 9'd139;

  logic [7:0]  increment;
  logic [8:0]  increment_wrap;
  logic [7:0]  first_step;
  logic [7:0]  phase;
  logic [7:0]  step;
  logic [8:0]  step_wrap;

  logic [7:0]  phase_sum;
  logic [8:0]  phase_wrapped;
  logic [7:0]  step_sum;
  logic [8:0]  step_wrapped;
  logic [8:0]  step_wrapped_twice;
  logic        step_wraps;
  logic [15:0] table_cos;
  logic [15:0] table_sin;

  // First step and increment
  // step(0) = 69 (w + 1) mod 139 and the step grows by 139 - w. The wrap
  // values (x - 139, negative, in 9 bits) are kept beside the increment and
  // the step, so each modular add is two parallel adds and a select.
  assign first_step = (root_inverse[0] ? 8'd138 : 8'd69) - {1'b0, root_inverse[7:1]};

  // Phase recursion
  assign phase_sum = phase + step;
  assign phase_wrapped = {1'b0, phase} + step_wrap;
  assign step_sum = step + increment;
  assign step_wrapped = {1'b0, step} + increment_wrap;
  assign step_wrapped_twice = step_wrap + increment_wrap;
  assign step_wraps = !step_wrapped[8];

  always_ff @(posedge clk) begin
    if (start) begin
      increment <= 8'(TONES - {1'b0, root_inverse});
      increment_wrap <= 9'd0 - {1'b0, root_inverse};
      step <= first_step;
      step_wrap <= {1'b0, first_step} - TONES;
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
