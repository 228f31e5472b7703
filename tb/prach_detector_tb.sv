// Self-checking testbench of prach_detector, run from tests/cases/NAME.cmd.hex and NAME.res.hex (tests/cases/a1/ with +a1)
`timescale 1ns / 1ps

module prach_detector_tb;

  localparam int CASE_DEPTH = 65536;
  localparam longint WATCHDOG_CYCLES = 200_000;
  localparam longint CYCLE_LIMIT = 50_000_000;
  localparam int ERROR_LIMIT = 10;
  localparam int DRAIN_CYCLES = 2000;
  localparam int RESET_CYCLES = 20;

  // Resets reach the ports through a two-flop synchronizer and the output
  // flop. Their levels are checked once the pin has been low for this many
  // edges, and the hold rules are waived until it has been high as long, since
  // a short pulse still clears the outputs after the pin rises.
  localparam int RESET_SETTLE = 4;

  // Every input ready must be high this many edges after its reset pin rises:
  // two for the synchronizer, and the two cycles that the interface allows.
  localparam int READY_RISE = 4;

  // Cycles from the last beat of an occasion to the tlast of its root, for a
  // lone root with a second test in an idle block. The transform takes the
  // first stream's load (139 cycles), then the eight streams in the 2,400
  // cycles that the throughput allows (8 x 280 at the engine's pace, so the
  // remaining 160 cover the latencies of the units on the way), and the last
  // stream's drain (128). The detector adds two floor jobs (148 each), two
  // test passes at one bin a cycle (268 each, as a pass reads 134 profile
  // words, the three at either end twice across the wrap) and the N2 pass at
  // one profile word a cycle (128). A slower N2 pass, as at one read every
  // other cycle, takes the root past the limit.
  localparam int ROOT_LATENCY_LIMIT = 139 + 2400 + 128 + 2 * 148 + 2 * 268 + 128;

  localparam logic [7:0] STATUS_ADDRESS = 8'h80;

  // Traffic across a phased reset. Beats start TRAFFIC_LEAD cycles before the
  // pin falls and run TRAFFIC_TAIL cycles after it rises. Control reads and
  // writes go to fixed registers, and the case keeps CTX_LO[0] at 0.
  localparam int TRAFFIC_LEAD = 24;
  localparam int TRAFFIC_TAIL = 100;
  localparam int TRAFFIC_DRAIN = 100;
  localparam logic [7:0] TRAFFIC_READ_ADDRESS = 8'h00;
  localparam logic [7:0] TRAFFIC_WRITE_ADDRESS = 8'h7c;
  localparam logic [31:0] TRAFFIC_WRITE_DATA = 32'h0123_4567;

  // A held result word must show within this many cycles of the reset command
  localparam int HELD_WORD_LIMIT = 20_000;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_AXI_WRITE = 8'h02;
  localparam logic [7:0] OP_AXI_READ = 8'h03;
  localparam logic [7:0] OP_WAIT_RESULTS = 8'h04;
  localparam logic [7:0] OP_RST = 8'h05;
  localparam logic [7:0] OP_AXI_RST = 8'h06;
  localparam logic [7:0] OP_IDLE = 8'h07;
  localparam logic [7:0] OP_MEASURE = 8'h08;
  localparam logic [7:0] OP_AXI_ADDRESS = 8'h09;
  localparam logic [7:0] OP_AXI_DATA = 8'h0a;
  localparam logic [7:0] OP_AXI_SYNC = 8'h0b;
  localparam logic [7:0] OP_ROOT_TIME = 8'h0c;
  localparam logic [7:0] OP_STATUS_POLL = 8'h0d;
  localparam logic [7:0] OP_HOLD_RESULTS = 8'h0e;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_STALL
  } ready_mode_t;

  // clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // tone stream
  logic [63:0] s_axis_tone_tdata = '0;
  logic [7:0] s_axis_tone_tuser = '0;
  logic s_axis_tone_tlast = 1'b0;
  logic s_axis_tone_tvalid = 1'b0;
  logic s_axis_tone_tready;

  // result stream
  logic [63:0] m_axis_result_tdata;
  logic m_axis_result_tlast;
  logic m_axis_result_tvalid;
  logic m_axis_result_tready = 1'b0;

  // control slave
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  // scan, functional mode
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  prach_detector dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .s_axis_tone_tdata(s_axis_tone_tdata),
    .s_axis_tone_tuser(s_axis_tone_tuser),
    .s_axis_tone_tlast(s_axis_tone_tlast),
    .s_axis_tone_tvalid(s_axis_tone_tvalid),
    .s_axis_tone_tready(s_axis_tone_tready),
    .m_axis_result_tdata(m_axis_result_tdata),
    .m_axis_result_tlast(m_axis_result_tlast),
    .m_axis_result_tvalid(m_axis_result_tvalid),
    .m_axis_result_tready(m_axis_result_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [95:0] commands [0:CASE_DEPTH-1];
  logic [67:0] expected [0:CASE_DEPTH-1];

  // run options
  string test_name = "";
  string ready_text = "always";
  int unsigned seed = 1;
  ready_mode_t ready_mode = READY_ALWAYS;
  bit gaps = 1'b0;
  bit revision_a1 = 1'b0;

  // Every variable starts from a stated value, because gate-level runs fill
  // uninitialised bench variables with random bits.
  bit checks_on = 1'b0;
  bit draining = 1'b0;
  bit measuring = 1'b0;
  longint unsigned cycle = 0;
  int errors = 0;
  int expected_count = 0;
  int command_index = 0;
  logic [7:0] command_opcode = OP_END;
  longint unsigned command_progress = 0;
  logic [31:0] tone_random = 32'h1;

  // port monitors
  int results_received = 0;
  longint unsigned result_progress = 0;
  int beats_accepted = 0;
  int aw_accepted = 0;
  int w_accepted = 0;
  int ar_accepted = 0;
  int b_received = 0;
  int r_received = 0;
  int aw_open = 0;
  int w_open = 0;
  int ar_open = 0;
  logic [1:0] write_expected [$];
  logic [34:0] read_expected [$];
  logic [1:0] expected_bresp = 2'b00;
  logic [31:0] expected_rdata = '0;
  logic [1:0] expected_rresp = 2'b00;
  bit tone_ready_seen = 1'b0;
  bit address_ready_seen = 1'b0;
  bit data_ready_seen = 1'b0;
  bit read_ready_seen = 1'b0;
  int measure_count = 0;
  longint unsigned measure_first = 0;
  longint unsigned measure_last = 0;
  longint unsigned last_beat_cycle = 0;

  // STATUS polling
  bit polling = 1'b0;
  bit poll_expected = 1'b0;
  int poll_reads = 0;
  int poll_overflows = 0;
  int poll_event_reads = 0;

  // reset history
  int rst_low_run = 0;
  int rst_high_run = 0;
  int axi_rst_low_run = 0;
  int axi_rst_high_run = 0;
  int rst_low_length = 0;
  int axi_rst_low_length = 0;

  // traffic across resets
  real clk_period_ns = 0.8889;
  bit result_stop = 1'b0;
  bit control_traffic = 1'b0;
  int traffic_beat = 0;
  logic [1:0] aw_recent = '0;
  logic [1:0] w_recent = '0;
  logic [1:0] ar_recent = '0;

  // ready generator
  logic [31:0] result_random = 32'h1;
  logic [31:0] control_random = 32'h1;
  bit result_hold = 1'b0;
  bit control_hold = 1'b0;
  int result_stretch = 0;
  int control_stretch = 0;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic logic [31:0] seeded(input int unsigned base, input int unsigned stream);
    logic [31:0] value;
    value = base * 32'h9e37_79b9 ^ stream * 32'h85eb_ca6b ^ 32'h5bd1_e995;
    value = (value == 0) ? 32'h1 : value;
    return next_random(next_random(value));
  endfunction

  function automatic string describe(input logic [63:0] data, input logic last);
    return $sformatf("%016h last %0d (context %0d occasion %0d preamble %0d offset %0d metric %0d noise %0d)",
                     data, last, data[3:0], data[4], data[15:8], data[23:16], data[39:24], data[63:40]);
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %s (cycle %0d)", text, cycle);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // The simulator completes the time step after $finish, so the caller is
  // held here to keep it from printing more.
  task automatic abort(input string text);
    $display("BENCH FAIL %s", text);
    $finish;
    @(posedge clk);
  endtask

  // clocks
  // axi_clk toggles on every clk rise, so its rising edges fall on every
  // other clk rise. The high time is rounded to the 1 ps step and the low
  // time takes the rest, to keep the period.
  initial begin : clocks
    real period_ns;
    real high_ns;
    real low_ns;
    period_ns = 0.8889;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ns = period_ns;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 1'b0;
    axi_clk = 1'b0;
    #(low_ns);
    forever begin
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reset history
  always @(posedge clk) begin
    rst_low_run <= rst_n ? 0 : rst_low_run + 1;
    rst_high_run <= rst_n ? rst_high_run + 1 : 0;
    if (rst_n && rst_low_run > 0) begin
      rst_low_length <= rst_low_run;
    end
  end

  always @(posedge axi_clk) begin
    axi_rst_low_run <= axi_rst_n ? 0 : axi_rst_low_run + 1;
    axi_rst_high_run <= axi_rst_n ? axi_rst_high_run + 1 : 0;
    if (axi_rst_n && axi_rst_low_run > 0) begin
      axi_rst_low_length <= axi_rst_low_run;
    end
    aw_recent <= {aw_recent[0], s_axil_awvalid && s_axil_awready};
    w_recent <= {w_recent[0], s_axil_wvalid && s_axil_wready};
    ar_recent <= {ar_recent[0], s_axil_arvalid && s_axil_arready};
  end

  // ready generator
  always @(negedge clk) begin
    if (draining || ready_mode == READY_ALWAYS) begin
      m_axis_result_tready = 1'b1;
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
    end else if (ready_mode == READY_RANDOM) begin
      result_random = next_random(result_random);
      control_random = next_random(control_random);
      m_axis_result_tready = result_random[16];
      s_axil_bready = control_random[8];
      s_axil_rready = control_random[24];
    end else begin
      if (result_stretch == 0) begin
        result_random = next_random(result_random);
        result_hold = !result_hold;
        result_stretch = result_hold ? 100 + int'(result_random % 901) : 2000 + int'(result_random % 6001);
      end
      if (control_stretch == 0) begin
        control_random = next_random(control_random);
        control_hold = !control_hold;
        control_stretch = control_hold ? 100 + int'(control_random % 901) : 2000 + int'(control_random % 6001);
      end
      result_stretch--;
      control_stretch--;
      m_axis_result_tready = result_hold;
      s_axil_bready = control_hold;
      s_axil_rready = control_hold;
    end
    if (result_stop) begin
      m_axis_result_tready = 1'b0;
    end
  end

  // result monitor
  always @(posedge clk) begin
    if (!measuring) begin
      measure_count <= 0;
    end
    if (checks_on && m_axis_result_tvalid && m_axis_result_tready) begin
      results_received <= results_received + 1;
      result_progress <= cycle;
      if (results_received >= expected_count) begin
        fail($sformatf("result word %0d beyond the %0d expected: %s", results_received + 1, expected_count,
                       describe(m_axis_result_tdata, m_axis_result_tlast)));
      end else if (m_axis_result_tdata !== expected[results_received + 1][63:0]
                   || m_axis_result_tlast !== expected[results_received + 1][64]) begin
        fail($sformatf("result word %0d: got %s, expected %s", results_received + 1,
                       describe(m_axis_result_tdata, m_axis_result_tlast),
                       describe(expected[results_received + 1][63:0], expected[results_received + 1][64])));
      end
      if (measuring && m_axis_result_tlast) begin
        if (measure_count == 0) begin
          measure_first <= cycle;
        end
        measure_last <= cycle;
        measure_count <= measure_count + 1;
      end
    end
  end

  // tone monitor
  always @(posedge clk) begin
    if (checks_on && s_axis_tone_tvalid && s_axis_tone_tready) begin
      beats_accepted <= beats_accepted + 1;
      last_beat_cycle <= cycle;
    end
  end

  // control monitor
  // Halves and responses still open when axi_rst_n falls are lost with the
  // reset, so the open counts and the expected responses are dropped there.
  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_open <= 0;
      w_open <= 0;
      ar_open <= 0;
      write_expected.delete();
      read_expected.delete();
    end else if (checks_on) begin
      aw_open <= aw_open + int'(s_axil_awvalid && s_axil_awready) - int'(s_axil_bvalid && s_axil_bready);
      w_open <= w_open + int'(s_axil_wvalid && s_axil_wready) - int'(s_axil_bvalid && s_axil_bready);
      ar_open <= ar_open + int'(s_axil_arvalid && s_axil_arready) - int'(s_axil_rvalid && s_axil_rready);
      if (s_axil_awvalid && s_axil_awready) begin
        aw_accepted <= aw_accepted + 1;
        if (control_traffic) begin
          write_expected.push_back(2'b00);
        end
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_accepted <= w_accepted + 1;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        ar_accepted <= ar_accepted + 1;
        if (polling) begin
          read_expected.push_back({1'b1, 34'd0});
        end else if (control_traffic) begin
          read_expected.push_back({1'b0, 2'b00, 32'd0});
        end
      end
      if (s_axil_bvalid && s_axil_bready) begin
        b_received <= b_received + 1;
        if (aw_open == 0 || w_open == 0 || write_expected.size() == 0) begin
          fail("write response without an accepted write");
        end else begin
          expected_bresp = write_expected.pop_front();
          if (s_axil_bresp !== expected_bresp) begin
            fail($sformatf("write %0d: bresp %0d, expected %0d", b_received + 1, s_axil_bresp, expected_bresp));
          end
        end
      end
      if (s_axil_rvalid && s_axil_rready) begin
        r_received <= r_received + 1;
        if (ar_open == 0 || read_expected.size() == 0) begin
          fail("read response without an accepted read");
        end else begin
          {poll_expected, expected_rresp, expected_rdata} = read_expected.pop_front();
          if (poll_expected) begin
            check_poll_read();
          end else if (s_axil_rdata !== expected_rdata || s_axil_rresp !== expected_rresp) begin
            fail($sformatf("read %0d: rdata %08h rresp %0d, expected %08h rresp %0d", r_received + 1,
                           s_axil_rdata, s_axil_rresp, expected_rdata, expected_rresp));
          end
        end
      end
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (checks_on) begin
      if (cycle - ((command_progress > result_progress) ? command_progress : result_progress) > WATCHDOG_CYCLES) begin
        $display("BENCH FAIL watchdog: no progress for %0d cycles in command %0d (opcode %02h), %0d of %0d result words received",
                 WATCHDOG_CYCLES, command_index, command_opcode, results_received, expected_count);
        $finish;
      end
      if (cycle > CYCLE_LIMIT) begin
        $display("BENCH FAIL watchdog: case still running after %0d cycles", CYCLE_LIMIT);
        $finish;
      end
    end
  end

  // reset levels
  always @(posedge clk) begin
    if (!rst_n && rst_low_run >= RESET_SETTLE) begin
      tone_ready_in_reset: assert (!s_axis_tone_tready)
        else fail("s_axis_tone_tready high while rst_n is low");
      result_valid_in_reset: assert (!m_axis_result_tvalid)
        else fail("m_axis_result_tvalid high while rst_n is low");
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n && axi_rst_low_run >= RESET_SETTLE) begin
      control_quiet_in_reset: assert (!(s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
        else fail("AXI4-Lite ready or valid output high while axi_rst_n is low");
    end
  end

  // Reset edges, counted from the pin: it falls after edge E of its own clock
  // and rises after edge R. The readies are low from E+2 to R+2 and the valid
  // outputs from E+3 to R+3, so at the edges from E+3 on no transfer is taken.
  // The release checks need a reset of at least three edges and the
  // synchronizer, which test_mode bypasses.
  always @(posedge clk) begin
    if (!rst_n && rst_low_run >= 2) begin
      if (s_axis_tone_tvalid && s_axis_tone_tready) begin
        fail($sformatf("tone beat taken at E+%0d while rst_n is low", rst_low_run + 1));
      end else if (s_axis_tone_tready !== 1'b0) begin
        fail($sformatf("s_axis_tone_tready high at E+%0d while rst_n is low", rst_low_run + 1));
      end
    end
    if (!rst_n && rst_low_run >= 3 && m_axis_result_tvalid !== 1'b0) begin
      fail($sformatf("m_axis_result_tvalid high at E+%0d while rst_n is low", rst_low_run + 1));
    end
    if (rst_n && !test_mode && (rst_low_run > 0 ? rst_low_run : rst_low_length) >= 3) begin
      if (rst_high_run < 2 && s_axis_tone_tready !== 1'b0) begin
        fail($sformatf("s_axis_tone_tready high at R+%0d, before the reset has passed the synchronizer",
                       rst_high_run + 1));
      end
      if (rst_high_run < 3 && m_axis_result_tvalid !== 1'b0) begin
        fail($sformatf("m_axis_result_tvalid high at R+%0d, while the datapath is still in reset",
                       rst_high_run + 1));
      end
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n && axi_rst_low_run >= 2) begin
      if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready)
          || (s_axil_arvalid && s_axil_arready)) begin
        fail($sformatf("AXI4-Lite transfer taken at E+%0d while axi_rst_n is low (aw %0d w %0d ar %0d)",
                       axi_rst_low_run + 1, s_axil_awvalid && s_axil_awready, s_axil_wvalid && s_axil_wready,
                       s_axil_arvalid && s_axil_arready));
      end else if ({s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000) begin
        fail($sformatf("AXI4-Lite ready high at E+%0d while axi_rst_n is low (aw %0d w %0d ar %0d)",
                       axi_rst_low_run + 1, s_axil_awready, s_axil_wready, s_axil_arready));
      end
    end
    if (!axi_rst_n && axi_rst_low_run >= 3 && {s_axil_bvalid, s_axil_rvalid} !== 2'b00) begin
      fail($sformatf("s_axil_bvalid or rvalid high at E+%0d while axi_rst_n is low", axi_rst_low_run + 1));
    end
    if (axi_rst_n && !test_mode && (axi_rst_low_run > 0 ? axi_rst_low_run : axi_rst_low_length) >= 3) begin
      if (axi_rst_high_run < 2 && {s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000) begin
        fail($sformatf("AXI4-Lite ready high at R+%0d, before the reset has passed the synchronizer (aw %0d w %0d ar %0d)",
                       axi_rst_high_run + 1, s_axil_awready, s_axil_wready, s_axil_arready));
      end
      if (axi_rst_high_run < 3 && {s_axil_bvalid, s_axil_rvalid} !== 2'b00) begin
        fail($sformatf("s_axil_bvalid or rvalid high at R+%0d, while the control logic is still in reset",
                       axi_rst_high_run + 1));
      end
    end
  end

  // readies after a reset
  always @(posedge clk) begin
    if (!rst_n) begin
      tone_ready_seen <= 1'b0;
    end else if (checks_on) begin
      if (s_axis_tone_tready) begin
        tone_ready_seen <= 1'b1;
      end
      if (rst_high_run == READY_RISE && !tone_ready_seen && !s_axis_tone_tready) begin
        fail($sformatf("s_axis_tone_tready still low %0d cycles after rst_n rose", READY_RISE));
      end
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      address_ready_seen <= 1'b0;
      data_ready_seen <= 1'b0;
      read_ready_seen <= 1'b0;
    end else if (checks_on) begin
      if (s_axil_awready) begin
        address_ready_seen <= 1'b1;
      end
      if (s_axil_wready) begin
        data_ready_seen <= 1'b1;
      end
      if (s_axil_arready) begin
        read_ready_seen <= 1'b1;
      end
      if (axi_rst_high_run == READY_RISE
          && !((address_ready_seen || s_axil_awready) && (data_ready_seen || s_axil_wready)
               && (read_ready_seen || s_axil_arready))) begin
        fail($sformatf("AXI4-Lite ready still low %0d cycles after axi_rst_n rose (aw %0d w %0d ar %0d)", READY_RISE,
                       s_axil_awready, s_axil_wready, s_axil_arready));
      end
    end
  end

  // known control outputs
  always @(posedge clk) begin
    if (checks_on) begin
      stream_controls_known: assert (!$isunknown({s_axis_tone_tready, m_axis_result_tvalid}))
        else fail("s_axis_tone_tready or m_axis_result_tvalid unknown");
      if (m_axis_result_tvalid) begin
        result_word_known: assert (!$isunknown({m_axis_result_tdata, m_axis_result_tlast}))
          else fail("m_axis_result_tdata or tlast unknown while tvalid is high");
      end
    end
  end

  always @(posedge axi_clk) begin
    if (checks_on) begin
      control_outputs_known: assert (!$isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
        else fail("AXI4-Lite ready or valid output unknown");
      if (s_axil_bvalid) begin
        write_response_known: assert (!$isunknown(s_axil_bresp))
          else fail("s_axil_bresp unknown while bvalid is high");
      end
      if (s_axil_rvalid) begin
        read_response_known: assert (!$isunknown({s_axil_rdata, s_axil_rresp}))
          else fail("s_axil_rdata or rresp unknown while rvalid is high");
      end
    end
  end

  // handshake rules
  result_word_holds: assert property (@(posedge clk) disable iff (!checks_on || !rst_n || rst_high_run < RESET_SETTLE)
      m_axis_result_tvalid && !m_axis_result_tready
      |=> m_axis_result_tvalid && $stable(m_axis_result_tdata) && $stable(m_axis_result_tlast))
    else fail("m_axis_result word dropped or changed before it was taken");

  write_response_holds: assert property (@(posedge axi_clk) disable iff (!checks_on || !axi_rst_n || axi_rst_high_run < RESET_SETTLE)
      s_axil_bvalid && !s_axil_bready |=> s_axil_bvalid && $stable(s_axil_bresp))
    else fail("s_axil write response dropped or changed before it was taken");

  read_response_holds: assert property (@(posedge axi_clk) disable iff (!checks_on || !axi_rst_n || axi_rst_high_run < RESET_SETTLE)
      s_axil_rvalid && !s_axil_rready |=> s_axil_rvalid && $stable(s_axil_rdata) && $stable(s_axil_rresp))
    else fail("s_axil read response dropped or changed before it was taken");

  // Idle bus lines carry random values, so that nothing is taken without its valid.
  task automatic scramble_tone;
    tone_random = next_random(tone_random);
    s_axis_tone_tdata[31:0] = tone_random;
    tone_random = next_random(tone_random);
    s_axis_tone_tdata[63:32] = tone_random;
    s_axis_tone_tuser = tone_random[7:0];
    s_axis_tone_tlast = tone_random[8];
    s_axis_tone_tvalid = 1'b0;
  endtask

  task automatic scramble_write_address;
    tone_random = next_random(tone_random);
    s_axil_awaddr = tone_random[7:0];
    s_axil_awvalid = 1'b0;
  endtask

  task automatic scramble_write_data;
    tone_random = next_random(tone_random);
    s_axil_wdata = tone_random;
    s_axil_wvalid = 1'b0;
  endtask

  task automatic scramble_read_address;
    tone_random = next_random(tone_random);
    s_axil_araddr = tone_random[7:0];
    s_axil_arvalid = 1'b0;
  endtask

  // With +gaps, a quarter of the transfers wait one to four cycles first.
  function automatic int gap_length();
    if (!gaps) begin
      return 0;
    end
    tone_random = next_random(tone_random);
    return (tone_random[1:0] == 2'b00) ? 1 + int'(tone_random[5:4]) : 0;
  endfunction

  // commands
  task automatic send_beat(input logic last, input logic [7:0] user, input logic [63:0] data);
    int target;
    repeat (gap_length()) begin
      scramble_tone();
      @(negedge clk);
    end
    s_axis_tone_tdata = data;
    s_axis_tone_tuser = user;
    s_axis_tone_tlast = last;
    s_axis_tone_tvalid = 1'b1;
    target = beats_accepted + 1;
    do begin
      @(negedge clk);
    end while (beats_accepted < target);
    scramble_tone();
  endtask

  // Presents the chosen halves of a write and returns once both are taken.
  task automatic axi_write_halves(input bit send_address, input bit send_data, input logic [7:0] address,
                                  input logic [31:0] data);
    int address_wait;
    int data_wait;
    int address_target;
    int data_target;
    address_wait = gap_length();
    data_wait = gap_length();
    address_target = aw_accepted + int'(send_address);
    data_target = w_accepted + int'(send_data);
    forever begin
      if (address_wait == 0 && !s_axil_awvalid && aw_accepted < address_target) begin
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
      end
      if (data_wait == 0 && !s_axil_wvalid && w_accepted < data_target) begin
        s_axil_wdata = data;
        s_axil_wvalid = 1'b1;
      end
      if (aw_accepted >= address_target && w_accepted >= data_target) begin
        break;
      end
      @(negedge clk);
      if (address_wait > 0) begin
        address_wait--;
      end
      if (data_wait > 0) begin
        data_wait--;
      end
      if (s_axil_awvalid && aw_accepted >= address_target) begin
        scramble_write_address();
      end
      if (s_axil_wvalid && w_accepted >= data_target) begin
        scramble_write_data();
      end
    end
  endtask

  // A write, or one half of it. The half that completes a write carries its
  // response, and unless the command is posted the response is awaited.
  task automatic axi_write(input bit send_address, input bit send_data, input bit completes, input bit posted,
                           input logic [7:0] address, input logic [31:0] data, input logic [1:0] response);
    int response_target;
    response_target = b_received + 1;
    if (completes) begin
      write_expected.push_back(response);
    end
    axi_write_halves(send_address, send_data, address, data);
    if (completes && !posted) begin
      while (b_received < response_target) begin
        @(negedge clk);
      end
    end
  endtask

  task automatic axi_read(input bit posted, input logic [7:0] address, input logic [31:0] data,
                          input logic [1:0] response);
    int address_target;
    int response_target;
    repeat (gap_length()) begin
      @(negedge clk);
    end
    address_target = ar_accepted + 1;
    response_target = r_received + 1;
    read_expected.push_back({1'b0, response, data});
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      @(negedge clk);
    end while (ar_accepted < address_target);
    scramble_read_address();
    if (!posted) begin
      while (r_received < response_target) begin
        @(negedge clk);
      end
    end
  endtask

  task automatic axi_sync;
    while (write_expected.size() > 0 || read_expected.size() > 0) begin
      @(negedge clk);
    end
  endtask

  // With test_mode high the reset pin bypasses its synchronizer, so after a
  // reset the empty slots raise s_axis_tone_tready at the next edge, where the
  // synchronizer alone would take three. test_mode falls once the pin's high
  // level has passed the synchronizer.
  task automatic scan_release;
    repeat (2) @(negedge clk);
    if (s_axis_tone_tready !== 1'b1) begin
      fail("s_axis_tone_tready still low two cycles after rst_n rose with test_mode high");
    end
    test_mode = 1'b0;
  endtask

  // Beats of stream 0 of context 0, each held until it is taken
  task automatic present_traffic_beat;
    tone_random = next_random(tone_random);
    s_axis_tone_tdata[31:0] = tone_random;
    tone_random = next_random(tone_random);
    s_axis_tone_tdata[63:32] = tone_random;
    s_axis_tone_tuser = 8'h00;
    s_axis_tone_tlast = (traffic_beat == 69);
    s_axis_tone_tvalid = 1'b1;
  endtask

  task automatic step_traffic_beat(inout int taken);
    if (beats_accepted != taken) begin
      taken = beats_accepted;
      traffic_beat = (traffic_beat + 1) % 70;
      present_traffic_beat();
    end
  endtask

  function automatic bit phases_fit(input int fall_ps, input int rise_ps, input real period_ns);
    return fall_ps > 0 && rise_ps > 0 && fall_ps < period_ns * 1000.0 && rise_ps < period_ns * 1000.0;
  endfunction

  // rst_n low for cycles clk edges. Phased, the pin falls fall_ps after a
  // rising edge and rises rise_ps after the last low edge, with beats
  // offered in every cycle when traffic is set and a result word held at
  // the port when held is set. Otherwise the pin moves at falling edges.
  task automatic datapath_reset(input int cycles, input bit scan, input bit traffic, input bit held,
                                input bit phased, input int fall_ps, input int rise_ps);
    int taken;
    int waited;
    int risen_beats;
    bit pin_done;

    if (held) begin
      waited = 0;
      while (m_axis_result_tvalid !== 1'b1 && waited < HELD_WORD_LIMIT) begin
        @(negedge clk);
        waited++;
        command_progress = cycle;
      end
    end
    if (traffic && !phased) begin
      abort("reset traffic needs a phased reset");
    end
    if (!phased) begin
      if (held && m_axis_result_tvalid !== 1'b1) begin
        fail("no result word waiting when rst_n fell, so its tvalid was not tested");
      end
      rst_n = 1'b0;
      test_mode = scan;
      repeat (cycles) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      result_stop = 1'b0;
      if (scan) begin
        scan_release();
      end
      return;
    end
    if (!phases_fit(fall_ps, rise_ps, clk_period_ns)) begin
      abort($sformatf("reset phases %0d and %0d ps do not fit the clk period", fall_ps, rise_ps));
    end

    if (traffic) begin
      traffic_beat = 0;
      taken = beats_accepted;
      present_traffic_beat();
      repeat (TRAFFIC_LEAD) begin
        @(negedge clk);
        step_traffic_beat(taken);
      end
    end

    pin_done = 1'b0;
    fork
      begin
        @(posedge clk);
        #(fall_ps / 1000.0);
        if (traffic && s_axis_tone_tready !== 1'b1) begin
          fail("s_axis_tone_tready low when rst_n fell, so no beat could be offered at E+3");
        end
        if (held && m_axis_result_tvalid !== 1'b1) begin
          fail("no result word waiting when rst_n fell, so its tvalid was not tested");
        end
        rst_n = 1'b0;
        test_mode = scan;
        repeat (cycles) @(posedge clk);
        #(rise_ps / 1000.0);
        rst_n = 1'b1;
        pin_done = 1'b1;
      end
      begin
        while (!pin_done) begin
          @(negedge clk);
          if (traffic) begin
            step_traffic_beat(taken);
          end
        end
      end
    join
    result_stop = 1'b0;

    if (traffic) begin
      risen_beats = beats_accepted;
      repeat (TRAFFIC_TAIL) begin
        @(negedge clk);
        step_traffic_beat(taken);
      end
      if (beats_accepted - risen_beats < TRAFFIC_TAIL / 2) begin
        fail($sformatf("only %0d beats taken in the %0d cycles after rst_n rose", beats_accepted - risen_beats,
                       TRAFFIC_TAIL));
      end
      while (beats_accepted == taken) begin
        @(negedge clk);
      end
      scramble_tone();
    end
    if (scan) begin
      scan_release();
    end
  endtask

  // axi_rst_n low for cycles axi_clk edges, phased as datapath_reset. With
  // traffic, writes to TRAFFIC_WRITE_ADDRESS and reads of TRAFFIC_READ_ADDRESS
  // are offered in every cycle. Each kind is taken every other cycle, so one
  // starts an axi_clk cycle after the other (the writes unless reads_first is
  // set) to have one of the two readies up at any edge.
  task automatic control_reset(input int cycles, input bit traffic, input bit reads_first, input bit phased,
                               input int fall_ps, input int rise_ps);
    int write_target;
    int read_target;
    int waited;
    int risen_reads;
    int risen_writes;
    real axi_period_ns;

    if (traffic && !phased) begin
      abort("reset traffic needs a phased reset");
    end
    if (!phased) begin
      axi_rst_n = 1'b0;
      repeat (cycles) @(posedge axi_clk);
      @(negedge clk);
      axi_rst_n = 1'b1;
      return;
    end
    axi_period_ns = 2.0 * clk_period_ns;
    if (!phases_fit(fall_ps, rise_ps, axi_period_ns)) begin
      abort($sformatf("reset phases %0d and %0d ps do not fit the axi_clk period", fall_ps, rise_ps));
    end

    if (traffic) begin
      control_traffic = 1'b1;
      for (int turn = 0; turn < 2; turn++) begin
        @(posedge axi_clk);
        @(negedge clk);
        if ((turn == 0) == reads_first) begin
          s_axil_araddr = TRAFFIC_READ_ADDRESS;
          s_axil_arvalid = 1'b1;
        end else begin
          s_axil_awaddr = TRAFFIC_WRITE_ADDRESS;
          s_axil_awvalid = 1'b1;
          s_axil_wdata = TRAFFIC_WRITE_DATA;
          s_axil_wvalid = 1'b1;
        end
      end
      repeat (TRAFFIC_LEAD) @(posedge axi_clk);
    end

    @(posedge axi_clk);
    #(fall_ps / 1000.0);
    if (traffic && !(aw_recent != 2'b00 && w_recent != 2'b00 && ar_recent != 2'b00)) begin
      fail($sformatf("AXI4-Lite traffic not flowing when axi_rst_n fell (aw %b w %b ar %b over the last two edges)",
                     aw_recent, w_recent, ar_recent));
    end
    axi_rst_n = 1'b0;
    repeat (cycles) @(posedge axi_clk);
    #(rise_ps / 1000.0);
    axi_rst_n = 1'b1;

    if (traffic) begin
      risen_reads = ar_accepted;
      risen_writes = aw_accepted;
      repeat (TRAFFIC_TAIL) @(negedge clk);
      if (ar_accepted == risen_reads || aw_accepted == risen_writes) begin
        fail($sformatf("%0d reads and %0d writes taken in the %0d cycles after axi_rst_n rose",
                       ar_accepted - risen_reads, aw_accepted - risen_writes, TRAFFIC_TAIL));
      end

      // Stop each channel after a transfer of its own, with as many write
      // data as addresses
      write_target = ((aw_accepted > w_accepted) ? aw_accepted : w_accepted) + 1;
      read_target = ar_accepted + 1;
      while (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid) begin
        @(negedge clk);
        if (s_axil_awvalid && aw_accepted >= write_target) begin
          scramble_write_address();
        end
        if (s_axil_wvalid && w_accepted >= write_target) begin
          scramble_write_data();
        end
        if (s_axil_arvalid && ar_accepted >= read_target) begin
          scramble_read_address();
        end
      end
      control_traffic = 1'b0;
      waited = 0;
      while ((write_expected.size() > 0 || read_expected.size() > 0) && waited < TRAFFIC_DRAIN) begin
        @(negedge clk);
        waited++;
      end
      if (write_expected.size() > 0 || read_expected.size() > 0) begin
        fail($sformatf("%0d write and %0d read responses missing %0d cycles after the traffic stopped",
                       write_expected.size(), read_expected.size(), TRAFFIC_DRAIN));
      end
    end
    @(negedge clk);
  endtask

  // A lone root in an idle block, timed from the occasion's last beat to the
  // tlast of its root, which is result word number words
  task automatic time_root(input int words);
    longint unsigned start;
    longint unsigned latency;
    if (ready_mode != READY_ALWAYS) begin
      fail("ROOT_TIME needs +ready=always, so that the tlast is taken as soon as it is offered");
      return;
    end
    start = last_beat_cycle;
    while (results_received < words) begin
      @(negedge clk);
    end
    latency = result_progress - start;
    if (latency > ROOT_LATENCY_LIMIT) begin
      fail($sformatf("root took %0d cycles from its occasion's last beat to its tlast, limit %0d", latency,
                     ROOT_LATENCY_LIMIT));
    end else begin
      $display("root timed: %0d cycles from the occasion's last beat to its tlast, limit %0d", latency,
               ROOT_LATENCY_LIMIT);
    end
  endtask

  // Where an event falls between polled reads depends on timing, so these
  // reads are checked by rule and their overflow counts are summed. arvalid
  // stays high, so each read follows the one before as soon as the read
  // timing allows, and shows the events from the cycle of that read's clear
  // onwards. Whether an event fell in the clearing cycle itself cannot be seen
  // at the ports, so the poll only requires events while it reads.
  task automatic check_poll_read;
    logic [7:0] overflows;
    overflows = s_axil_rdata[23:16];
    poll_reads++;
    poll_overflows += int'(overflows);
    if (poll_reads > 1 && overflows != 8'd0) begin
      poll_event_reads++;
    end
    if (s_axil_rresp !== 2'b00 || s_axil_rdata[15:0] !== 16'd0 || s_axil_rdata[31:25] !== 7'd0) begin
      fail($sformatf("polled STATUS read %0d: rdata %08h rresp %0d, expected no drops, no reset and OKAY",
                     poll_reads, s_axil_rdata, s_axil_rresp));
    end
    if (s_axil_rdata[24] !== (revision_a1 && overflows != 8'd0)) begin
      fail($sformatf("polled STATUS read %0d: rdata %08h, bit 24 must be %s", poll_reads, s_axil_rdata,
                     revision_a1 ? "set exactly when the overflow count is not zero" : "0 in A0"));
    end
  endtask

  // Back-to-back STATUS reads until result word number words has been taken,
  // then one more, so that every overflow event of those roots is collected.
  task automatic poll_status(input int words, input int overflow_total);
    int target;
    if (ready_mode != READY_ALWAYS) begin
      fail("STATUS_POLL needs +ready=always, so that the reads are accepted back to back");
      return;
    end
    poll_reads = 0;
    poll_overflows = 0;
    poll_event_reads = 0;
    polling = 1'b1;
    s_axil_araddr = STATUS_ADDRESS;
    s_axil_arvalid = 1'b1;
    while (results_received < words) begin
      @(negedge clk);
    end
    target = ar_accepted + 1;
    do begin
      @(negedge clk);
    end while (ar_accepted < target);
    polling = 1'b0;
    scramble_read_address();
    while (read_expected.size() > 0) begin
      @(negedge clk);
    end

    $display("STATUS polled %0d times: %0d overflows, %0d reads after the first with overflows", poll_reads,
             poll_overflows, poll_event_reads);
    if (poll_overflows != overflow_total) begin
      fail($sformatf("polled STATUS reads counted %0d overflows, expected %0d", poll_overflows, overflow_total));
    end
    if (overflow_total > 0 && poll_event_reads == 0) begin
      fail("no overflow event came in while STATUS was polled, so the poll tested nothing");
    end
  endtask

  task automatic stop_measuring;
    measuring = 1'b0;
    if (measure_count < 2) begin
      fail($sformatf("MEASURE saw %0d root completions, needs at least two", measure_count));
    end else begin
      $display("FIGURE root_cycles %0d", (measure_last - measure_first) / (measure_count - 1));
    end
  endtask

  task automatic finish_case;
    while (results_received < expected_count) begin
      @(negedge clk);
    end

    // Keep taking words for a while, so that a spare one shows.
    draining = 1'b1;
    repeat (DRAIN_CYCLES) begin
      @(negedge clk);
      command_progress = cycle;
    end

    if (results_received != expected_count) begin
      fail($sformatf("%0d result words received, %0d expected", results_received, expected_count));
    end
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors in case %s", errors, test_name);
    end else begin
      $display("case %s: %0d commands, %0d beats, %0d result words, %0d cycles",
               test_name, command_index, beats_accepted, results_received, cycle);
      $display("BENCH PASS");
    end
    $finish;
    @(posedge clk);
  endtask

  // main
  initial begin : main
    string case_folder;
    string command_file;
    string result_file;
    int file;
    logic [95:0] command;
    int count;

    for (int index = 0; index < CASE_DEPTH; index++) begin
      commands[index] = '0;
      expected[index] = '0;
    end

    // options
    if (!$value$plusargs("test=%s", test_name)) begin
      abort("no +test=NAME given");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready=%s", ready_text));
    gaps = $test$plusargs("gaps");
    revision_a1 = $test$plusargs("a1");
    case (ready_text)
      "always": ready_mode = READY_ALWAYS;
      "random": ready_mode = READY_RANDOM;
      "stall": ready_mode = READY_STALL;
      default: begin
        abort($sformatf("+ready=%s is not always, random or stall", ready_text));
      end
    endcase
    tone_random = seeded(seed, 1);
    result_random = seeded(seed, 2);
    control_random = seeded(seed, 3);

    // case files
    case_folder = revision_a1 ? "tests/cases/a1/" : "tests/cases/";
    command_file = {case_folder, test_name, ".cmd.hex"};
    result_file = {case_folder, test_name, ".res.hex"};
    file = $fopen(command_file, "r");
    if (file == 0) begin
      abort($sformatf("cannot open %s", command_file));
    end
    $fclose(file);
    file = $fopen(result_file, "r");
    if (file == 0) begin
      abort($sformatf("cannot open %s", result_file));
    end
    $fclose(file);
    $readmemh(command_file, commands);
    $readmemh(result_file, expected);
    count = int'(expected[0][31:0]);
    if (count > CASE_DEPTH - 1) begin
      abort($sformatf("%s lists %0d result words", result_file, count));
    end
    expected_count = count;
    $display("case %s (%s): %0d result words expected, ready %s, gaps %0d, seed %0d", test_name,
             revision_a1 ? "A1" : "A0", expected_count, ready_text, gaps, seed);

    // initial reset
    scramble_tone();
    scramble_write_address();
    scramble_write_data();
    scramble_read_address();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge axi_clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checks_on = 1'b1;
    command_progress = cycle;

    // command interpreter
    for (command_index = 0; command_index < CASE_DEPTH; command_index++) begin
      command = commands[command_index];
      command_opcode = command[95:88];
      command_progress = cycle;
      case (command_opcode)
        OP_END: finish_case();
        OP_BEAT: send_beat(command[72], command[71:64], command[63:0]);
        OP_AXI_WRITE: axi_write(1'b1, 1'b1, 1'b1, command[80], command[39:32], command[31:0], command[41:40]);
        OP_AXI_ADDRESS: axi_write(1'b1, 1'b0, command[81], command[80], command[39:32], command[31:0], command[41:40]);
        OP_AXI_DATA: axi_write(1'b0, 1'b1, command[81], command[80], command[39:32], command[31:0], command[41:40]);
        OP_AXI_READ: axi_read(command[80], command[39:32], command[31:0], command[73:72]);
        OP_AXI_SYNC: axi_sync();
        OP_ROOT_TIME: time_root(int'(command[31:0]));
        OP_STATUS_POLL: poll_status(int'(command[31:0]), int'(command[47:32]));
        OP_WAIT_RESULTS: begin
          while (results_received < int'(command[31:0])) begin
            @(negedge clk);
          end
        end
        OP_RST: datapath_reset(int'(command[31:0]), command[32], command[33], command[34], command[35],
                               int'(command[51:40]), int'(command[63:52]));
        OP_AXI_RST: control_reset(int'(command[31:0]), command[33], command[36], command[35],
                                  int'(command[51:40]), int'(command[63:52]));
        OP_HOLD_RESULTS: result_stop = 1'b1;
        OP_IDLE: begin
          repeat (command[31:0]) begin
            @(negedge clk);
            command_progress = cycle;
          end
        end
        OP_MEASURE: begin
          if (command[0]) begin
            measuring = 1'b1;
          end else begin
            stop_measuring();
          end
        end
        default: begin
          abort($sformatf("command %0d has the unknown opcode %02h", command_index, command_opcode));
        end
      endcase
    end
    abort("command list has no END");
  end

endmodule
