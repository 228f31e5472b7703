// Noise floors, reciprocals and noise map of the eight streams of a root. The
// eight set sums accumulate in parallel, and a floor job then walks the
// streams in slots of 16 cycles: one shared divider turns stream k's sum into
// its floor in slot k, while the shared reciprocal works on stream k - 1. The
// map is read just before each stream's floor is chosen, and the map update at
// the end of a root reads and rewrites the root's eight entries in turn.
module noise_estimator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             n1_valid,
  input  logic [2:0]       n1_stream,
  input  logic [39:0]      n1_sum,
  input  logic [8:0]       n1_count,
  input  logic [3:0]       root_ctx,
  input  logic [15:0]      root_min_floor,
  input  logic             floor_start,
  input  logic             floor_second,
  output logic             floor_done,
  input  logic             set_clear,
  input  logic             set_valid,
  input  logic [7:0][1:0]  set_add,
  input  logic [511:0]     rd_data,
  input  logic             map_update,
  output logic             map_done,
  output logic [7:0][11:0] reciprocal_mantissa,
  output logic [7:0][5:0]  reciprocal_shift,
  output logic [23:0]      noise_mean
);

  localparam logic [7:0] StepStart = 8'd253;
  localparam logic [7:0] StepFinish = 8'd144;
  localparam logic [3:0] PhaseSelect = 4'd0;
  localparam logic [3:0] PhasePrepare = 4'd1;
  localparam logic [3:0] PhaseLoad = 4'd2;
  localparam logic [3:0] PhaseMapRead = 4'd13;

  logic gclk;
  logic busy;

  // Floor job control
  logic       floor_busy;
  logic [7:0] floor_step;
  logic [3:0] floor_slot;
  logic [3:0] floor_phase;
  logic       divide;
  logic [2:0] divide_stream;
  logic       select;
  logic       prepare;
  logic       load;
  logic       step;
  logic       finish;
  logic [2:0] finish_stream;

  // Map update control
  logic       update_busy;
  logic [4:0] update_step;
  logic [2:0] update_stream;
  logic       update_last;
  logic       update_read;
  logic       update_write;

  // Sets
  logic [7:0][39:0] first_sum;
  logic [8:0]       first_count;
  logic [8:0]       set_count;
  logic [7:0][39:0] set_sum;
  logic             set_large;

  // Shared divider
  logic [7:0][7:0] partial_remainder;
  logic [7:0][1:0] partial_quotient;

  // Floors
  logic [31:0]      measured;
  logic             total_first;
  logic [10:0]      count_triple;
  logic             entry_valid;
  logic [31:0]      floor_lower;
  logic [31:0]      floor_chosen;
  logic [31:0]      floor_limited;
  logic [31:0]      floor_clamped;
  logic [11:0]      mantissa;
  logic [5:0]       shift;
  logic [34:0]      floor_total;

  // Map
  logic [127:0]     map_valid;
  logic             map_ce;
  logic             map_we;
  logic [2:0]       map_stream;
  logic [6:0]       map_addr;
  logic [31:0]      map_wdata;
  logic [63:0]      map_rdata;
  logic [31:0]      map_entry;
  logic [34:0]      blend_sum;
  logic [34:0]      blend_carry;
  logic [34:0]      blend;

  // Clock gate
  assign busy = floor_busy | update_busy | floor_start | map_update
              | n1_valid | set_clear | set_valid | !rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // N1 sums
  always_ff @(posedge gclk) begin
    if (n1_valid) begin
      first_sum[n1_stream] <= n1_sum;
      first_count <= n1_count;
    end
  end

  // Set count
  always_ff @(posedge gclk) begin
    if (floor_start && !floor_second) begin
      set_count <= first_count;
    end else if (set_clear) begin
      set_count <= 9'd0;
    end else if (set_valid) begin
      set_count <= set_count + {8'd0, set_add[0][0]} + {8'd0, set_add[0][1]};
    end
  end

  assign set_large = set_count >= 9'd16;

  // Three times the count for the dividers, ready long before the first
  // division step
  always_ff @(posedge gclk) begin
    count_triple <= {2'b00, set_count} + {1'b0, set_count, 1'b0};
  end

  // Floor job schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      floor_busy <= 1'b0;
      floor_done <= 1'b0;
    end else begin
      floor_done <= floor_busy & (floor_step == StepFinish);
      if (floor_start) begin
        floor_busy <= 1'b1;
      end else if (floor_step == StepFinish) begin
        floor_busy <= 1'b0;
      end
    end
  end

  // The step counter starts three cycles short of slot 0, which gives the
  // carries held in the set sums time to settle after the last N2 word.
  always_ff @(posedge gclk) begin
    if (floor_start) begin
      floor_step <= StepStart;
    end else if (floor_busy) begin
      floor_step <= floor_step + 8'd1;
    end
  end

  // Slot k divides stream k (k = 0 to 7). Slot k + 1 selects, clamps and
  // normalizes its floor and runs the reciprocal, and slot k + 2 opens by
  // storing the result. The last slot is only that first cycle.
  assign floor_slot = floor_step[7:4];
  assign floor_phase = floor_step[3:0];
  assign divide = floor_busy & ~floor_step[7];
  assign divide_stream = floor_step[6:4];
  assign select = floor_busy & (floor_phase == PhaseSelect) & (floor_slot != 4'd0)
                & (floor_slot != 4'd9);
  assign prepare = floor_busy & (floor_phase == PhasePrepare) & (floor_slot != 4'd0);
  assign load = floor_busy & (floor_phase == PhaseLoad) & (floor_slot != 4'd0);
  assign step = floor_busy & (floor_phase > PhaseLoad) & (floor_slot != 4'd0)
              & (floor_slot != 4'd15);
  assign finish = floor_busy & (floor_phase == PhaseSelect) & (floor_slot >= 4'd2);
  assign finish_stream = 3'(floor_slot - 4'd2);

  // Set sums, each with its own two division steps, so that the remainder
  // loop stays inside the stream's accumulator
  for (genvar s = 0; s < 8; s++) begin : g_stream
    floor_divider u_floor_divider (
      .partial        (set_sum[s][39:30]),
      .divisor        (set_count),
      .divisor_triple (count_triple),
      .remainder      (partial_remainder[s]),
      .quotient       (partial_quotient[s])
    );

    set_accumulator u_set_accumulator (
      .clk        (gclk),
      .clear      (set_clear),
      .load       (floor_start & ~floor_second),
      .load_value (first_sum[s]),
      .add        (set_add[s]),
      .words      (rd_data[64 * s +: 64]),
      .shift      (divide & (divide_stream == 3'(s))),
      .remainder  (partial_remainder[s]),
      .quotient   (partial_quotient[s]),
      .sum        (set_sum[s])
    );
  end

  // Measured floor and valid bit of the current stream, registered because
  // the stream selects fan out over the whole unit. A floor job takes the
  // divider's last step of slot k, which is stream k's floor in slot k + 1.
  // The map update takes its stream's sum in every cycle of its four.
  always_ff @(posedge gclk) begin
    if (divide && floor_phase == 4'd15) begin
      measured <= {set_sum[divide_stream][29:0], partial_quotient[divide_stream]};
    end else if (update_busy) begin
      measured <= set_sum[update_stream][31:0];
    end
    entry_valid <= map_valid[{root_ctx, map_stream}];
  end

  // Floor selection and clamp
  assign floor_lower = (root_min_floor == 16'd0) ? 32'd1 : {16'd0, root_min_floor};

  always_comb begin
    if (set_large) begin
      floor_chosen = measured;
    end else if (entry_valid) begin
      floor_chosen = map_entry;
    end else begin
      floor_chosen = {16'd0, root_min_floor};
    end
    floor_limited = (floor_chosen > floor_lower) ? floor_chosen : floor_lower;
  end

  // Reciprocal
  reciprocal u_reciprocal (
    .clk           (gclk),
    .capture       (select),
    .floor_value   (floor_limited),
    .prepare       (prepare),
    .load          (load),
    .step          (step),
    .floor_clamped (floor_clamped),
    .mantissa      (mantissa),
    .shift         (shift)
  );

  always_ff @(posedge gclk) begin
    if (finish) begin
      reciprocal_mantissa[finish_stream] <= mantissa;
      reciprocal_shift[finish_stream] <= shift;
    end
  end

  // Mean of the clamped floors
  logic [34:0] floor_addend;
  logic [34:0] floor_next;

  assign floor_addend = total_first ? 35'd0 : floor_total;

  prefix_adder #(.WIDTH(35)) u_floor_adder (
    .a        (floor_addend),
    .b        ({3'd0, floor_clamped}),
    .carry_in (1'b0),
    .sum      (floor_next)
  );

  always_ff @(posedge gclk) begin
    total_first <= floor_slot == 4'd1;
    if (prepare) begin
      floor_total <= floor_next;
    end
    if (floor_busy && floor_step == StepFinish) begin
      noise_mean <= (floor_total[34:27] != 8'd0) ? 24'hFFFFFF : floor_total[26:3];
    end
  end

  // Map valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= 128'd0;
    end else if (update_write) begin
      map_valid[{root_ctx, update_stream}] <= 1'b1;
    end
  end

  // Map update schedule, four cycles a stream: the read is issued in the
  // first, the entry is captured in the third and the blend is written in the
  // fourth. The write lands in the next stream's first cycle, so reads and
  // writes never meet at the macro.
  assign update_stream = update_step[4:2];
  assign update_last = update_busy & (update_step == 5'd31);
  assign update_read = update_busy & set_large & (update_step[1:0] == 2'd0);
  assign update_write = update_busy & set_large & (update_step[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_busy <= 1'b0;
      map_done <= 1'b0;
    end else begin
      map_done <= update_last;
      if (map_update) begin
        update_busy <= 1'b1;
      end else if (update_last) begin
        update_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (map_update) begin
      update_step <= 5'd0;
    end else if (update_busy) begin
      update_step <= update_step + 5'd1;
    end
  end

  // Smoothing as (7 map + m) / 8, which equals map + ((m - map) >>> 3) and
  // needs one carry-propagate add
  carry_save_adder #(
    .WIDTH (35)
  ) u_blend (
    .a        ({map_entry, 3'd0}),
    .b        (~{3'd0, map_entry}),
    .c        ({3'd0, measured}),
    .carry_in (1'b1),
    .sum      (blend_sum),
    .carry    (blend_carry)
  );

  assign blend = blend_sum + blend_carry;

  // Map port
  assign map_stream = floor_busy ? floor_step[6:4] : update_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_ce <= 1'b0;
      map_we <= 1'b0;
    end else begin
      map_ce <= (divide & (floor_phase == PhaseMapRead)) | update_read | update_write;
      map_we <= update_write;
    end
  end

  always_ff @(posedge gclk) begin
    if (update_write) begin
      map_addr <= {root_ctx, update_stream};
      map_wdata <= entry_valid ? blend[34:3] : measured;
    end else begin
      map_addr <= {root_ctx, map_stream};
    end
  end

  sram_128x64 u_noise_map (
    .clk   (clk),
    .ce    (map_ce),
    .we    (map_we),
    .addr  (map_addr),
    .wdata ({32'd0, map_wdata}),
    .rdata (map_rdata)
  );

  // The output holds until the next access, so the entry needs no enable
  always_ff @(posedge gclk) begin
    map_entry <= map_rdata[31:0];
  end

endmodule
