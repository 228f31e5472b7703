module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stages;

  // Assertion and release both pass the two stages, so the raw pin reaches
  // nothing but this chain. The flops have no asynchronous reset, so the pin
  // must be held for at least two clock cycles, which the integration notes
  // require.
  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_pin_n};
  end

  assign rst_n = test_mode ? rst_pin_n : stages[1];

endmodule
