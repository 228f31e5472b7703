// Tone stream ingress. Every beat is taken into a port register, checked
// against the stream and occasion rules, and the beats of accepted streams are
// paired into 128-bit words for the slot being filled. The port register also
// holds a beat while the next slot is full, and tready is computed from the
// next state of the slot flags, so a beat is never taken into a full slot.
module tone_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [63:0]  tone_tdata,
  input  logic [7:0]   tone_tuser,
  input  logic         tone_tlast,
  input  logic         tone_tvalid,
  output logic         tone_tready,
  output logic         wr_en,
  output logic [1:0]   wr_macro,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,
  output logic [1:0]   slot_full,
  output logic [3:0]   slot0_ctx,
  output logic [3:0]   slot1_ctx,
  output logic [1:0]   slot_occasion,
  input  logic         slot_release,
  input  logic         slot_release_id,
  output logic         stream_drop,
  output logic         occasion_drop
);

  localparam logic [6:0] FINAL_BEAT = 7'd69;

  logic         port_valid;
  logic         port_ready;
  logic [63:0]  port_data;
  logic [7:0]   port_user;
  logic         port_last;

  logic         fill_slot;
  logic         stall;
  logic         take;

  logic         stream_start;
  logic         collecting;
  logic [6:0]   beat;
  logic [7:0]   stream_user;
  logic         occasion_open;
  logic [4:0]   occasion_tag;
  logic [2:0]   next_stream;

  logic [2:0]   beat_stream;
  logic [4:0]   beat_tag;
  logic         continues;
  logic         accepted;
  logic         changed;
  logic         final_beat;
  logic         odd_beat;
  logic         broken;
  logic         stream_done;
  logic         complete;
  logic         abandon;
  logic         drop_pending;

  logic [1:0]   full_next;
  logic         fill_next;
  logic [7:0]   stream_base;
  logic         port_clk;
  logic         load_low;
  logic         load_high;
  logic         low_clk;
  logic         high_clk;

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= (port_valid & stall) | (tone_tvalid & tone_tready);
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (tone_tready),
    .test_enable (test_enable),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= tone_tdata;
    port_user <= tone_tuser;
    port_last <= tone_tlast;
  end

  assign stall = slot_full[fill_slot];
  assign take = port_valid & !stall;

  // Beat checks
  assign beat_stream = port_user[6:4];
  assign beat_tag = {port_user[7], port_user[3:0]};
  assign continues = occasion_open && (beat_stream == next_stream) && (beat_tag == occasion_tag);
  assign accepted = stream_start ? ((beat_stream == 3'd0) | continues) : collecting;
  assign changed = !stream_start && (port_user != stream_user);
  assign final_beat = !stream_start && (beat == FINAL_BEAT);
  assign odd_beat = !stream_start & beat[0];
  assign broken = accepted & (changed | (port_last != final_beat));
  assign stream_done = accepted & !broken & port_last;
  assign complete = stream_done && (beat_stream == 3'd7);
  assign abandon = stream_start & occasion_open & !continues;

  // Stream and occasion state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_start <= 1'b1;
      collecting <= 1'b0;
      occasion_open <= 1'b0;
    end else if (take) begin
      stream_start <= port_last;
      collecting <= accepted & !broken & !port_last;
      occasion_open <= accepted & !broken & !complete;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat <= stream_start ? 7'd1 : beat + 7'd1;
      if (stream_start) begin
        stream_user <= port_user;
      end
      if (stream_start && beat_stream == 3'd0) begin
        occasion_tag <= beat_tag;
      end
      if (stream_done) begin
        next_stream <= beat_stream + 3'd1;
      end
    end
  end

  // Drop pulses
  // A one-beat stream 0 can end an open occasion and its own in one beat, so
  // the second occasion drop is held back for a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_drop <= 1'b0;
      occasion_drop <= 1'b0;
      drop_pending <= 1'b0;
    end else begin
      stream_drop <= take & broken;
      occasion_drop <= (take & (abandon | broken)) | drop_pending;
      drop_pending <= (take & abandon & broken) | (drop_pending & take & (abandon | broken));
    end
  end

  // Word assembly
  // Each half of the word has its own gate on its load.
  assign load_low = take & accepted & !odd_beat;
  assign load_high = take & accepted & odd_beat;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (load_low),
    .test_enable (test_enable),
    .gclk        (low_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (load_high),
    .test_enable (test_enable),
    .gclk        (high_clk)
  );

  always_ff @(posedge low_clk) begin
    wr_data[63:0] <= port_data;
  end

  always_ff @(posedge high_clk) begin
    wr_data[127:64] <= port_data;
  end

  // Buffer write
  always_comb begin
    case (stream_user[5:4])
      2'd0: stream_base = 8'd0;
      2'd1: stream_base = 8'd35;
      2'd2: stream_base = 8'd70;
      default: stream_base = 8'd105;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= take & accepted & odd_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (take && accepted && odd_beat) begin
      wr_macro <= {fill_slot, stream_user[6]};
      wr_addr <= stream_base + {2'b00, beat[6:1]};
    end
  end

  // Slot flags
  always_comb begin
    full_next = slot_full;
    fill_next = fill_slot;
    if (slot_release) begin
      full_next[slot_release_id] = 1'b0;
    end
    if (take && complete) begin
      full_next[fill_slot] = 1'b1;
      fill_next = !fill_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= 2'b00;
      fill_slot <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      slot_full <= full_next;
      fill_slot <= fill_next;
      port_ready <= !full_next[fill_next];
    end
  end

  // tready is gated by the synchronized reset, so it falls in the cycle
  // before the port register is reset and no beat is taken at that edge
  assign tone_tready = port_ready & rst_n;

  always_ff @(posedge clk) begin
    if (take && complete && !fill_slot) begin
      slot0_ctx <= occasion_tag[3:0];
      slot_occasion[0] <= occasion_tag[4];
    end
    if (take && complete && fill_slot) begin
      slot1_ctx <= occasion_tag[3:0];
      slot_occasion[1] <= occasion_tag[4];
    end
  end

endmodule
