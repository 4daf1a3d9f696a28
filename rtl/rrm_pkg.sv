// Kranj-RRM shared types

package rrm_pkg;

  localparam int QUEUES = 16;

  // Hold one burst as the context store keeps it
  typedef struct packed {
    logic [7:0]  id;
    logic [5:0]  beats;
    logic [31:0] map;
    logic [5:0]  slot0;
    logic [5:0]  slot1;
  } burst_t;

  // Describe the beat that a queue head offers
  typedef struct packed {
    logic [7:0] id;
    logic       last;
    logic       lost;
    logic [1:0] bypass;
    logic       channel;
    logic [5:0] slot;
    logic       half;
    logic       free_slot;
  } offer_t;

  // Carry a granted beat to the output and on to retirement
  typedef struct packed {
    logic [7:0] id;
    logic       last;
    logic       error;
    logic       bypass;
    logic       free_slot;
    logic       channel;
    logic [5:0] slot;
  } beat_t;

  // Pick round-robin, starting above the last grant
  function automatic logic [QUEUES-1:0] round_robin(logic [QUEUES-1:0] request,
                                                     logic [QUEUES-1:0] above);
    logic [QUEUES-1:0] masked;
    logic [QUEUES-1:0] pool;
    masked = request & above;
    pool = (|masked) ? masked : request;
    return pool & (~pool + 1'b1);
  endfunction

  // Mask the positions above a one-hot grant
  function automatic logic [QUEUES-1:0] positions_above(logic [QUEUES-1:0] grant);
    return ~((grant << 1) - 1'b1);
  endfunction

endpackage
