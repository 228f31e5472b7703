module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stages;

  // Asynchronous assertion is left to the pin's own timing: the flops here
  // have no asynchronous reset, so the reset must be held for at least two
  // clock cycles, which the integration notes require.
  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_pin_n};
  end

  assign rst_n = test_mode ? rst_pin_n : (stages[1] & rst_pin_n);

endmodule
