module vec_arbiter
  import vec_pkg::*;
  import vec_arb_pkg::*;
(
  // request queue
  input  logic [ROWS-1:0][LANES-1:0][2:0]                 pending,
  input  logic [ROWS-1:0][LANES-1:0]                      started,
  input  logic [ROWS-1:0][LANES-1:0][6:0]                 element,
  input  logic [ROWS-1:0][LANES-1:0][ENTRY_BITS-1:0]      entry,
  input  logic [ROWS-1:0][SLOT_BITS-1:0]                  row_slot,
  input  logic [ROWS-1:0]                                 row_index,
  input  logic [ROWS-1:0][2:0]                            row_no_bank,
  input  logic [ROWS-1:0][2:0]                            row_inplace,
  input  logic [ROWS-1:0][2:0][4:0]                       row_registers,
  input  logic [ROWS-1:0][4:0]                            row_vd,
  input  logic [ROWS-1:0][LANES-1:0][2:0][3:0]            bank,
  input  logic [ROWS-1:0][2:0]                            row_same_bank,
  input  logic [LANES-1:0][ROWS-1:0]                      x_row,
  input  logic [LANES-1:0][ROWS-1:0]                      y_row,

  // address unit
  input  logic [LANES-1:0][ADDRESS_DEPTH-1:0]             waiting,
  input  logic [LANES-1:0]                                any_waiting,
  input  logic [LANES-1:0][ADDRESS_DEPTH-1:0][ADDRESS_DEPTH-1:0] older,
  input  logic [LANES-1:0][ADDRESS_DEPTH-1:0][SLOT_BITS-1:0] address_slot,
  input  logic [LANES-1:0][ADDRESS_DEPTH-1:0][6:0]        address_element,
  input  logic [LANES-1:0][ADDRESS_DEPTH-1:0][6:0]        address_index,
  input  logic [LANES-1:0][2:0]                           free_addresses,

  input  logic [SLOTS-1:0]                                slot_scatter,
  input  logic [SLOTS-1:0][4:0]                           slot_vs1,
  input  logic [SLOTS-1:0][4:0]                           slot_vd,

  input  logic [BANKS-1:0]                                inplace_writes,
  input  logic [LANES-1:0][3:0]                           free_entries,
  input  logic [LANES-1:0][COLLECTOR_DEPTH-1:0]           first_free,
  input  logic [LANES-1:0][COLLECTOR_DEPTH-1:0]           second_free,
  input  logic [BANKS-1:0]                                store_banks,
  input  logic [BANKS-1:0]                                load_banks,

  output offer_t [LANES-1:0]                              offers,
  output logic [LANES-1:0][1:0]                           granted,
  output logic [LANES-1:0]                                complete
);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [ROWS-1:0][2:0]                 lane_pending;
    logic [ROWS-1:0]                      lane_started;
    logic [ROWS-1:0][6:0]                 lane_element;
    logic [ROWS-1:0][ENTRY_BITS-1:0]      lane_entry;
    logic [ROWS-1:0][2:0][3:0]            lane_bank;

    always_comb
      for (int r = 0; r < ROWS; r++) begin
        lane_pending[r] = pending[r][l];
        lane_started[r] = started[r][l];
        lane_element[r] = element[r][l];
        lane_entry[r] = entry[r][l];
        lane_bank[r] = bank[r][l];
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
      .bank            (lane_bank),
      .row_same_bank   (row_same_bank),
      .x_row           (x_row[l]),
      .y_row           (y_row[l]),
      .waiting         (waiting[l]),
      .any_waiting     (any_waiting[l]),
      .older           (older[l]),
      .address_slot    (address_slot[l]),
      .address_element (address_element[l]),
      .address_index   (address_index[l]),
      .free_addresses  (free_addresses[l]),
      .slot_scatter    (slot_scatter),
      .slot_vs1        (slot_vs1),
      .slot_vd         (slot_vd),
      .inplace_writes  (inplace_writes),
      .free_entries    (free_entries[l]),
      .first_free      (first_free[l]),
      .second_free     (second_free[l]),
      .offer           (offers[l])
    );
  end

  vec_arb_pick u_pick (
    .offers      (offers),
    .store_banks (store_banks),
    .load_banks  (load_banks),
    .granted     (granted),
    .complete    (complete)
  );

endmodule
