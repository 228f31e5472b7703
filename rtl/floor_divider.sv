// One stream's set sum, accumulated in place and then divided in place by the
// set count with a restoring divider, two quotient bits a cycle. A sum below
// count x 2^32 leaves the 32-bit floor in the low bits after 16 steps. Counts
// below 16 give an unused result.
module floor_divider (
  input  logic        clk,
  input  logic        clear,
  input  logic        load,
  input  logic [39:0] load_value,
  input  logic        add,
  input  logic [31:0] addend_even,
  input  logic [31:0] addend_odd,
  input  logic        step,
  input  logic [8:0]  divisor,
  output logic [31:0] quotient
);

  logic [39:0] work;
  logic [8:0]  trial_high;
  logic        take_high;
  logic [7:0]  remainder_high;
  logic [8:0]  trial_low;
  logic        take_low;
  logic [7:0]  remainder_low;

  // Two restoring steps
  assign trial_high = {work[39:32], work[31]};
  assign take_high = trial_high >= divisor;
  assign remainder_high = take_high ? 8'(trial_high - divisor) : trial_high[7:0];
  assign trial_low = {remainder_high, work[30]};
  assign take_low = trial_low >= divisor;
  assign remainder_low = take_low ? 8'(trial_low - divisor) : trial_low[7:0];

  always_ff @(posedge clk) begin
    if (clear) begin
      work <= 40'd0;
    end else if (load) begin
      work <= load_value;
    end else if (add) begin
      work <= work + {8'd0, addend_even} + {8'd0, addend_odd};
    end else if (step) begin
      work <= {remainder_low, work[29:0], take_high, take_low};
    end
  end

  assign quotient = work[31:0];

endmodule
