package prach_pkg;

  // Root descriptor carried with every job of a root
  typedef struct packed {
    logic [3:0]  ctx;
    logic        occasion;
    logic [6:0]  root_k;
    logic        parity;
    logic [7:0]  ncs;
    logic [7:0]  n_per;
    logic [7:0]  gap;
    logic [15:0] threshold;
    logic [15:0] min_floor;
  } root_tag_t;

  // Context entry as stored in the table
  typedef struct packed {
    logic [15:0] min_floor;
    logic [15:0] threshold;
    logic [6:0]  roots;
    logic [7:0]  ncs;
    logic [7:0]  root;
  } ctx_entry_t;

  // Delays at the start of each window that hold no peak, min(3, ncs / 3)
  function automatic logic [1:0] window_guard(input logic [7:0] ncs);
    if (ncs >= 8'd9) begin
      return 2'd3;
    end
    if (ncs >= 8'd6) begin
      return 2'd2;
    end
    if (ncs >= 8'd3) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // Lobe ratio of a bin at a distance, as a right shift: 2 t + b - 1 for a
  // distance whose leading one is bit t and whose next bit is b
  function automatic logic [3:0] lobe_shift(input logic [7:0] distance);
    logic [3:0] shift;
    shift = 4'd0;
    for (int top = 1; top < 8; top++) begin
      if (distance[top]) begin
        shift = 4'(2 * top - 1) + {3'd0, distance[top - 1]};
      end
    end
    return shift;
  endfunction

  // Bit length of a metric, 0 for 0
  function automatic logic [4:0] bit_length(input logic [26:0] value);
    logic [4:0] length;
    length = 5'd0;
    for (int i = 0; i < 27; i++) begin
      if (value[i]) begin
        length = 5'(i + 1);
      end
    end
    return length;
  endfunction

endpackage
