module vec_arb_select
  import vec_pkg::*;
  import vec_arb_pkg::*;
(
  // this lane's cells of the request queue, oldest row first
  input  logic [ROWS-1:0][2:0]                   pending,
  input  logic [ROWS-1:0]                        started,
  input  logic [ROWS-1:0][6:0]                   element,
  input  logic [ROWS-1:0][COLLECTOR_DEPTH-1:0]   entry,
  input  logic [ROWS-1:0][SLOT_BITS-1:0]         row_slot,
  input  logic [ROWS-1:0]                        row_index,
  input  logic [ROWS-1:0][2:0]                   row_no_bank,
  input  logic [ROWS-1:0][2:0]                   row_inplace,
  input  logic [ROWS-1:0][2:0][4:0]              row_registers,
  input  logic [ROWS-1:0][4:0]                   row_vd,
  input  logic [$clog2(ROWS+1)-1:0]              count,
  input  logic                                   shift,

  // the group handed over at the coming edge
  input  logic                                   group_valid,
  input  logic [2:0]                             group_operands,
  input  logic [6:0]                             group_element,
  input  logic [SLOT_BITS-1:0]                   group_slot,
  input  logic                                   group_index,
  input  logic [2:0]                             group_no_bank,
  input  logic [2:0]                             group_inplace,
  input  logic [2:0][4:0]                        group_registers,
  input  logic [4:0]                             group_vd,

  // this lane's address unit entries and the index elements landing now
  input  logic [ADDRESS_DEPTH-1:0]               waiting,
  input  logic [ADDRESS_DEPTH-1:0][ADDRESS_DEPTH-1:0] older,
  input  logic [ADDRESS_DEPTH-1:0][SLOT_BITS-1:0] address_slot,
  input  logic [ADDRESS_DEPTH-1:0][6:0]          address_element,
  input  logic [ADDRESS_DEPTH-1:0][6:0]          address_index,
  input  logic [1:0]                             land,
  input  logic [1:0][1:0]                        land_entry,
  input  logic [1:0][6:0]                        land_index,

  // operand registers of each in-flight slot
  input  logic [SLOTS-1:0]                       slot_scatter,
  input  logic [SLOTS-1:0][4:0]                  slot_vs1,
  input  logic [SLOTS-1:0][4:0]                  slot_vd,

  // banks with an in-place write on the edge that samples a read granted next
  input  logic [BANKS-1:0]                       inplace_writes,

  // candidates now in the pick, to mark the same element in the new ones
  input  candidate_t [CANDIDATES-1:0]            current,

  output candidate_t [CANDIDATES-1:0]            chosen,
  output logic [3:0]                             first_age
);

  localparam int SOURCES = ADDRESS_DEPTH + 2;
  localparam int CELLS = ROWS + 1;

  // address unit sources: waiting entries by age, then the landing ones
  logic [SOURCES-1:0]                    source_valid;
  logic [SOURCES-1:0][2:0]               source_rank;
  logic [SOURCES-1:0][1:0]               source_entry;
  logic [SOURCES-1:0][SLOT_BITS-1:0]     source_slot;
  logic [SOURCES-1:0][6:0]               source_element;
  logic [SOURCES-1:0][6:0]               source_index;

  always_comb begin
    logic [2:0] waiting_count;
    waiting_count = '0;
    for (int a = 0; a < ADDRESS_DEPTH; a++) begin
      source_valid[a] = waiting[a];
      source_rank[a] = '0;
      for (int b = 0; b < ADDRESS_DEPTH; b++)
        source_rank[a] = source_rank[a] + 3'(waiting[b] & older[a][b]);
      source_entry[a] = 2'(a);
      source_slot[a] = address_slot[a];
      source_element[a] = address_element[a];
      source_index[a] = address_index[a];
      waiting_count = waiting_count + 3'(waiting[a]);
    end
    for (int q = 0; q < 2; q++) begin
      source_valid[ADDRESS_DEPTH+q] = land[q];
      source_rank[ADDRESS_DEPTH+q] = waiting_count + 3'(q == 1 && land[0]);
      source_entry[ADDRESS_DEPTH+q] = land_entry[q];
      source_slot[ADDRESS_DEPTH+q] = address_slot[land_entry[q]];
      source_element[ADDRESS_DEPTH+q] = address_element[land_entry[q]];
      source_index[ADDRESS_DEPTH+q] = land_index[q];
    end
  end

  logic [2:0] sources_taken;

  always_comb begin
    sources_taken = '0;
    for (int s = 0; s < SOURCES; s++)
      sources_taken = sources_taken + 3'(source_valid[s] && source_rank[s] < 3'(ADDRESS_CANDIDATES));
  end

  // queue cells by age, then the incoming group
  logic [CELLS-1:0]                        cell_valid;
  logic [CELLS-1:0][3:0]                   cell_rank;
  logic [CELLS-1:0][2:0]                   cell_pending;
  logic [CELLS-1:0]                        cell_started;
  logic [CELLS-1:0][6:0]                   cell_element;
  logic [CELLS-1:0][COLLECTOR_DEPTH-1:0]   cell_entry;
  logic [CELLS-1:0][SLOT_BITS-1:0]         cell_slot;
  logic [CELLS-1:0]                        cell_index;
  logic [CELLS-1:0][2:0]                   cell_no_bank;
  logic [CELLS-1:0][2:0]                   cell_inplace;
  logic [CELLS-1:0][2:0][4:0]              cell_registers;
  logic [CELLS-1:0][4:0]                   cell_vd;
  logic [CELLS-1:0][2:0]                   cell_pointer;
  logic [2:0]                              group_row;

  // rows move down at the coming edge when the head row leaves
  assign group_row = 3'(count - 4'(shift));

  always_comb begin
    logic [3:0] older_cells;
    older_cells = 4'(sources_taken);
    for (int r = 0; r < ROWS; r++) begin
      cell_valid[r] = |pending[r];
      cell_rank[r] = older_cells;
      older_cells = older_cells + 4'(cell_valid[r]);
      cell_pending[r] = pending[r];
      cell_started[r] = started[r];
      cell_element[r] = element[r];
      cell_entry[r] = entry[r];
      cell_slot[r] = row_slot[r];
      cell_index[r] = row_index[r];
      cell_no_bank[r] = row_no_bank[r];
      cell_inplace[r] = row_inplace[r];
      cell_registers[r] = row_registers[r];
      cell_vd[r] = row_vd[r];
      cell_pointer[r] = 3'(r) - 3'(shift);
    end
    cell_valid[ROWS] = group_valid & |group_operands;
    cell_rank[ROWS] = older_cells;
    cell_pending[ROWS] = group_operands;
    cell_started[ROWS] = 1'b0;
    cell_element[ROWS] = group_element;
    cell_entry[ROWS] = '0;
    cell_slot[ROWS] = group_slot;
    cell_index[ROWS] = group_index;
    cell_no_bank[ROWS] = group_no_bank;
    cell_inplace[ROWS] = group_inplace;
    cell_registers[ROWS] = group_registers;
    cell_vd[ROWS] = group_vd;
    cell_pointer[ROWS] = group_row;
  end

  // candidate j takes the source or the cell of rank j
  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      candidate_t c;
      logic [SOURCES-1:0] source_hit;
      logic [CELLS-1:0] cell_hit;
      logic [1:0] entry_id;
      logic [SLOT_BITS-1:0] owner;
      logic [6:0] number;
      logic [6:0] value;
      logic [2:0] cell_pending_j;
      logic cell_started_j;
      logic [6:0] cell_element_j;
      logic [COLLECTOR_DEPTH-1:0] cell_entry_j;
      logic [SLOT_BITS-1:0] cell_slot_j;
      logic cell_index_j;
      logic [2:0] cell_no_bank_j;
      logic [2:0] cell_inplace_j;
      logic [2:0][4:0] cell_registers_j;
      logic [3:0] cell_vd_j;
      logic [2:0] cell_pointer_j;
      logic [2:0] row_j;
      logic in_queue;
      logic [2:0] rest;
      logic [2:0] usable;
      logic [1:0][1:0] operand;
      logic [1:0] offered;
      logic [2:0][3:0] bank;
      logic scatter;
      logic [4:0] vs1;
      logic [3:0] vd;
      logic [6:0] read_element;
      logic [6:0] target;

      for (int x = 0; x < SOURCES; x++)
        source_hit[x] = source_valid[x] & (source_rank[x] == 3'(j));
      for (int r = 0; r < CELLS; r++)
        cell_hit[r] = cell_valid[r] & (cell_rank[r] == 4'(j));

      // sources and cells by one-hot select
      entry_id = '0;
      owner = '0;
      number = '0;
      value = '0;
      for (int x = 0; x < SOURCES; x++)
        if (source_hit[x]) begin
          entry_id = entry_id | source_entry[x];
          owner = owner | source_slot[x];
          number = number | source_element[x];
          value = value | source_index[x];
        end
      cell_pending_j = '0;
      cell_started_j = 1'b0;
      cell_element_j = '0;
      cell_entry_j = '0;
      cell_slot_j = '0;
      cell_index_j = 1'b0;
      cell_no_bank_j = '0;
      cell_inplace_j = '0;
      cell_registers_j = '0;
      cell_vd_j = '0;
      cell_pointer_j = '0;
      row_j = '0;
      in_queue = 1'b0;
      for (int r = 0; r < CELLS; r++)
        if (cell_hit[r]) begin
          cell_pending_j = cell_pending_j | cell_pending[r];
          cell_started_j = cell_started_j | cell_started[r];
          cell_element_j = cell_element_j | cell_element[r];
          cell_entry_j = cell_entry_j | cell_entry[r];
          cell_slot_j = cell_slot_j | cell_slot[r];
          cell_index_j = cell_index_j | cell_index[r];
          cell_no_bank_j = cell_no_bank_j | cell_no_bank[r];
          cell_inplace_j = cell_inplace_j | cell_inplace[r];
          cell_registers_j = cell_registers_j | cell_registers[r];
          cell_vd_j = cell_vd_j | cell_vd[r][3:0];
          cell_pointer_j = cell_pointer_j | cell_pointer[r];
          if (r < ROWS) begin
            row_j = row_j | 3'(r);
            in_queue = 1'b1;
          end
        end

      // a gather reads vs1[index] into element e, a scatter vs1[e] into index
      scatter = slot_scatter[owner];
      vs1 = slot_vs1[owner];
      vd = slot_vd[owner][3:0];
      read_element = scatter ? number : value;
      target = scatter ? value : number;
      for (int k = 0; k < 3; k++)
        bank[k] = cell_element_j[3:0] + cell_registers_j[k][3:0];

      // reads that would meet an in-place write wait, and two operands in
      // one bank go in turn
      for (int k = 0; k < 3; k++)
        usable[k] = cell_pending_j[k] & ~(cell_inplace_j[k] & ~cell_no_bank_j[k] & inplace_writes[bank[k]]);
      offered[0] = |usable;
      operand[0] = usable[0] ? 2'd0 : (usable[1] ? 2'd1 : 2'd2);
      rest = usable & ~(3'(1) << operand[0]);
      offered[1] = |rest;
      operand[1] = rest[1] ? 2'd1 : 2'd2;
      if (offered[1] && !cell_no_bank_j[operand[0]] && !cell_no_bank_j[operand[1]]
          && bank[operand[0]] == bank[operand[1]])
        offered[1] = 1'b0;

      c = '0;
      if (source_hit != '0) begin
        for (int k = 0; k < CANDIDATES; k++)
          c.same[k] = current[k].valid & current[k].source & (current[k].pointer == 3'(entry_id));
        c.valid = 1'b1;
        c.source = 1'b1;
        c.pointer = 3'(entry_id);
        c.remaining = 3'b001;
        c.offered = 2'b01;
        c.bank[0] = read_element[3:0] + vs1[3:0];
        c.vreg[0] = vs1;
        c.word_low = read_element[5:4];
        c.high = read_element[6];
        c.needs_entry = 1'b1;
        c.dest = target[3:0] + vd;
        c.slot = owner;
        c.target = target;
      end else if (cell_hit != '0) begin
        // the same element may have been granted in the pick of this
        // cycle; the incoming group is new to it
        for (int k = 0; k < CANDIDATES; k++)
          c.same[k] = in_queue & current[k].valid & ~current[k].source & (current[k].pointer == row_j);
        c.valid = |offered;
        c.index = cell_index_j;
        c.pointer = cell_pointer_j;
        c.remaining = cell_pending_j;
        c.offered = offered;
        c.operand = operand;
        for (int p = 0; p < 2; p++) begin
          c.no_bank[p] = cell_no_bank_j[operand[p]];
          c.bank[p] = bank[operand[p]];
          c.vreg[p] = cell_registers_j[operand[p]];
        end
        c.word_low = cell_element_j[5:4];
        c.high = cell_element_j[6];
        c.needs_entry = ~cell_index_j & ~cell_started_j;
        c.entry = cell_entry_j;
        c.dest = cell_element_j[3:0] + cell_vd_j;
        c.slot = cell_slot_j;
        c.target = cell_element_j;
      end
      chosen[j] = c;
    end
  end

  // age of the first candidate orders the lanes in the pick
  always_comb begin
    if (!chosen[0].valid)
      first_age = 4'hf;
    else if (chosen[0].source)
      first_age = 4'h0;
    else
      first_age = 4'(chosen[0].pointer) + 4'(shift) + 4'h1;
  end

endmodule
