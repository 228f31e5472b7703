// One stream's set sum. Each cycle adds up to two profile words through a
// carry-save stage and ripple adders of PART bits, whose carry-outs are held
// in flops and added one part higher on the next cycle. With no words to add
// the held carries settle, one part a cycle, so the sum is exact
// 40 / PART - 1 cycles after the last word. The floor job then divides the
// sum in place, shifting in two quotient bits a cycle.
module set_accumulator #(
  parameter int PART = 10
) (
  input  logic        clk,
  input  logic        clear,
  input  logic        load,
  input  logic [39:0] load_value,
  input  logic [1:0]  add,
  input  logic [63:0] words,
  input  logic        shift,
  input  logic [7:0]  remainder,
  input  logic [1:0]  quotient,
  output logic [39:0] sum
);

  localparam int Parts = 40 / PART;

  logic [39:0]      addend_even;
  logic [39:0]      addend_odd;
  logic [39:0]      partial_sum;
  logic [39:0]      partial_carry;
  logic [39:0]      ripple;
  logic [39:0]      next;
  logic [Parts-1:0] out_save;
  logic [Parts-1:0] out_ripple;
  logic [Parts-2:0] held_save;
  logic [Parts-2:0] held_ripple;

  assign addend_even = {8'd0, add[0] ? words[31:0] : 32'd0};
  assign addend_odd = {8'd0, add[1] ? words[63:32] : 32'd0};

  // Carry-save stage
  assign partial_sum = sum ^ addend_even ^ addend_odd;
  assign partial_carry = (sum & addend_even) | (sum & addend_odd)
                       | (addend_even & addend_odd);

  // Ripple parts
  for (genvar k = 0; k < Parts; k++) begin : g_part
    logic [PART-1:0] shifted;

    if (k == 0) begin : g_first
      assign shifted = {partial_carry[PART-2:0], 1'b0};
      assign ripple[0] = 1'b0;
    end else begin : g_held
      assign shifted = {partial_carry[k*PART +: PART-1], held_save[k-1]};
      assign ripple[k*PART] = held_ripple[k-1];
    end

    for (genvar j = 0; j < PART; j++) begin : g_bit
      localparam int I = k * PART + j;
      logic a;
      logic b;
      logic c;

      assign a = partial_sum[I];
      assign b = shifted[j];
      assign c = ripple[I];
      assign next[I] = a ^ b ^ c;
      if (j < PART - 1) begin : g_inner
        assign ripple[I+1] = (a & b) | (a & c) | (b & c);
      end else begin : g_out
        assign out_save[k] = partial_carry[I];
        assign out_ripple[k] = (a & b) | (a & c) | (b & c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      sum <= 40'd0;
      held_save <= '0;
      held_ripple <= '0;
    end else if (load) begin
      sum <= load_value;
      held_save <= '0;
      held_ripple <= '0;
    end else if (shift) begin
      sum <= {remainder, sum[29:0], quotient};
    end else begin
      sum <= next;
      held_save <= out_save[Parts-2:0];
      held_ripple <= out_ripple[Parts-2:0];
    end
  end

endmodule
