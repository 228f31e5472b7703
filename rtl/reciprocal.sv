// Reciprocal of a clamped floor F, one stream at a time. F is normalized to d,
// with its leading one at bit 15, and a restoring divider takes 13 steps for
// the quotient q = floor(2^27 / d). The result is the mantissa q with the
// shift e + 4, or 2048 with e + 3 when q is 4096, and it holds until the next
// prepare.
module reciprocal (
  input  logic        clk,
  input  logic        capture,
  input  logic [31:0] floor_value,
  input  logic        prepare,
  input  logic        load,
  input  logic        step,
  output logic [31:0] floor_clamped,
  output logic [11:0] mantissa,
  output logic [5:0]  shift
);

  logic [4:0]  lead;
  logic [4:0]  lead_next;
  logic [31:0] normalized;
  logic [15:0] divisor;
  logic [14:0] dividend_low;
  logic [15:0] remainder;
  logic [12:0] quotient;
  logic [16:0] trial;
  logic        take;

  // Leading one
  always_comb begin
    lead_next = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (floor_clamped[i]) begin
        lead_next = 5'(i);
      end
    end
  end

  assign normalized = floor_clamped << (5'd31 - lead);

  // The low dividend bits are tied low here. The rounding revision connects
  // them to normalized[31:17], which adds floor(d / 2) to the dividend.
  assign dividend_low = 15'd0;

  // Restoring step
  assign trial = {remainder, quotient[12]};
  assign take = trial >= {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (capture) begin
      floor_clamped <= floor_value;
    end
    if (prepare) begin
      lead <= lead_next;
    end
    if (load) begin
      divisor <= normalized[31:16];
      remainder <= {2'b01, 12'd0, dividend_low[14:13]};
      quotient <= dividend_low[12:0];
    end else if (step) begin
      remainder <= take ? 16'(trial - {1'b0, divisor}) : trial[15:0];
      quotient <= {quotient[11:0], take};
    end
  end

  // Rounding taps. A0 leaves them unread. They give the rounding revision a
  // net of load & normalized[k + 17] for each low dividend bit, so that its
  // spares need no input on load, whose slew has no room for them.
  (* keep *) logic [14:0] round_tap;

  assign round_tap = normalized[31:17] & {15{load}};

  // Result
  assign mantissa = quotient[12] ? 12'd2048 : quotient[11:0];
  assign shift = {1'b0, lead} + (quotient[12] ? 6'd3 : 6'd4);

endmodule
