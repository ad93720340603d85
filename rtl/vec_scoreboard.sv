module vec_scoreboard
  import vec_pkg::*;
(
  input  logic                 clk,
  input  logic [SLOTS-1:0]     active,
  input  logic                 head_valid,
  input  logic [23:0]          head_regs,
  input  logic [5:0]           head_use,
  input  logic [23:0]          next_regs,
  input  logic [5:0]           next_use,
  input  logic                 issue,
  input  logic [SLOT_BITS-1:0] issue_slot,
  output logic                 hazard
);

  // register fields {xi, vs3, vs2, vs1, vd}
  // use flags {writes_xi, reads_xi, reads_vs3, reads_vs2, reads_vs1, writes_vd}
  logic [23:0] slot_regs [SLOTS];
  logic [5:0] slot_use [SLOTS];
  logic [SLOTS-1:0] conflict;
  logic [SLOTS-1:0] next_conflict;
  logic next_after_head;

  // whether a younger micro-op must wait for an older one
  function automatic logic blocks(input logic [23:0] young_regs, input logic [5:0] young_use, input logic [23:0] old_regs, input logic [5:0] old_use);
    logic [4:0] young_vd;
    logic [4:0] old_vd;
    logic read_after_write;
    logic write_after_any;
    logic index_hazard;
    young_vd = young_regs[4:0];
    old_vd = old_regs[4:0];
    read_after_write = old_use[0]
                       && ((young_use[1] && (old_vd == young_regs[9:5]))
                           || (young_use[2] && (old_vd == young_regs[14:10]))
                           || (young_use[3] && (old_vd == young_regs[19:15]))
                           || (young_use[0] && (old_vd == young_vd)));
    write_after_any = young_use[0]
                      && ((old_use[1] && (old_regs[9:5] == young_vd))
                          || (old_use[2] && (old_regs[14:10] == young_vd))
                          || (old_use[3] && (old_regs[19:15] == young_vd)));
    index_hazard = (old_regs[23:20] == young_regs[23:20])
                   && ((young_use[4] && old_use[5]) || (young_use[5] && old_use[4]));
    return read_after_write || write_after_any || index_hazard;
  endfunction

  // register use of each issued micro-op, in flight while the slot table says so
  always_ff @(posedge clk) begin
    if (issue) begin
      slot_regs[issue_slot] <= head_regs;
      slot_use[issue_slot] <= head_use;
    end
  end

  // The conflicts of the next head are worked out a cycle ahead, against the slots as
  // they will be after this edge, so that issue waits on a registered vector alone.
  assign next_after_head = blocks(next_regs, next_use, head_regs, head_use);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic against_slot;
      against_slot = blocks(next_regs, next_use, slot_regs[s], slot_use[s]);
      if (issue) begin
        next_conflict[s] = (issue_slot == SLOT_BITS'(s)) ? next_after_head : against_slot;
      end else if (head_valid) begin
        next_conflict[s] = conflict[s];
      end else begin
        next_conflict[s] = against_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    conflict <= next_conflict;
  end

  assign hazard = |(conflict & active);

endmodule
