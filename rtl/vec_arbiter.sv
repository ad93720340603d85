module vec_arbiter
  import vec_pkg::*;
  import vec_arb_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,

  // request queue
  input  logic [ROWS-1:0][LANES-1:0][2:0]                 pending,
  input  logic [ROWS-1:0][LANES-1:0]                      started,
  input  logic [ROWS-1:0][LANES-1:0][6:0]                 element,
  input  logic [ROWS-1:0][LANES-1:0][COLLECTOR_DEPTH-1:0] entry,
  input  logic [ROWS-1:0][SLOT_BITS-1:0]                  row_slot,
  input  logic [ROWS-1:0]                                 row_index,
  input  logic [ROWS-1:0][2:0]                            row_no_bank,
  input  logic [ROWS-1:0][2:0]                            row_inplace,
  input  logic [ROWS-1:0][2:0][4:0]                       row_registers,
  input  logic [ROWS-1:0][4:0]                            row_vd,
  input  logic [$clog2(ROWS+1)-1:0]                       count,
  input  logic                                            shift,

  // the group entering at the coming edge
  input  logic                                            group_valid,
  input  logic [LANES-1:0]                                group_lanes,
  input  logic [LANES-1:0][6:0]                           group_elements,
  input  logic [SLOT_BITS-1:0]                            group_slot,
  input  logic                                            group_index,
  input  logic [2:0]                                      group_operands,
  input  logic [2:0]                                      group_no_bank,
  input  logic [2:0]                                      group_inplace,
  input  logic [2:0][4:0]                                 group_registers,
  input  logic [4:0]                                      group_vd,

  // address unit
  input  logic [LANES-1:0][ADDRESS_DEPTH-1:0]             waiting,
  input  logic [LANES-1:0][ADDRESS_DEPTH-1:0][ADDRESS_DEPTH-1:0] older,
  input  logic [LANES-1:0][ADDRESS_DEPTH-1:0][SLOT_BITS-1:0] address_slot,
  input  logic [LANES-1:0][ADDRESS_DEPTH-1:0][6:0]        address_element,
  input  logic [LANES-1:0][ADDRESS_DEPTH-1:0][6:0]        address_index,
  input  logic [LANES-1:0][1:0]                           land,
  input  logic [LANES-1:0][1:0][1:0]                      land_entry,
  input  logic [LANES-1:0][1:0][6:0]                      land_index,
  input  logic [LANES-1:0][2:0]                           free_addresses,

  input  logic [SLOTS-1:0]                                slot_scatter,
  input  logic [SLOTS-1:0][4:0]                           slot_vs1,
  input  logic [SLOTS-1:0][4:0]                           slot_vd,

  input  logic [BANKS-1:0]                                inplace_writes,
  input  logic [LANES-1:0][3:0]                           free_entries,
  input  logic [BANKS-1:0]                                store_banks,
  input  logic [BANKS-1:0]                                load_banks,

  // the candidates in the pick and what each lane took of them
  output candidate_t [LANES-1:0][CANDIDATES-1:0]          candidates,
  output taken_t [LANES-1:0][CANDIDATES-1:0]              taken,
  output taken_t [LANES-1:0][CANDIDATES-1:0]              last_taken
);

  // selection, from the state at the last edge
  candidate_t [LANES-1:0][CANDIDATES-1:0] chosen;
  logic [LANES-1:0][3:0]                  first_age;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [ROWS-1:0][2:0]                 lane_pending;
    logic [ROWS-1:0]                      lane_started;
    logic [ROWS-1:0][6:0]                 lane_element;
    logic [ROWS-1:0][COLLECTOR_DEPTH-1:0] lane_entry;

    always_comb
      for (int r = 0; r < ROWS; r++) begin
        lane_pending[r] = pending[r][l];
        lane_started[r] = started[r][l];
        lane_element[r] = element[r][l];
        lane_entry[r] = entry[r][l];
      end

    vec_arb_select u_select (
      .pending         (lane_pending),
      .started         (lane_started),
      .element         (lane_element),
      .entry           (lane_entry),
      .row_slot        (row_slot),
      .row_index       (row_index),
      .row_no_bank     (row_no_bank),
      .row_inplace     (row_inplace),
      .row_registers   (row_registers),
      .row_vd          (row_vd),
      .count           (count),
      .shift           (shift),
      .group_valid     (group_valid & group_lanes[l]),
      .group_operands  (group_operands),
      .group_element   (group_elements[l]),
      .group_slot      (group_slot),
      .group_index     (group_index),
      .group_no_bank   (group_no_bank),
      .group_inplace   (group_inplace),
      .group_registers (group_registers),
      .group_vd        (group_vd),
      .waiting         (waiting[l]),
      .older           (older[l]),
      .address_slot    (address_slot[l]),
      .address_element (address_element[l]),
      .address_index   (address_index[l]),
      .land            (land[l]),
      .land_entry      (land_entry[l]),
      .land_index      (land_index[l]),
      .slot_scatter    (slot_scatter),
      .slot_vs1        (slot_vs1),
      .slot_vd         (slot_vd),
      .inplace_writes  (inplace_writes),
      .current         (candidates[l]),
      .chosen          (chosen[l]),
      .first_age       (first_age[l])
    );
  end

  // lane order of the pickers: older first candidate, then lower lane
  logic [LANES-1:0][LANES-1:0] ahead_next;

  always_comb
    for (int m = 0; m < LANES; m++)
      for (int l = 0; l < LANES; l++)
        ahead_next[m][l] = (first_age[m] < first_age[l]) || (first_age[m] == first_age[l] && m < l);

  // boundary between the stages
  logic [LANES-1:0][LANES-1:0]            ahead_q;
  taken_t [LANES-1:0][CANDIDATES-1:0]     taken_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidates <= '0;
      taken_q <= '0;
    end else begin
      candidates <= chosen;
      taken_q <= taken;
    end
  end

  always_ff @(posedge clk)
    ahead_q <= ahead_next;

  assign last_taken = taken_q;

  // pick
  vec_arb_pick u_pick (
    .candidates     (candidates),
    .ahead          (ahead_q),
    .last_taken     (taken_q),
    .free_entries   (free_entries),
    .free_addresses (free_addresses),
    .store_banks    (store_banks),
    .load_banks     (load_banks),
    .taken          (taken)
  );

endmodule
