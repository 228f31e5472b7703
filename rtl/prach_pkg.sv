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

endpackage
