module status_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic [2:0] add,
  output logic [7:0] count
);

  logic [8:0] base;
  logic [8:0] sum;

  assign base = clear ? 9'd0 : {1'b0, count};
  assign sum = base + {6'd0, add};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 8'd0;
    end else begin
      count <= sum[8] ? 8'hff : sum[7:0];
    end
  end

endmodule
