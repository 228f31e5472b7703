// Root control, window search and detection list of the detector. Each root,
// in order of root_written, gets N1 floors and a first test that marks
// detecting windows. If any window detects, a pass sums the N2 set for new
// floors and a second test fills the list, which is handed to the egress
// while the noise map is updated before the profile half is released. A test
// pass reads three words past each end of the profile, so that every bin is
// searched with the five bins on either side of it, across the wrap. The
// second test leaves out a window whose peak a bin of another window within
// five bins outweighs by more than the lobe ratio of their distance. After
// it, every listed peak is compared with every other one, and a peak that
// another outweighs by the lobe ratio, in bit lengths, is not reported.
// Neither rule compares window labels. Inside a window the peak is the
// lowest of its largest bins, so only a single window, whose bins 255 and 0
// are neighbours across the wrap, could drop its own peak, and there the
// bins read before bin 0 are not searched.
module cfar_detector
  import prach_pkg::*;
#(
  parameter int DETECTOR_LANES = 1
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,
  input  logic                            root_written,
  input  root_tag_t                       root_written_tag,
  output logic                            rd_req,
  output logic [7:0]                      rd_addr,
  input  logic                            rd_grant,
  output logic                            combine_valid,
  input  logic                            metric_valid,
  input  logic [DETECTOR_LANES-1:0][26:0] metric,
  output logic [3:0]                      root_ctx,
  output logic [15:0]                     root_min_floor,
  output logic                            floor_start,
  output logic                            floor_second,
  input  logic                            floor_done,
  output logic                            set_clear,
  output logic                            set_valid,
  output logic [7:0][1:0]                 set_add,
  output logic                            map_update,
  input  logic                            map_done,
  input  logic [23:0]                     noise_mean,
  output logic                            res_valid,
  input  logic                            res_ready,
  output logic [63:0]                     res_data,
  output logic                            res_last,
  output logic                            half_free,
  output logic                            half_free_id,
  output logic [1:0]                      overflow_events
);

  localparam int LANES = DETECTOR_LANES;
  localparam int ListLength = 16;
  localparam int Reach = 5;
  localparam int RollBins = 6;
  localparam int PassBins = 256 + 2 * RollBins;

  // The searched bins of one step sit at Center + LANES - 1 - j, a whole
  // number of steps deep, so that lane 0 holds an even bin
  localparam int Center = (Reach + LANES - 1) / LANES * LANES;
  localparam int Depth = Center + LANES + Reach;

  typedef enum logic [2:0] {
    Idle,
    FloorFirst,
    TestFirst,
    SecondSums,
    FloorSecond,
    TestSecond,
    FarCheck,
    Report
  } state_t;

  logic   gclk;
  logic   capture;
  logic   capture_clk;
  logic   busy;
  state_t state;
  logic   pending;
  logic   map_pending;
  logic   testing;
  logic   searching;
  logic   summing;
  logic   pace;

  // Active root
  logic        occasion;
  logic [6:0]  root_k;
  logic        parity;
  logic [7:0]  ncs;
  logic [7:0]  n_per;
  logic [7:0]  gap;
  logic [15:0] threshold;
  logic        single_window;
  logic        no_guard;
  logic        window_1;
  logic [7:0]  guard_start;
  logic [7:0]  index_base;

  // Reads
  logic       pass_start;
  logic [6:0] read_word;
  logic [7:0] read_count;
  logic [7:0] read_last;
  logic       reading;
  logic       grant_1;
  logic       sums_done;

  // Window tracker
  logic            track_advance;
  logic [6:0]      track_word;
  logic [1:0]      track_assigned;
  logic [1:0]      track_search;
  logic [1:0]      track_first;
  logic [1:0]      track_last;
  logic [1:0][7:0] track_window;
  logic            track_odd_next;
  logic [7:0]      track_window_next;
  logic [1:0]      track_late;
  logic [1:0]      late_end;

  // Second pass membership
  logic [138:0]    window_detect;
  logic [7:0]      center_bin;
  logic [1:0]      far;
  logic [1:0]      member;
  logic            detect_even;
  logic            detect_next;

  // Bins around the searched one
  typedef struct packed {
    logic        search;
    logic        first;
    logic        last;
    logic        late_end;
    logic [7:0]  window;
  } label_t;

  typedef struct packed {
    label_t      label;
    logic [26:0] metric;
  } bin_t;

  logic                        half;
  logic                        step_valid;
  logic [8:0]                  pass_bin;
  logic [LANES-1:0]            in_main;
  logic [LANES-1:0]            in_before;
  logic [LANES-1:0]            in_after;
  bin_t [LANES-1:0]            incoming;
  logic [RollBins-1:0]         end_search;
  logic [RollBins-1:0]         start_search;
  bin_t [Depth-1:0]            around;
  logic [Depth-1:0]            around_main;
  logic                        center_step;
  logic [7:0]                  center_count;
  bin_t [LANES-1:0]            center;
  logic [LANES-1:0]            center_main;
  logic [LANES-1:0]            near_lobe;
  logic [LANES-1:0]            lobe;

  // Peak search: segments of one step
  logic        step_final;
  logic        segment_a_lobe;
  logic        segment_b_lobe;
  logic        a_lobe_1;
  logic        b_lobe_1;
  logic        segment_a_valid;
  logic        segment_a_start;
  logic        segment_a_close;
  logic [26:0] segment_a_peak;
  logic [7:0]  segment_a_bin;
  logic [7:0]  segment_a_window;
  logic [7:0]  segment_a_first;
  logic        segment_b_valid;
  logic        segment_b_close;
  logic [26:0] segment_b_peak;
  logic [7:0]  segment_b_bin;
  logic [7:0]  segment_b_window;
  logic [7:0]  segment_b_first;

  logic        valid_1;
  logic        final_1;
  logic        a_valid_1;
  logic        a_start_1;
  logic        a_close_1;
  logic [26:0] a_peak_1;
  logic [7:0]  a_bin_1;
  logic [7:0]  a_window_1;
  logic [7:0]  a_first_1;
  logic        b_valid_1;
  logic        b_close_1;
  logic [26:0] b_peak_1;
  logic [7:0]  b_bin_1;
  logic [7:0]  b_window_1;
  logic [7:0]  b_first_1;

  // Running peak and closed windows
  logic [26:0]      run_peak;
  logic             run_lobe;
  logic [7:0]       run_bin;
  logic [7:0]       run_first;
  logic [7:0]       a_first_final;
  logic             a_take;
  logic [26:0]      a_peak_final;
  logic             a_lobe_final;
  logic [7:0]       a_bin_final;
  logic [1:0]       close_valid;
  logic [1:0][26:0] close_peak;
  logic [1:0]       close_lobe;
  logic [1:0][7:0]  close_bin;
  logic [1:0][7:0]  close_window;
  logic [1:0][7:0]  close_first;
  logic             final_2;
  logic             pass_done;

  // Detection and list
  logic [19:0]      threshold_scaled;
  logic [1:0]       detect;
  logic [1:0][31:0] entry;
  logic             any_detect;
  logic [4:0]       list_count;
  logic [4:0]       slot_second;
  logic [1:0]       dropped;
  logic [ListLength-1:0][31:0] list;
  logic [ListLength-1:0] list_load;
  logic [ListLength-1:0] list_clk;
  logic [31:0]      list_next [ListLength];
  logic [4:0]       report_index;
  logic [31:0]      report_entry;
  logic             list_sent;

  // Far lobes of the list
  logic [1:0][2:0]  excess;
  logic [ListLength-1:0][7:0] list_bin;
  logic [ListLength-1:0][2:0] list_excess;
  logic [7:0]       list_bin_next [ListLength];
  logic [2:0]       list_excess_next [ListLength];
  logic [7:0]       check_bin;
  logic [4:0]       check_length;
  logic             check_reading;
  logic             check_load;
  logic [3:0]       check_peak;
  logic [3:0]       check_final;
  logic             check_source_last;
  logic             check_done;
  logic [7:0]       key_bin;
  logic [4:0]       key_length;
  logic             key_load;
  logic             key_last;
  logic [3:0]       key_peak;
  logic [7:0]       key_offset;
  logic [7:0]       key_distance;
  logic             outweighs;
  logic             peak_far;
  logic             far_next;
  logic [7:0]       peak_bin;
  logic [4:0]       peak_length;
  logic [ListLength-1:0] far_entry;
  logic [3:0]       last_kept;
  logic             report_far;

  assign searching = (state == TestFirst) | (state == TestSecond);
  assign testing = searching;
  assign summing = state == SecondSums;
  assign pace = (LANES == 1) & testing;

  // Clock gate
  assign busy = (state != Idle) | pending | !rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // Root sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= Idle;
      pending <= 1'b0;
      map_pending <= 1'b0;
      floor_start <= 1'b0;
      floor_second <= 1'b0;
      set_clear <= 1'b0;
      map_update <= 1'b0;
      half_free <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      floor_start <= 1'b0;
      set_clear <= 1'b0;
      map_update <= 1'b0;
      half_free <= 1'b0;
      pass_start <= 1'b0;
      case (state)
        Idle: begin
          if (pending) begin
            state <= FloorFirst;
            pending <= 1'b0;
            floor_start <= 1'b1;
            floor_second <= 1'b0;
          end
        end
        FloorFirst: begin
          if (floor_done) begin
            state <= TestFirst;
            pass_start <= 1'b1;
          end
        end
        TestFirst: begin
          if (pass_done && any_detect) begin
            state <= SecondSums;
            set_clear <= 1'b1;
            pass_start <= 1'b1;
          end else if (pass_done) begin
            state <= Report;
            map_update <= 1'b1;
            map_pending <= 1'b1;
          end
        end
        SecondSums: begin
          if (sums_done) begin
            state <= FloorSecond;
            floor_start <= 1'b1;
            floor_second <= 1'b1;
          end
        end
        FloorSecond: begin
          if (floor_done) begin
            state <= TestSecond;
            pass_start <= 1'b1;
          end
        end
        TestSecond: begin
          if (pass_done) begin
            state <= (list_count == 5'd0) ? Report : FarCheck;
            map_update <= 1'b1;
            map_pending <= 1'b1;
          end
        end
        FarCheck: begin
          if (check_done) begin
            state <= Report;
          end
        end
        Report: begin
          if (list_sent && !map_pending) begin
            state <= Idle;
            half_free <= 1'b1;
          end
        end
        default: begin
          state <= Idle;
        end
      endcase
      if (map_done) begin
        map_pending <= 1'b0;
      end
      if (root_written) begin
        pending <= 1'b1;
      end
    end
  end

  // Root capture
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  assign capture = (state == Idle) & pending;

  always_ff @(posedge capture_clk) begin
    root_ctx <= root_written_tag.ctx;
    occasion <= root_written_tag.occasion;
    root_k <= root_written_tag.root_k;
    parity <= root_written_tag.parity;
    ncs <= root_written_tag.ncs;
    n_per <= root_written_tag.n_per;
    gap <= root_written_tag.gap;
    threshold <= root_written_tag.threshold;
    root_min_floor <= root_written_tag.min_floor;
    single_window <= (root_written_tag.ncs == 8'd0) | (root_written_tag.ncs >= 8'd139);
    no_guard <= (root_written_tag.ncs != 8'd0) & (root_written_tag.ncs < 8'd3);
    window_1 <= root_written_tag.ncs <= 8'd69;
    guard_start <= 8'(8'd139 - {6'd0, window_guard(root_written_tag.ncs)});
  end

  always_ff @(posedge gclk) begin
    if (state == FloorFirst) begin
      index_base <= 8'(root_k * n_per);
    end
    if (state == Report && list_sent && !map_pending) begin
      half_free_id <= parity;
    end
  end

  // Profile reads
  // With one lane a read is followed by a free cycle, so that the profile
  // store holds the word while the combiner takes its second bin. A test
  // pass starts three words before the end of the profile and runs three
  // words past it.
  assign read_last = testing ? 8'(PassBins / 2 - 1) : 8'd127;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      reading <= 1'b0;
      read_count <= 8'd0;
      read_word <= 7'd0;
      grant_1 <= 1'b0;
      combine_valid <= 1'b0;
      set_valid <= 1'b0;
      sums_done <= 1'b0;
    end else begin
      if (pass_start) begin
        rd_req <= 1'b1;
        reading <= 1'b1;
        read_count <= 8'd0;
        read_word <= testing ? 7'(-(RollBins / 2)) : 7'd0;
      end else if (rd_grant) begin
        rd_req <= ~pace & (read_count != read_last);
        reading <= read_count != read_last;
        read_count <= read_count + 8'd1;
        read_word <= read_word + 7'd1;
      end else if (pace && reading) begin
        rd_req <= 1'b1;
      end
      grant_1 <= rd_grant;
      combine_valid <= grant_1 & testing;
      set_valid <= grant_1 & summing;
      sums_done <= grant_1 & summing & (track_word == 7'd127);
    end
  end

  assign rd_addr = {parity, read_word};

  // Window position, advanced on the profile's own bins
  assign track_advance = summing ? grant_1 : step_valid & in_main[LANES-1] & (LANES == 2 || half);

  window_tracker u_window_tracker (
    .clk           (gclk),
    .clear         (pass_start),
    .advance       (track_advance),
    .single_window (single_window),
    .ncs           (ncs),
    .n_per         (n_per),
    .gap           (gap),
    .word          (track_word),
    .assigned      (track_assigned),
    .search        (track_search),
    .first         (track_first),
    .last          (track_last),
    .window        (track_window),
    .odd_next      (track_odd_next),
    .window_next   (track_window_next),
    .late          (track_late)
  );

  // N2 membership of the word read two cycles earlier. The odd bin's window
  // is the even bin's or the next one, so both flags are looked up from
  // registers and the even bin's segment end only selects between them; the
  // lookup then runs beside the tracker's boundary compare, not after it.
  assign detect_even = window_detect[track_window[0]];
  assign detect_next = window_detect[track_window_next];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      far[j] = 8'({track_word, 1'(j)} - center_bin + 8'd8) > 8'd16;
    end
    if (single_window) begin
      member = far;
    end else begin
      member[0] = ~(track_assigned[0] & detect_even);
      member[1] = ~(track_assigned[1] & (track_odd_next ? detect_next : detect_even));
    end
  end

  // Set sum enables, one register per stream. Synthesis must keep the eight
  // copies, because a single register would reach all 512 addend gates
  // through a buffer tree that does not fit in front of the adders.
  for (genvar s = 0; s < 8; s++) begin : g_set_add
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        set_add[s] <= 2'b00;
      end else begin
        set_add[s] <= {2{grant_1 & summing}} & member;
      end
    end
  end

  // Bins of the pass. The first and last six bins of a pass are bins 250 to
  // 255 and 0 to 5 again. They are never searched themselves and only their
  // search flags count, as neighbours. Bins 250 to 255 lie at delays 136 to
  // 138, in the search ranges of the last windows up to the guard of window
  // 0 (a gap when ncs is over 69), and none of them is a late bin. In a
  // single window they belong to the peak's own window, and an equal bin 255
  // would drop a peak at bin 0, so their flags are cleared. Bins 0 to 5 take
  // the flags that the tracker gave them in this pass.
  assign step_valid = metric_valid & searching;

  // Without a guard, a window's last bin that lies nearer the next delay is
  // not searched, because it carries the main lobe of the next window's
  // undelayed peak. The bin before it closes the window instead.
  assign late_end = {2{no_guard}} & track_last & track_late;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      in_before[j] = (pass_bin + 9'(j)) < 9'(RollBins);
      in_after[j] = (pass_bin + 9'(j)) >= 9'(256 + RollBins);
      in_main[j] = ~in_before[j] & ~in_after[j];
      incoming[j].label = '0;
      if (in_before[j]) begin
        incoming[j].label.search = end_search[3'(pass_bin + 9'(j))];
      end else if (in_after[j]) begin
        incoming[j].label.search = start_search[3'(pass_bin + 9'(j) - 9'(256 + RollBins))];
      end else begin
        incoming[j].label.search = track_search[(LANES == 2) ? 1'(j) : half]
                                 & ~late_end[(LANES == 2) ? 1'(j) : half];
        incoming[j].label.first = track_first[(LANES == 2) ? 1'(j) : half];
        incoming[j].label.last = track_last[(LANES == 2) ? 1'(j) : half]
                               & ~late_end[(LANES == 2) ? 1'(j) : half];
        incoming[j].label.late_end = late_end[(LANES == 2) ? 1'(j) : half];
        incoming[j].label.window = track_window[(LANES == 2) ? 1'(j) : half];
      end
      incoming[j].metric = metric[j];
    end
  end

  always_comb begin
    for (int i = 0; i < RollBins; i++) begin
      logic [7:0] delay;
      delay = 8'(136 + i / 2);
      end_search[i] = ~single_window & window_1 & (delay < guard_start);
    end
  end

  always_ff @(posedge gclk) begin
    for (int j = 0; j < LANES; j++) begin
      if (step_valid && in_main[j] && (pass_bin + 9'(j)) < 9'(2 * RollBins)) begin
        start_search[3'(pass_bin + 9'(j) - 9'(RollBins))] <= incoming[j].label.search;
      end
    end
  end

  // Five bins on either side of the searched ones, newest first. The main
  // flags are cleared at the start of a pass, because a pass cut by rst_n or
  // the state at power-up would otherwise search bins of no pass.
  always_ff @(posedge gclk) begin
    if (pass_start) begin
      around_main <= '0;
    end else if (step_valid) begin
      for (int i = Depth - 1; i >= LANES; i--) begin
        around[i] <= around[i - LANES];
        around_main[i] <= around_main[i - LANES];
      end
      for (int j = 0; j < LANES; j++) begin
        around[LANES - 1 - j] <= incoming[j];
        around_main[LANES - 1 - j] <= in_main[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_bin <= 9'd0;
      center_step <= 1'b0;
      center_count <= 8'd0;
    end else begin
      if (pass_start) begin
        pass_bin <= 9'd0;
        center_count <= 8'd0;
      end else if (step_valid) begin
        pass_bin <= pass_bin + 9'(LANES);
      end
      if (center_step && center_main[0]) begin
        center_count <= center_count + 8'(LANES);
      end
      center_step <= step_valid;
    end
  end

  // A searched bin is a near lobe when a searched bin k bins away, shifted
  // down by lobe_shift(k), is greater, or for k = 1 equal and before it.
  // Lane j sits at Center + LANES - 1 - j, so a lower index is a later bin.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      center[j] = around[Center + LANES - 1 - j];
      center[j].label.last = around[Center + LANES - 1 - j].label.last
                           | around[Center + LANES - 2 - j].label.late_end;
      center_main[j] = around_main[Center + LANES - 1 - j];
      near_lobe[j] = 1'b0;
      for (int k = 1; k <= Reach; k++) begin
        if (around[Center + LANES - 1 - j - k].label.search
            && (around[Center + LANES - 1 - j - k].metric >> lobe_shift(8'(k))) > center[j].metric) begin
          near_lobe[j] = 1'b1;
        end
        if (around[Center + LANES - 1 - j + k].label.search
            && ((around[Center + LANES - 1 - j + k].metric >> lobe_shift(8'(k))) > center[j].metric
                || (k == 1 && around[Center + LANES - 1 - j + k].metric == center[j].metric))) begin
          near_lobe[j] = 1'b1;
        end
      end
    end
  end

  assign lobe = near_lobe;

  // Segments of one step
  assign step_final = center_step & center_main[0] & (center_count == 8'(256 - LANES));

  if (LANES == 2) begin : g_pair
    logic joined;
    logic take_odd;

    assign joined = center[1].label.search & ~center[1].label.first;
    assign take_odd = joined && center[1].metric > center[0].metric;
    assign segment_a_valid = center[0].label.search;
    assign segment_a_start = center[0].label.first;
    assign segment_a_close = joined ? center[1].label.last : center[0].label.last;
    assign segment_a_window = center[0].label.window;
    assign segment_a_first = center_count;
    assign segment_a_peak = take_odd ? center[1].metric : center[0].metric;
    assign segment_a_lobe = take_odd ? lobe[1] : lobe[0];
    assign segment_a_bin = center_count | {7'd0, take_odd};
    assign segment_b_valid = center[1].label.first;
    assign segment_b_close = center[1].label.last;
    assign segment_b_window = center[1].label.window;
    assign segment_b_first = center_count | 8'd1;
    assign segment_b_peak = center[1].metric;
    assign segment_b_lobe = lobe[1];
    assign segment_b_bin = center_count | 8'd1;
  end else begin : g_single
    assign segment_a_valid = center[0].label.search;
    assign segment_a_start = center[0].label.first;
    assign segment_a_close = center[0].label.last;
    assign segment_a_window = center[0].label.window;
    assign segment_a_first = center_count;
    assign segment_a_peak = center[0].metric;
    assign segment_a_lobe = lobe[0];
    assign segment_a_bin = center_count;
    assign segment_b_valid = 1'b0;
    assign segment_b_close = 1'b0;
    assign segment_b_window = 8'd0;
    assign segment_b_first = 8'd0;
    assign segment_b_peak = 27'd0;
    assign segment_b_lobe = 1'b0;
    assign segment_b_bin = 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half <= 1'b0;
      valid_1 <= 1'b0;
      final_1 <= 1'b0;
    end else begin
      if (pass_start) begin
        half <= 1'b0;
      end else if (step_valid) begin
        half <= ~half;
      end
      valid_1 <= center_step & center_main[0];
      final_1 <= step_final;
    end
  end

  always_ff @(posedge gclk) begin
    a_valid_1 <= segment_a_valid;
    a_start_1 <= segment_a_start;
    a_close_1 <= segment_a_close;
    a_peak_1 <= segment_a_peak;
    a_lobe_1 <= segment_a_lobe;
    a_bin_1 <= segment_a_bin;
    a_window_1 <= segment_a_window;
    a_first_1 <= segment_a_first;
    b_valid_1 <= segment_b_valid;
    b_close_1 <= segment_b_close;
    b_peak_1 <= segment_b_peak;
    b_lobe_1 <= segment_b_lobe;
    b_bin_1 <= segment_b_bin;
    b_window_1 <= segment_b_window;
    b_first_1 <= segment_b_first;
  end

  // Running peak and window start, lowest bin on ties
  assign a_take = a_start_1 | (a_peak_1 > run_peak);
  assign a_peak_final = a_take ? a_peak_1 : run_peak;
  assign a_lobe_final = a_take ? a_lobe_1 : run_lobe;
  assign a_bin_final = a_take ? a_bin_1 : run_bin;
  assign a_first_final = a_start_1 ? a_first_1 : run_first;

  always_ff @(posedge gclk) begin
    if (valid_1 && b_valid_1) begin
      run_peak <= b_peak_1;
      run_lobe <= b_lobe_1;
      run_bin <= b_bin_1;
      run_first <= b_first_1;
    end else if (valid_1 && a_valid_1) begin
      run_peak <= a_peak_final;
      run_lobe <= a_lobe_final;
      run_bin <= a_bin_final;
      run_first <= a_first_final;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 2'b00;
      final_2 <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      close_valid[0] <= valid_1 & a_valid_1 & a_close_1;
      close_valid[1] <= valid_1 & b_valid_1 & b_close_1;
      final_2 <= valid_1 & final_1;
      pass_done <= final_2;
    end
  end

  always_ff @(posedge gclk) begin
    close_peak[0] <= a_peak_final;
    close_lobe[0] <= a_lobe_final;
    close_bin[0] <= a_bin_final;
    close_window[0] <= a_window_1;
    close_first[0] <= a_first_final;
    close_peak[1] <= b_peak_1;
    close_lobe[1] <= b_lobe_1;
    close_bin[1] <= b_bin_1;
    close_window[1] <= b_window_1;
    close_first[1] <= b_first_1;
  end

  // Detection
  assign threshold_scaled = {threshold, 4'd0};

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      detect[j] = close_valid[j] & (close_peak[j] > {7'd0, threshold_scaled})
                & ~((state == TestSecond) & close_lobe[j]);
      entry[j][31:24] = close_window[j];
      entry[j][23:16] = close_bin[j] - close_first[j];
      entry[j][15:0] = (close_peak[j][26:20] != 7'd0) ? 16'hFFFF : close_peak[j][19:4];
      excess[j] = 3'(bit_length({20'd0, close_peak[j][26:20]}));
    end
  end

  // First test: window flags and the peak of a single window
  always_ff @(posedge gclk) begin
    if (state == Idle) begin
      window_detect <= 139'd0;
      any_detect <= 1'b0;
    end else if (state == TestFirst) begin
      for (int j = 0; j < 2; j++) begin
        if (detect[j]) begin
          window_detect[close_window[j]] <= 1'b1;
        end
      end
      if (detect != 2'b00) begin
        any_detect <= 1'b1;
      end
      if (close_valid[0]) begin
        center_bin <= close_bin[0];
      end
    end
  end

  // Second test: list
  assign slot_second = list_count + {4'd0, detect[0]};
  assign dropped[0] = detect[0] & (list_count == 5'(ListLength));
  assign dropped[1] = detect[1] & (slot_second >= 5'(ListLength));

  // Each entry has its own clock gate, so a list bit is a plain flop. With
  // one lane only the first segment can load an entry, so its words go to
  // every entry without a select.
  always_comb begin
    for (int i = 0; i < ListLength; i++) begin
      logic second;

      list_load[i] = (state == TestSecond)
                   & ((detect[0] & (list_count == 5'(i))) | (detect[1] & (slot_second == 5'(i))));
      second = (LANES == 2) && !(detect[0] && list_count == 5'(i));
      list_next[i] = second ? entry[1] : entry[0];
      list_bin_next[i] = second ? close_bin[1] : close_bin[0];
      list_excess_next[i] = second ? excess[1] : excess[0];
    end
  end

  for (genvar i = 0; i < ListLength; i++) begin : g_list
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (list_load[i]),
      .test_enable (test_enable),
      .gclk        (list_clk[i])
    );

    always_ff @(posedge list_clk[i]) begin
      list[i] <= list_next[i];
      list_bin[i] <= list_bin_next[i];
      list_excess[i] <= list_excess_next[i];
    end
  end

  always_ff @(posedge gclk) begin
    if (state == Idle) begin
      list_count <= 5'd0;
    end else if (state == TestSecond) begin
      list_count <= list_count + {4'd0, detect[0] & ~dropped[0]} + {4'd0, detect[1] & ~dropped[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_events <= 2'd0;
    end else if (state == TestSecond) begin
      overflow_events <= {1'b0, dropped[0]} + {1'b0, dropped[1]};
    end else begin
      overflow_events <= 2'd0;
    end
  end

  // Far lobes. Each listed peak in turn is read into peak_bin and
  // peak_length, and then every listed peak is read through the report
  // index and compared with it, one read a cycle. The read and the compare
  // are a stage each. Lengths come from the stored metric and the bit length
  // of the bits above it, so a peak under 16 counts as 4 bits long.
  assign check_bin = list_bin[report_index[3:0]];
  assign check_length = (list_excess[report_index[3:0]] != 3'd0)
                      ? 5'(5'd20 + {2'd0, list_excess[report_index[3:0]]})
                      : 5'(5'd4 + bit_length({11'd0, report_entry[15:0]}));
  assign check_final = 4'(list_count - 5'd1);
  assign check_source_last = check_reading & ~check_load & (report_index[3:0] == check_final);

  always_ff @(posedge gclk) begin
    if (state == Idle) begin
      check_reading <= 1'b1;
      check_load <= 1'b1;
      check_peak <= 4'd0;
    end else if (state == FarCheck && check_reading) begin
      if (check_load) begin
        check_load <= 1'b0;
      end
      if (check_source_last) begin
        check_load <= 1'b1;
        check_peak <= check_peak + 4'd1;
        if (check_peak == check_final) begin
          check_reading <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    key_bin <= check_bin;
    key_length <= check_length;
    key_load <= check_load;
    key_last <= check_source_last;
  end

  // The peak read in the compare stage is the one before check_peak
  assign key_peak = check_peak - 4'd1;
  assign key_offset = key_bin - peak_bin;
  assign key_distance = key_offset[7] ? 8'(-key_offset) : key_offset;
  assign outweighs = (key_distance >= 8'd2)
                   && ({1'b0, key_length} >= {1'b0, peak_length} + {2'b00, lobe_shift(key_distance)});
  assign far_next = peak_far | outweighs;
  assign check_done = key_last & (key_peak == check_final);

  always_ff @(posedge gclk) begin
    if (state == Idle) begin
      far_entry <= '0;
    end else if (state == FarCheck) begin
      if (key_load) begin
        peak_bin <= key_bin;
        peak_length <= key_length;
        peak_far <= 1'b0;
      end else begin
        peak_far <= far_next;
      end
      if (key_last) begin
        far_entry[key_peak] <= far_next;
        if (!far_next) begin
          last_kept <= key_peak;
        end
      end
    end
  end

  // Result words, without the far lobes
  assign report_entry = list[report_index[3:0]];
  assign report_far = far_entry[report_index[3:0]];
  assign list_sent = report_index == list_count;
  assign res_valid = (state == Report) & ~list_sent & ~report_far;
  assign res_last = report_index[3:0] == last_kept;
  assign res_data = {noise_mean, report_entry[15:0], report_entry[23:16],
                    8'(index_base + report_entry[31:24]), 3'd0, occasion, root_ctx};

  always_ff @(posedge gclk) begin
    if (state == Idle) begin
      report_index <= 5'd0;
    end else if (state == FarCheck) begin
      if (!check_reading || (check_source_last && check_peak == check_final)) begin
        report_index <= 5'd0;
      end else if (check_source_last) begin
        report_index <= {1'b0, check_peak + 4'd1};
      end else if (check_load) begin
        report_index <= 5'd0;
      end else begin
        report_index <= report_index + 5'd1;
      end
    end else if (state == Report && !list_sent && (report_far || res_ready)) begin
      report_index <= report_index + 5'd1;
    end
  end

endmodule
