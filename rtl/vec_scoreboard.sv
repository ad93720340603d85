module vec_scoreboard
  import vec_pkg::*;
(
  input  logic                 clk,
  input  logic [SLOTS-1:0]     active,
  input  logic                 set,
  input  logic [SLOT_BITS-1:0] set_slot,
  input  logic [4:0]           vd,
  input  logic [4:0]           vs1,
  input  logic [4:0]           vs2,
  input  logic [4:0]           vs3,
  input  logic [3:0]           xi,
  input  logic                 writes_vd,
  input  logic                 reads_vs1,
  input  logic                 reads_vs2,
  input  logic                 reads_vs3,
  input  logic                 reads_xi,
  input  logic                 writes_xi,
  output logic                 hazard
);

  logic [4:0] slot_vd [SLOTS];
  logic [4:0] slot_vs1 [SLOTS];
  logic [4:0] slot_vs2 [SLOTS];
  logic [4:0] slot_vs3 [SLOTS];
  logic [3:0] slot_xi [SLOTS];
  logic [SLOTS-1:0] slot_writes_vd;
  logic [SLOTS-1:0] slot_reads_vs1;
  logic [SLOTS-1:0] slot_reads_vs2;
  logic [SLOTS-1:0] slot_reads_vs3;
  logic [SLOTS-1:0] slot_reads_xi;
  logic [SLOTS-1:0] slot_writes_xi;
  logic [SLOTS-1:0] conflict;

  // register use of each issued micro-op; the slot table says which are in flight
  always_ff @(posedge clk) begin
    if (set) begin
      slot_vd[set_slot] <= vd;
      slot_vs1[set_slot] <= vs1;
      slot_vs2[set_slot] <= vs2;
      slot_vs3[set_slot] <= vs3;
      slot_xi[set_slot] <= xi;
      slot_writes_vd[set_slot] <= writes_vd;
      slot_reads_vs1[set_slot] <= reads_vs1;
      slot_reads_vs2[set_slot] <= reads_vs2;
      slot_reads_vs3[set_slot] <= reads_vs3;
      slot_reads_xi[set_slot] <= reads_xi;
      slot_writes_xi[set_slot] <= writes_xi;
    end
  end

  // hazards against older micro-ops in flight
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic read_after_write;
      logic write_after_any;
      logic index_hazard;
      read_after_write = slot_writes_vd[s]
                         && ((reads_vs1 && (slot_vd[s] == vs1))
                             || (reads_vs2 && (slot_vd[s] == vs2))
                             || (reads_vs3 && (slot_vd[s] == vs3))
                             || (writes_vd && (slot_vd[s] == vd)));
      write_after_any = writes_vd
                        && ((slot_reads_vs1[s] && (slot_vs1[s] == vd))
                            || (slot_reads_vs2[s] && (slot_vs2[s] == vd))
                            || (slot_reads_vs3[s] && (slot_vs3[s] == vd)));
      index_hazard = (slot_xi[s] == xi)
                     && ((reads_xi && slot_writes_xi[s]) || (writes_xi && slot_reads_xi[s]));
      conflict[s] = active[s] && (read_after_write || write_after_any || index_hazard);
    end
  end

  assign hazard = |conflict;

endmodule
