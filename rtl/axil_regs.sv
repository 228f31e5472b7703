// AXI4-Lite slave on axi_clk with the context table and STATUS. Address and
// data of a write are buffered separately and the write is done once both
// are in. A read address is buffered too, and the read is done from the
// buffer in the next cycle, so no port input reaches the read mux. Both
// responses leave through register slices.
module axil_regs
  import prach_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        test_enable,
  input  logic [7:0]  awaddr,
  input  logic        awvalid,
  output logic        awready,
  input  logic [31:0] wdata,
  input  logic        wvalid,
  output logic        wready,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  input  logic [7:0]  araddr,
  input  logic        arvalid,
  output logic        arready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        rvalid,
  input  logic        rready,
  output ctx_entry_t  ctx_table [16],
  output logic        axi_toggle,
  input  logic [2:0]  stream_drop_count,
  input  logic [2:0]  occasion_drop_count,
  input  logic [2:0]  overflow_count,
  input  logic        datapath_reset
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [7:0] STATUS_ADDR = 8'h80;

  // Phase toggle for the clk side
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_toggle <= 1'b0;
    end else begin
      axi_toggle <= ~axi_toggle;
    end
  end

  // Write address and data buffers
  logic       aw_full;
  logic       aw_ready;
  logic [7:0] aw_addr;
  logic       w_full;
  logic       w_ready;
  logic [31:0] w_data;
  logic       b_in_ready;
  logic       write_do;

  assign write_do = aw_full & w_full & b_in_ready;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
    end else begin
      if (awvalid && awready) begin
        aw_full <= 1'b1;
      end else if (write_do) begin
        aw_full <= 1'b0;
      end
      if (wvalid && wready) begin
        w_full <= 1'b1;
      end else if (write_do) begin
        w_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_ready <= 1'b0;
      w_ready <= 1'b0;
    end else begin
      if (awvalid && awready) begin
        aw_ready <= 1'b0;
      end else if (write_do) begin
        aw_ready <= 1'b1;
      end else begin
        aw_ready <= ~aw_full;
      end
      if (wvalid && wready) begin
        w_ready <= 1'b0;
      end else if (write_do) begin
        w_ready <= 1'b1;
      end else begin
        w_ready <= ~w_full;
      end
    end
  end

  // The readies are gated by the synchronized reset, so they fall in the
  // cycle before the buffers are reset and no transfer is taken at that edge
  assign awready = aw_ready & axi_rst_n;
  assign wready = w_ready & axi_rst_n;

  always_ff @(posedge axi_clk) begin
    if (awvalid && awready) begin
      aw_addr <= awaddr;
    end
    if (wvalid && wready) begin
      w_data <= wdata;
    end
  end

  // Context table and staging
  // Reset opens every entry's clock gate and loads the shared next value,
  // which is zero during reset, so no entry needs reset logic of its own.
  logic        write_context;
  logic [3:0]  write_index;
  logic        write_high;
  logic        table_write;
  logic        staging_write;
  logic [22:0] staging;
  ctx_entry_t  entry_next;

  assign write_context = ~aw_addr[7] & (aw_addr[1:0] == 2'b00);
  assign write_index = aw_addr[6:3];
  assign write_high = aw_addr[2];
  assign table_write = write_do & write_context & write_high;
  assign staging_write = write_do & write_context & ~write_high;
  assign entry_next = axi_rst_n ? {w_data, staging} : '0;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n || staging_write) begin
      staging <= axi_rst_n ? w_data[22:0] : 23'd0;
    end
  end

  // One clock gate per table entry
  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (axi_clk),
      .enable      (!axi_rst_n || (table_write && write_index == 4'(index))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ctx_table[index] <= entry_next;
    end
  end

  // Write response
  logic [1:0] b_resp_next;

  assign b_resp_next = write_context ? RESP_OKAY : RESP_SLVERR;

  register_slice #(.WIDTH(2), .RESET_MASK(2'b11)) u_b_slice (
    .clk       (axi_clk),
    .rst_n     (axi_rst_n),
    .in_valid  (write_do),
    .in_ready  (b_in_ready),
    .in_data   (b_resp_next),
    .out_valid (bvalid),
    .out_ready (bready),
    .out_data  (bresp)
  );

  // Read address buffer
  logic       ar_full;
  logic       ar_ready;
  logic [7:0] ar_addr;
  logic       r_in_ready;
  logic       read_do;

  assign read_do = ar_full & r_in_ready;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      ar_full <= 1'b0;
    end else if (arvalid && arready) begin
      ar_full <= 1'b1;
    end else if (read_do) begin
      ar_full <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      ar_ready <= 1'b0;
    end else if (arvalid && arready) begin
      ar_ready <= 1'b0;
    end else if (read_do) begin
      ar_ready <= 1'b1;
    end else begin
      ar_ready <= ~ar_full;
    end
  end

  assign arready = ar_ready & axi_rst_n;

  always_ff @(posedge axi_clk) begin
    if (arvalid && arready) begin
      ar_addr <= araddr;
    end
  end

  // Read decode
  logic        read_status;
  logic        read_context;
  ctx_entry_t  read_entry;
  logic [31:0] read_word;
  logic [1:0]  read_resp;
  logic [7:0]  stream_drops;
  logic [7:0]  occasion_drops;
  logic [7:0]  overflows;

  assign read_status = (ar_addr == STATUS_ADDR);
  assign read_context = ~ar_addr[7] & (ar_addr[1:0] == 2'b00);
  assign read_entry = ctx_table[ar_addr[6:3]];

  always_comb begin
    read_word = 32'd0;
    read_resp = RESP_SLVERR;
    if (read_context) begin
      read_resp = RESP_OKAY;
      if (ar_addr[2]) begin
        read_word = {read_entry.min_floor, read_entry.threshold};
      end else begin
        read_word = {9'd0, read_entry.roots, read_entry.ncs, read_entry.root};
      end
    end else if (read_status) begin
      read_resp = RESP_OKAY;
      read_word = {datapath_reset, 7'd0, overflows, occasion_drops, stream_drops};
    end
  end

  register_slice #(.WIDTH(34), .RESET_MASK({2'b11, 32'd0})) u_r_slice (
    .clk       (axi_clk),
    .rst_n     (axi_rst_n),
    .in_valid  (ar_full),
    .in_ready  (r_in_ready),
    .in_data   ({read_resp, read_word}),
    .out_valid (rvalid),
    .out_ready (rready),
    .out_data  ({rresp, rdata})
  );

  // Status counters, cleared by a read; new events count after the clear
  logic status_clear;

  assign status_clear = read_do & read_status;

  status_counter u_stream_drops (
    .clk    (axi_clk),
    .rst_n  (axi_rst_n),
    .clear  (status_clear),
    .add    (stream_drop_count),
    .count  (stream_drops)
  );

  status_counter u_occasion_drops (
    .clk    (axi_clk),
    .rst_n  (axi_rst_n),
    .clear  (status_clear),
    .add    (occasion_drop_count),
    .count  (occasion_drops)
  );

  status_counter u_overflows (
    .clk    (axi_clk),
    .rst_n  (axi_rst_n),
    .clear  (status_clear),
    .add    (overflow_count),
    .count  (overflows)
  );

endmodule
