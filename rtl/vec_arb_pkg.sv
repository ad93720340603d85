package vec_arb_pkg;

  import vec_pkg::*;

  localparam int ADDRESS_DEPTH = 4;
  localparam int ROWS = QUEUE_DEPTH;
  localparam int ENTRY_BITS = $clog2(COLLECTOR_DEPTH);

  // one read a lane offers on one of its operand ports
  typedef struct packed {
    logic       valid;
    logic       scalar;
    logic [3:0] bank;
    logic [2:0] operand;
    logic [6:0] word;
    logic       high;
  } read_t;

  // a lane's offer: X on port 0 and, when X has two reads, port 1; Y on
  // port 1 otherwise
  typedef struct packed {
    read_t [1:0]                reads;
    logic                       second_y;
    logic [3:0]                 age;
    logic                       x_complete;
    logic [3:0]                 x_dest;
    logic                       x_source;
    logic                       x_index;
    logic                       x_inplace;
    logic [ROWS-1:0]            x_row;
    logic [ADDRESS_DEPTH-1:0]   x_address;
    logic                       x_needs_entry;
    logic [COLLECTOR_DEPTH-1:0] x_entry;
    logic [SLOT_BITS-1:0]       x_slot;
    logic [6:0]                 x_target;
    logic [ROWS-1:0]            y_row;
    logic                       y_index;
    logic                       y_needs_entry;
    logic [COLLECTOR_DEPTH-1:0] y_entry;
    logic [SLOT_BITS-1:0]       y_slot;
    logic [6:0]                 y_target;
  } offer_t;

  // one operand grant on an operand port
  typedef struct packed {
    logic                       collect;
    logic                       land;
    logic                       scalar;
    logic [3:0]                 bank;
    logic [SLOT_BITS-1:0]       slot;
    logic [ENTRY_BITS-1:0]      entry;
    logic [2:0]                 operand;
    logic                       last;
    logic [6:0]                 target;
    logic [1:0]                 address;
  } port_t;

endpackage
