module vec_gather_unit
  import vec_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int REQUESTS = 2
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // operand registers of each in-flight slot
  input  logic [SLOTS-1:0]                       slot_scatter,
  input  logic [SLOTS-1:0][4:0]                  slot_vs1,
  input  logic [SLOTS-1:0][4:0]                  slot_vd,

  // index reads granted this cycle, in age order
  input  logic [LANES-1:0][1:0]                  allocate,
  input  logic [LANES-1:0][1:0][SLOT_BITS-1:0]   allocate_slot,
  input  logic [LANES-1:0][1:0][6:0]             allocate_element,

  // index elements out of the read crossbar, in port order
  input  logic [LANES-1:0][1:0]                  land,
  input  logic [LANES-1:0][1:0][6:0]             land_index,

  // second requests, oldest first: position j of lane l at j*LANES+l
  output logic [REQUESTS*LANES-1:0]              valid,
  output logic [REQUESTS*LANES-1:0][3:0]         bank,
  output logic [REQUESTS*LANES-1:0][3:0]         dest,
  output logic [REQUESTS*LANES-1:0][6:0]         word,
  output logic [REQUESTS*LANES-1:0]              high,
  output logic [REQUESTS*LANES-1:0][SLOT_BITS-1:0] slot,
  output logic [REQUESTS*LANES-1:0][6:0]         target,
  output logic [LANES-1:0][2:0]                  free,

  input  logic [REQUESTS*LANES-1:0]              grant
);

  typedef struct packed {
    logic                 landed;
    logic [SLOT_BITS-1:0] slot;
    logic [6:0]           element;
    logic [3:0]           bank;
    logic [3:0]           dest;
    logic [6:0]           word;
    logic                 high;
    logic [6:0]           target;
  } address_t;

  logic [LANES-1:0][DEPTH-1:0] used_q;
  address_t [LANES-1:0][DEPTH-1:0] entry_q;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      free[l] = 3'(DEPTH);
      for (int i = 0; i < DEPTH; i++)
        free[l] = free[l] - 3'(used_q[l][i]);
      for (int j = 0; j < REQUESTS; j++) begin
        valid[j*LANES+l] = used_q[l][j] & entry_q[l][j].landed;
        bank[j*LANES+l] = entry_q[l][j].bank;
        dest[j*LANES+l] = entry_q[l][j].dest;
        word[j*LANES+l] = entry_q[l][j].word;
        high[j*LANES+l] = entry_q[l][j].high;
        slot[j*LANES+l] = entry_q[l][j].slot;
        target[j*LANES+l] = entry_q[l][j].target;
      end
    end
  end

  // landing fills the oldest entries still waiting, so the landed ones stay
  // a prefix in age order
  logic [LANES-1:0][DEPTH-1:0] used_next;
  address_t [LANES-1:0][DEPTH-1:0] entry_next;

  always_comb begin
    address_t [DEPTH-1:0] landed;
    address_t [DEPTH-1:0] kept;
    logic [DEPTH-1:0] kept_used;
    logic [6:0] index;
    logic [SLOT_BITS-1:0] owner;
    logic [6:0] element;
    logic gone;
    int waiting;
    int taken;
    int count;

    used_next = '0;
    entry_next = entry_q;
    for (int l = 0; l < LANES; l++) begin
      landed = entry_q[l];
      waiting = 0;
      for (int i = 0; i < DEPTH; i++)
        if (used_q[l][i] && entry_q[l][i].landed)
          waiting = i + 1;
      taken = 0;
      for (int port = 0; port < 2; port++) begin
        index = land_index[l][port];
        owner = entry_q[l][(waiting + taken) % DEPTH].slot;
        element = entry_q[l][(waiting + taken) % DEPTH].element;
        if (land[l][port] && waiting + taken < DEPTH) begin
          landed[waiting + taken].landed = 1'b1;
          if (slot_scatter[owner]) begin
            landed[waiting + taken].bank = element[3:0] + slot_vs1[owner][3:0];
            landed[waiting + taken].word = {slot_vs1[owner], element[5:4]};
            landed[waiting + taken].high = element[6];
            landed[waiting + taken].dest = index[3:0] + slot_vd[owner][3:0];
            landed[waiting + taken].target = index;
          end else begin
            landed[waiting + taken].bank = index[3:0] + slot_vs1[owner][3:0];
            landed[waiting + taken].word = {slot_vs1[owner], index[5:4]};
            landed[waiting + taken].high = index[6];
            landed[waiting + taken].dest = element[3:0] + slot_vd[owner][3:0];
            landed[waiting + taken].target = element;
          end
          taken++;
        end
      end

      // granted sources leave, younger entries move up
      kept = '0;
      kept_used = '0;
      count = 0;
      for (int i = 0; i < DEPTH; i++) begin
        gone = (i < REQUESTS) ? grant[(i % REQUESTS)*LANES+l] : 1'b0;
        if (used_q[l][i] && !gone) begin
          kept[count] = landed[i];
          kept_used[count] = 1'b1;
          count++;
        end
      end

      for (int port = 0; port < 2; port++) begin
        if (allocate[l][port] && count < DEPTH) begin
          kept[count] = '0;
          kept[count].slot = allocate_slot[l][port];
          kept[count].element = allocate_element[l][port];
          kept_used[count] = 1'b1;
          count++;
        end
      end
      used_next[l] = kept_used;
      entry_next[l] = kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      used_q <= '0;
    else
      used_q <= used_next;
  end

  always_ff @(posedge clk)
    entry_q <= entry_next;

endmodule
