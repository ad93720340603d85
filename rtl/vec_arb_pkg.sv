package vec_arb_pkg;

  import vec_pkg::*;

  // candidates each lane hands from selection to the pick
  localparam int CANDIDATES = WINDOW;
  localparam int ADDRESS_CANDIDATES = 2;
  localparam int ADDRESS_DEPTH = 4;
  localparam int ROWS = QUEUE_DEPTH;

  // a candidate offers at most two operands, one for each operand port
  typedef struct packed {
    logic                       valid;
    logic                       source;
    logic                       index;
    logic [2:0]                 pointer;
    logic [2:0]                 remaining;
    logic [1:0]                 offered;
    logic [1:0][1:0]            operand;
    logic [1:0]                 no_bank;
    logic [1:0][3:0]            bank;
    logic [1:0][4:0]            vreg;
    logic [1:0]                 word_low;
    logic                       high;
    logic                       needs_entry;
    logic [COLLECTOR_DEPTH-1:0] entry;
    logic [3:0]                 dest;
    logic [SLOT_BITS-1:0]       slot;
    logic [6:0]                 target;
    logic [CANDIDATES-1:0]      same;
  } candidate_t;

  // what a lane was granted of each candidate
  typedef struct packed {
    logic [2:0] operands;
    logic       complete;
  } taken_t;

  // one operand grant on an operand port
  typedef struct packed {
    logic                       collect;
    logic                       land;
    logic                       scalar;
    logic [3:0]                 bank;
    logic [SLOT_BITS-1:0]       slot;
    logic [COLLECTOR_DEPTH-1:0] entry;
    logic [2:0]                 operand;
    logic                       last;
    logic [6:0]                 target;
    logic [1:0]                 address;
  } port_t;

endpackage
