// Correlator. A job reads the 35 words of one stream from its slot and
// multiplies the 139 tones by the conjugate reference of the job's root, one
// product a cycle, into the transform's load port. Reads run at most two words
// ahead of the tone being multiplied (one in the word register, one in the
// buffer's read register), so the product pipeline can stall on load_ready
// without losing a returning word. A job ends when its last product is taken.
module correlator
  import prach_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_slot,
  input  logic [2:0]   job_stream,
  input  logic [7:0]   job_root_inverse,
  input  logic         job_last,
  input  root_tag_t    job_tag,
  output logic         rd_en,
  output logic [1:0]   rd_macro,
  output logic [7:0]   rd_addr,
  input  logic [127:0] rd_data,
  output logic         slot_done,
  output logic         load_valid,
  input  logic         load_ready,
  output logic [7:0]   load_index,
  output logic [63:0]  load_point,
  output logic         load_first,
  output logic         load_last,
  output logic [2:0]   load_stream,
  output root_tag_t    load_tag
);

  localparam logic [5:0] WORDS = 6'd35;
  localparam logic [7:0] LAST_TONE = 8'd138;

  logic                active;
  logic                accept;
  logic                gated_clk;
  logic                word_clk;
  logic                job_clk;

  logic                slot;
  logic [2:0]          stream;
  logic                slot_last;
  root_tag_t           tag;

  logic [5:0]          read_word;
  logic [1:0]          outstanding;
  logic                read_issue;
  logic                fetch;
  logic                buffer_valid;
  logic [7:0]          stream_base;

  logic [127:0]        word;
  logic                word_valid;
  logic                word_load;
  logic                word_done;
  logic [7:0]          tone_count;
  logic                advance;
  logic                issue;

  logic                tone_valid;
  logic [7:0]          tone_index;
  logic [15:0]         ref_cos;
  logic [15:0]         ref_sin;

  logic                partial_valid;
  logic [7:0]          partial_index;
  logic [16:0]         product_i;
  logic [16:0]         product_q;
  logic                taken_last;

  // Job
  assign job_ready = !active;
  assign accept = job_valid & !active;
  assign taken_last = load_valid & load_ready & load_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot_done <= 1'b0;
    end else begin
      if (accept) begin
        active <= 1'b1;
      end else if (taken_last) begin
        active <= 1'b0;
      end
      slot_done <= taken_last & slot_last;
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (job_valid | active | !rst_n),
    .test_enable (test_enable),
    .gclk        (gated_clk)
  );

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gclk        (job_clk)
  );

  always_ff @(posedge job_clk) begin
    slot <= job_slot;
    stream <= job_stream;
    slot_last <= job_last;
    tag <= job_tag;
  end

  assign load_stream = stream;
  assign load_tag = tag;

  // Word reads
  always_comb begin
    case (stream[1:0])
      2'd0: stream_base = 8'd0;
      2'd1: stream_base = 8'd35;
      2'd2: stream_base = 8'd70;
      default: stream_base = 8'd105;
    endcase
  end

  assign read_issue = active && (read_word != WORDS) && (outstanding != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      fetch <= 1'b0;
      buffer_valid <= 1'b0;
      outstanding <= 2'd0;
    end else begin
      rd_en <= read_issue;
      fetch <= rd_en;
      buffer_valid <= fetch | (buffer_valid & !word_load);
      outstanding <= outstanding + 2'(read_issue) - 2'(word_done);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      read_word <= 6'd0;
    end else if (read_issue) begin
      read_word <= read_word + 6'd1;
    end
    if (read_issue) begin
      rd_macro <= {slot, stream[2]};
      rd_addr <= stream_base + {2'b00, read_word};
    end
  end

  // Tone issue
  assign advance = !load_valid | load_ready;
  assign issue = word_valid & advance;
  assign word_done = issue && (tone_count[1:0] == 2'd3 || tone_count == LAST_TONE);
  assign word_load = buffer_valid & (!word_valid | word_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_load | (word_valid & !word_done);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      tone_count <= 8'd0;
    end else if (issue) begin
      tone_count <= tone_count + 8'd1;
    end
  end

  // Word register, gated on its own load
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (test_enable),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= rd_data;
  end

  zc_generator u_generator (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (accept),
    .root_inverse (job_root_inverse),
    .advance (issue),
    .ref_cos (ref_cos),
    .ref_sin (ref_sin)
  );

  // Tone stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_valid <= 1'b0;
    end else if (advance) begin
      tone_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tone_index <= tone_count;
    end
  end

  // Products
  tone_multiplier u_multiplier (
    .clk          (gated_clk),
    .load_tone    (issue),
    .tone         (word[32 * tone_count[1:0] +: 32]),
    .load_partial (advance & tone_valid),
    .ref_cos      (ref_cos),
    .ref_sin      (ref_sin),
    .load_product (advance & partial_valid),
    .product_i    (product_i),
    .product_q    (product_q)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else if (advance) begin
      partial_valid <= tone_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && tone_valid) begin
      partial_index <= tone_index;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else if (advance) begin
      load_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && partial_valid) begin
      load_index <= partial_index;
      load_first <= (partial_index == 8'd0);
      load_last <= (partial_index == LAST_TONE);
    end
  end

  assign load_point = {{15{product_q[16]}}, product_q, {15{product_i[16]}}, product_i};

endmodule
