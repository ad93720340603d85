package vec_pkg;

  // cluster sizes
  localparam int LANES = 8;
  localparam int BANKS = 16;
  localparam int PARTITIONS = 4;
  localparam int LANES_PER_PART = 2;
  localparam int BANKS_PER_PART = 4;
  localparam int VREGS = 32;
  localparam int ELEMENTS = 128;
  localparam int XREGS = 16;

  // operand collector entries per lane
  localparam int COLLECTOR_DEPTH = 3;

  // issue and dispatch
  localparam int SLOTS = 8;
  localparam int SLOT_BITS = 3;
  localparam int QUEUE_DEPTH = 8;
  localparam int LANE_LATENCY = 4;
  localparam int WRITE_DISTANCE = 10;

  // bank macro
  localparam int BANK_WORDS = 128;
  localparam int BANK_ADDR_BITS = 7;
  localparam int BANK_WIDTH = 64;

  // element tag: in-flight slot and destination element
  localparam int TAG_BITS = SLOT_BITS + 7;

  // micro-op classes
  localparam logic [2:0] CLASS_FP = 3'd0;
  localparam logic [2:0] CLASS_INT = 3'd1;
  localparam logic [2:0] CLASS_GATHER = 3'd2;
  localparam logic [2:0] CLASS_SCATTER = 3'd3;
  localparam logic [2:0] CLASS_LOAD = 3'd4;
  localparam logic [2:0] CLASS_STORE = 3'd5;
  localparam logic [2:0] CLASS_MASK = 3'd6;

  // floating-point functions
  localparam logic [3:0] FP_FMADD = 4'd0;
  localparam logic [3:0] FP_FMSUB = 4'd1;
  localparam logic [3:0] FP_FNMSUB = 4'd2;
  localparam logic [3:0] FP_FNMADD = 4'd3;
  localparam logic [3:0] FP_FADD = 4'd4;
  localparam logic [3:0] FP_FSUB = 4'd5;
  localparam logic [3:0] FP_FMUL = 4'd6;

  // integer functions
  localparam logic [3:0] INT_ADD = 4'd0;
  localparam logic [3:0] INT_SUB = 4'd1;
  localparam logic [3:0] INT_AND = 4'd2;
  localparam logic [3:0] INT_OR = 4'd3;
  localparam logic [3:0] INT_XOR = 4'd4;
  localparam logic [3:0] INT_SLL = 4'd5;
  localparam logic [3:0] INT_SRL = 4'd6;
  localparam logic [3:0] INT_SRA = 4'd7;
  localparam logic [3:0] INT_MIN = 4'd8;
  localparam logic [3:0] INT_MAX = 4'd9;
  localparam logic [3:0] INT_MINU = 4'd10;
  localparam logic [3:0] INT_MAXU = 4'd11;
  localparam logic [3:0] INT_SLT = 4'd12;
  localparam logic [3:0] INT_SLTU = 4'd13;
  localparam logic [3:0] INT_MOV = 4'd14;

  // completion status
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_ILLEGAL = 2'd1;
  localparam logic [1:0] STATUS_OVERLAP = 2'd2;

endpackage
