// Clock gate check of bin_power, bound into the unit by scripts/check_clock_gate.sh
`timescale 1ns / 1ps

// The gated clock of bin_power must pulse at exactly the clk edges where a
// drain word sits in one of the unit's five register stages (the drain port,
// three pipeline stages and the profile write), and at every edge of a reset.
// The stages are tracked here from the drain port alone, not from the unit's
// own valid chain. A gate that opens while the unit is idle changes no result,
// so only this check sees it. The sign-off bench may not reach inside the
// design, so the check runs in a build of its own.
module bin_power_gate_check (
  input logic clk,
  input logic rst_n,
  input logic test_enable,
  input logic gclk,
  input logic drain_valid
);

  logic [3:0] history = '0;
  logic wanted = 1'b0;
  logic started = 1'b0;
  int unsigned gated_edges = 0;
  int unsigned edges_seen = 0;
  longint unsigned checked = 0;
  longint unsigned closed = 0;

  always @(posedge gclk) begin
    gated_edges++;
  end

  always @(posedge clk) begin
    wanted <= !rst_n || drain_valid || history != 4'd0;
    history <= rst_n ? {history[2:0], drain_valid} : 4'd0;
    started <= 1'b1;
  end

  // Whether the last clk edge passed the gate is read half a cycle later
  always @(negedge clk) begin
    if (started && !test_enable) begin
      gate_open_with_work: assert (!wanted || gated_edges != edges_seen)
        else $error("BENCH FAIL %m: bin_power gated clock held at a clk edge where a word is in the unit");
      gate_closed_when_idle: assert (wanted || gated_edges == edges_seen)
        else $error("BENCH FAIL %m: bin_power gated clock pulsed at a clk edge where the unit is idle");
      checked++;
      closed += longint'(!wanted);
    end
    edges_seen = gated_edges;
  end

  final $display("GATE_CHECK bin_power: %0d edges checked, %0d of them with the gate closed", checked, closed);

endmodule

bind bin_power bin_power_gate_check u_gate_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (test_enable),
  .gclk        (gclk),
  .drain_valid (drain_valid)
);
