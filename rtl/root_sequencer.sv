// Root sequencer. Full slots are taken in turn from slot 0; the context entry
// is copied once per occasion and n_per is found by an 8-step restoring
// division of 139 by ncs, whose remainder is the gap of unassigned delays. Each root
// then waits for the profile half of its parity and issues one correlator job
// per stream, and the slot is released when the correlator has finished the
// slot's last job, or at once for a disabled context.
module root_sequencer
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slot_full,
  input  logic [3:0]  slot0_ctx,
  input  logic [3:0]  slot1_ctx,
  input  logic [1:0]  slot_occasion,
  output logic        slot_release,
  output logic        slot_release_id,
  input  ctx_entry_t  ctx_table [16],
  output logic        job_valid,
  input  logic        job_ready,
  output logic        job_slot,
  output logic [2:0]  job_stream,
  output logic [7:0]  job_root_inverse,
  output logic        job_last,
  output root_tag_t   job_tag,
  input  logic        corr_slot_done,
  input  logic        half_free,
  input  logic        half_free_id,
  output logic        occasion_drop
);

  localparam logic [7:0] TONES = 8'd139;
  localparam logic [7:0] LOGICAL_ROOTS = 8'd138;

  function automatic logic [7:0] inverse_of(input int root);
    for (int candidate = 1; candidate < 139; candidate++) begin
      if ((root * candidate) % 139 == 1) begin
        return 8'(candidate);
      end
    end
    return 8'd0;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    ROOT,
    ISSUE,
    DROP
  } state_t;

  state_t      state;
  logic        slot;
  logic [1:0]  finished;
  logic        done_slot;
  logic        parity;
  logic [1:0]  busy;

  logic [3:0]  ctx;
  logic        occasion;
  logic [7:0]  logical;
  logic [7:0]  ncs;
  logic [6:0]  roots;
  logic [15:0] threshold;
  logic [15:0] min_floor;
  logic [6:0]  root_k;
  logic [7:0]  n_per;
  logic [7:0]  gap;

  logic [3:0]  divide_step;
  logic [7:0]  remainder;
  logic [7:0]  quotient;
  logic [8:0]  shifted;
  logic        fits;

  logic [3:0]  start_ctx;
  ctx_entry_t  entry;
  logic        start;
  logic        start_ready;
  logic [1:0]  start_waited;
  ctx_entry_t  entry_table;
  logic        last_root;
  logic        root_begin;
  logic        root_end;
  logic        drop_go;
  logic [68:0][7:0] inverse_table;
  logic [7:0]  root_inverse;

  // Occasion start
  // The table is far away with the AXI4-Lite slave, so the waiting slot's
  // entry comes through two registers, and a start waits two cycles after
  // its slot shows full so that the second register holds that slot's entry.
  assign start_ctx = slot ? slot1_ctx : slot0_ctx;
  assign start_ready = (state == IDLE) && slot_full[slot] && !finished[slot];
  assign start = start_ready && start_waited[1];

  always_ff @(posedge clk) begin
    entry_table <= ctx_table[start_ctx];
    entry <= entry_table;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_waited <= 2'b00;
    end else begin
      start_waited <= (start_ready && !start) ? {start_waited[0], 1'b1} : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      ctx <= start_ctx;
      occasion <= slot_occasion[slot];
      ncs <= (entry.ncs >= TONES) ? 8'd0 : entry.ncs;
      roots <= entry.roots;
      threshold <= entry.threshold;
      min_floor <= entry.min_floor;
    end
  end

  // Preambles per root
  // 139 is shifted in from its top bit, one bit a step.
  assign shifted = {remainder, TONES[3'd7 - divide_step[2:0]]};
  assign fits = shifted >= {1'b0, ncs};

  always_ff @(posedge clk) begin
    if (start) begin
      divide_step <= 4'd0;
      remainder <= 8'd0;
    end else if (state == DIVIDE) begin
      divide_step <= divide_step + 4'd1;
      remainder <= fits ? 8'(shifted - {1'b0, ncs}) : shifted[7:0];
      quotient <= {quotient[6:0], fits};
      if (divide_step == 4'd8) begin
        n_per <= (ncs == 8'd0) ? 8'd1 : quotient;
        gap <= (ncs == 8'd0) ? 8'd0 : remainder;
      end
    end
  end

  // Root index and physical root
  // Logical index i gives the physical root u = i/2 + 1 for even i and
  // 139 - (i/2 + 1) for odd i. The generator takes u^-1 mod 139, from a table
  // of the first 69 roots, negated for odd i.
  for (genvar a = 0; a < 69; a++) begin : g_inverse
    assign inverse_table[a] = inverse_of(a + 1);
  end

  assign root_inverse = logical[0] ? 8'(TONES - inverse_table[logical[7:1]]) : inverse_table[logical[7:1]];
  assign last_root = (root_k == roots - 7'd1);
  assign root_begin = (state == ROOT) && !busy[parity];
  assign root_end = (state == ISSUE) && job_ready && (job_stream == 3'd7);

  always_ff @(posedge clk) begin
    if (start) begin
      logical <= (entry.root >= LOGICAL_ROOTS) ? entry.root - LOGICAL_ROOTS : entry.root;
    end
    if (state == DIVIDE) begin
      root_k <= 7'd0;
    end else if (root_end) begin
      root_k <= root_k + 7'd1;
      logical <= (logical == LOGICAL_ROOTS - 8'd1) ? 8'd0 : logical + 8'd1;
    end
  end

  // Sequencing
  assign drop_go = (state == DROP) && !corr_slot_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      slot <= 1'b0;
      finished <= 2'b00;
      parity <= 1'b0;
      job_valid <= 1'b0;
    end else begin
      finished <= finished & slot_full;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (roots == 7'd0) begin
            state <= DROP;
          end else if (divide_step == 4'd8) begin
            state <= ROOT;
          end
        end
        ROOT: begin
          if (root_begin) begin
            job_valid <= 1'b1;
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (root_end) begin
            job_valid <= 1'b0;
            parity <= !parity;
            if (last_root) begin
              finished[slot] <= 1'b1;
              slot <= !slot;
              state <= IDLE;
            end else begin
              state <= ROOT;
            end
          end
        end
        DROP: begin
          if (drop_go) begin
            finished[slot] <= 1'b1;
            slot <= !slot;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Job fields
  always_ff @(posedge clk) begin
    if (root_begin) begin
      job_stream <= 3'd0;
      job_root_inverse <= root_inverse;
      job_last <= 1'b0;
    end else if (state == ISSUE && job_ready) begin
      job_stream <= job_stream + 3'd1;
      job_last <= last_root && (job_stream == 3'd6);
    end
  end

  assign job_slot = slot;

  assign job_tag = '{
    ctx:       ctx,
    occasion:  occasion,
    root_k:    root_k,
    parity:    parity,
    ncs:       ncs,
    n_per:     n_per,
    gap:       gap,
    threshold: threshold,
    min_floor: min_floor
  };

  // Profile halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (half_free && half_free_id == 1'(h)) begin
          busy[h] <= 1'b0;
        end
        if (root_begin && parity == 1'(h)) begin
          busy[h] <= 1'b1;
        end
      end
    end
  end

  // Slot release
  // The correlator finishes slots in job order, and at most one slot's last
  // job is in flight, so its slot is the one recorded at that job.
  always_ff @(posedge clk) begin
    if (root_end && last_root) begin
      done_slot <= slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_release <= 1'b0;
      occasion_drop <= 1'b0;
    end else begin
      slot_release <= corr_slot_done | drop_go;
      occasion_drop <= drop_go;
    end
  end

  always_ff @(posedge clk) begin
    slot_release_id <= corr_slot_done ? done_slot : slot;
  end

endmodule
