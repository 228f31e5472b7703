// Two occasion slots in four single-port macros, slot t in macros 2t and 2t+1.
// The ingress writes one slot while the correlator reads the other, so a macro
// never sees both ports in one cycle. Both callers drive these ports straight
// from their own flops, and only the macro decode sits in front of the pins,
// so read data reaches rd_data two cycles after rd_en.
module tone_buffer (
  input  logic         clk,
  input  logic         wr_en,
  input  logic [1:0]   wr_macro,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_en,
  input  logic [1:0]   rd_macro,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data
);

  logic [3:0]   write_select;
  logic [3:0]   read_select;
  logic [3:0]   read_returning;
  logic [127:0] macro_data [4];
  logic [127:0] returned_word;

  // Macro decode
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      write_select[m] = wr_en && (wr_macro == 2'(m));
      read_select[m] = rd_en && (rd_macro == 2'(m));
    end
  end

  // Macros
  sram_256x128 u_tone_0 (
    .clk   (clk),
    .ce    (write_select[0] | read_select[0]),
    .we    (write_select[0]),
    .addr  (write_select[0] ? wr_addr : rd_addr),
    .wdata (wr_data),
    .rdata (macro_data[0])
  );

  sram_256x128 u_tone_1 (
    .clk   (clk),
    .ce    (write_select[1] | read_select[1]),
    .we    (write_select[1]),
    .addr  (write_select[1] ? wr_addr : rd_addr),
    .wdata (wr_data),
    .rdata (macro_data[1])
  );

  sram_256x128 u_tone_2 (
    .clk   (clk),
    .ce    (write_select[2] | read_select[2]),
    .we    (write_select[2]),
    .addr  (write_select[2] ? wr_addr : rd_addr),
    .wdata (wr_data),
    .rdata (macro_data[2])
  );

  sram_256x128 u_tone_3 (
    .clk   (clk),
    .ce    (write_select[3] | read_select[3]),
    .we    (write_select[3]),
    .addr  (write_select[3] ? wr_addr : rd_addr),
    .wdata (wr_data),
    .rdata (macro_data[3])
  );

  // Read capture
  always_ff @(posedge clk) begin
    read_returning <= read_select;
  end

  // The select is a one-hot AND-OR from a flop, the only logic between the
  // macro pins and the capture flop. Unread macros are masked to zero.
  always_comb begin
    returned_word = '0;
    for (int m = 0; m < 4; m++) begin
      returned_word = returned_word | (macro_data[m] & {128{read_returning[m]}});
    end
  end

  always_ff @(posedge clk) begin
    if (|read_returning) begin
      rd_data <= returned_word;
    end
  end

endmodule
