// Output register slice with a skid register. The consumer's ready only
// enables loads here, so the port's ready input never reaches the producer
// combinationally; in_ready comes from a flop and is low during reset.
module register_slice #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             out_free;

  assign push = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | push;
        skid_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (push) begin
        skid_valid <= 1'b1;
        in_ready <= 1'b0;
      end else begin
        in_ready <= ~skid_valid;
      end
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (push) begin
        out_data <= in_data;
      end
    end
    if (push && !out_free) begin
      skid_data <= in_data;
    end
  end

endmodule
