module vec_arb_select
  import vec_pkg::*;
  import vec_arb_pkg::*;
(
  // this lane's cells, oldest row first
  input  logic [ROWS-1:0][2:0]                    pending,
  input  logic [ROWS-1:0]                         started,
  input  logic [ROWS-1:0][6:0]                    element,
  input  logic [ROWS-1:0][ENTRY_BITS-1:0]         entry,
  input  logic [ROWS-1:0][SLOT_BITS-1:0]          row_slot,
  input  logic [ROWS-1:0]                         row_index,
  input  logic [ROWS-1:0][2:0]                    row_no_bank,
  input  logic [ROWS-1:0][2:0]                    row_inplace,
  input  logic [ROWS-1:0][2:0][4:0]               row_registers,
  input  logic [ROWS-1:0][4:0]                    row_vd,
  input  logic [ROWS-1:0][2:0][3:0]               bank,
  input  logic [ROWS-1:0][2:0]                    row_same_bank,
  input  logic [ROWS-1:0]                         x_row,
  input  logic [ROWS-1:0]                         y_row,

  // this lane's address unit
  input  logic [ADDRESS_DEPTH-1:0]                waiting,
  input  logic                                    any_waiting,
  input  logic [ADDRESS_DEPTH-1:0][ADDRESS_DEPTH-1:0] older,
  input  logic [ADDRESS_DEPTH-1:0][SLOT_BITS-1:0] address_slot,
  input  logic [ADDRESS_DEPTH-1:0][6:0]           address_element,
  input  logic [ADDRESS_DEPTH-1:0][6:0]           address_index,
  input  logic [2:0]                              free_addresses,

  input  logic [SLOTS-1:0]                        slot_scatter,
  input  logic [SLOTS-1:0][4:0]                   slot_vs1,
  input  logic [SLOTS-1:0][4:0]                   slot_vd,

  // banks whose in-place write lands on the edge that samples a read granted now
  input  logic [BANKS-1:0]                        inplace_writes,

  // collector copy
  input  logic [3:0]                              free_entries,
  input  logic [COLLECTOR_DEPTH-1:0]              first_free,
  input  logic [COLLECTOR_DEPTH-1:0]              second_free,

  output offer_t                                  offer
);

  // oldest waiting address entry
  logic [ADDRESS_DEPTH-1:0] head;
  logic                     head_valid;

  always_comb begin
    for (int a = 0; a < ADDRESS_DEPTH; a++)
      head[a] = waiting[a] & ~|(waiting & older[a]);
    head_valid = any_waiting;
  end

  // fields of one cell by one-hot row select
  typedef struct packed {
    logic                       valid;
    logic [2:0]                 pending;
    logic                       started;
    logic [6:0]                 element;
    logic [ENTRY_BITS-1:0]      entry;
    logic [SLOT_BITS-1:0]       slot;
    logic                       index;
    logic [2:0]                 no_bank;
    logic [2:0]                 inplace;
    logic [2:0][4:0]            registers;
    logic [3:0]                 vd;
    logic [2:0][3:0]            bank;
    logic [2:0]                 same_bank;
  } cell_t;

  function automatic cell_t pick_cell(logic [ROWS-1:0] row);
    cell_t c;
    c = '0;
    for (int r = 0; r < ROWS; r++)
      if (row[r]) begin
        c.valid = 1'b1;
        c.pending = c.pending | pending[r];
        c.started = c.started | started[r];
        c.element = c.element | element[r];
        c.entry = c.entry | entry[r];
        c.slot = c.slot | row_slot[r];
        c.index = c.index | row_index[r];
        c.no_bank = c.no_bank | row_no_bank[r];
        c.inplace = c.inplace | row_inplace[r];
        c.registers = c.registers | row_registers[r];
        c.vd = c.vd | row_vd[r][3:0];
        c.bank = c.bank | bank[r];
        c.same_bank = c.same_bank | row_same_bank[r];
      end
    return c;
  endfunction

  cell_t x_cell;
  cell_t y_cell;

  always_comb x_cell = pick_cell(x_row);
  always_comb y_cell = pick_cell(y_row);

  // banks of a cell's operands, and the reads an in-place write holds back
  logic [2:0][3:0] x_bank;
  logic [2:0][3:0] y_bank;
  logic [2:0]      x_blocked;
  logic [2:0]      y_blocked;

  always_comb
    for (int k = 0; k < 3; k++) begin
      x_bank[k] = x_cell.bank[k];
      y_bank[k] = y_cell.bank[k];
      x_blocked[k] = x_cell.inplace[k] & ~x_cell.no_bank[k] & inplace_writes[x_bank[k]];
      y_blocked[k] = y_cell.inplace[k] & ~y_cell.no_bank[k] & inplace_writes[y_bank[k]];
    end

  // address-unit head: a gather reads vs1[index] into element e, a scatter
  // vs1[e] into element index
  logic [SLOT_BITS-1:0] head_slot;
  logic [6:0]           head_element;
  logic [6:0]           head_index;

  always_comb begin
    head_slot = '0;
    head_element = '0;
    head_index = '0;
    for (int a = 0; a < ADDRESS_DEPTH; a++)
      if (head[a]) begin
        head_slot = head_slot | address_slot[a];
        head_element = head_element | address_element[a];
        head_index = head_index | address_index[a];
      end
  end

  logic       head_scatter;
  logic [4:0] head_vs1;
  logic [3:0] head_vd;
  logic [6:0] head_read;
  logic [6:0] head_target;

  assign head_scatter = slot_scatter[head_slot];
  assign head_vs1 = slot_vs1[head_slot];
  assign head_vd = slot_vd[head_slot][3:0];
  assign head_read = head_scatter ? head_element : head_index;
  assign head_target = head_scatter ? head_index : head_element;

  // X from a cell: its lowest two reads left, less any held back, and only
  // the first of two in one bank
  logic [2:0] x_lowest;
  logic [2:0] x_offered;
  logic [2:0] x_low_read;
  logic [2:0] x_high_read;
  logic       x_same_bank;

  always_comb begin
    x_lowest = x_cell.pending;
    if (&x_cell.pending)
      x_lowest = 3'b011;
    x_offered = x_lowest & ~x_blocked;
    x_low_read = x_offered & (~x_offered + 3'd1);
    x_high_read = x_offered & ~x_low_read;
    x_same_bank = (x_high_read != '0) & ~|(x_offered & x_cell.no_bank)
                & (x_low_read[0] ? (x_high_read[2] ? x_cell.same_bank[1] : x_cell.same_bank[0]) : x_cell.same_bank[2]);
    if (x_same_bank)
      x_high_read = '0;
  end

  // copy and address unit room, from the registered counts
  logic entry_one;
  logic entry_two;
  logic address_one;
  logic address_two;

  assign entry_one = free_entries != '0;
  assign entry_two = free_entries > 4'd1;
  assign address_one = free_addresses != '0;
  assign address_two = free_addresses > 3'd1;

  logic x_needs_entry;
  logic x_allowed;
  logic x_index;

  assign x_index = ~head_valid & x_cell.index;
  assign x_needs_entry = head_valid | (x_cell.valid & ~x_cell.index & ~x_cell.started);
  assign x_allowed = x_index ? address_one : (~x_needs_entry | entry_one);

  function automatic read_t cell_read(cell_t c, logic [2:0][3:0] bank, logic [2:0] operand);
    read_t r;
    int k;
    k = operand[0] ? 0 : (operand[1] ? 1 : 2);
    r.valid = operand != '0;
    r.scalar = c.no_bank[k];
    r.bank = bank[k];
    r.operand = operand;
    r.word = {c.registers[k], c.element[5:4]};
    r.high = c.element[6];
    return r;
  endfunction

  read_t x_first;
  read_t x_second;

  always_comb begin
    if (head_valid) begin
      x_first.valid = 1'b1;
      x_first.scalar = 1'b0;
      x_first.bank = head_read[3:0] + head_vs1[3:0];
      x_first.operand = 3'b001;
      x_first.word = {head_vs1, head_read[5:4]};
      x_first.high = head_read[6];
      x_second = '0;
    end else begin
      x_first = cell_read(x_cell, x_bank, x_low_read);
      x_second = cell_read(x_cell, x_bank, x_high_read);
    end
    x_first.valid = x_first.valid & x_allowed;
    x_second.valid = x_second.valid & x_allowed;
  end

  // Y: the next cell's first read, never one that completes its element
  logic  y_needs_entry;
  logic  y_allowed;
  logic  y_single;
  logic [2:0] y_operand;
  read_t y_read;

  always_comb begin
    y_operand = y_cell.pending & (~y_cell.pending + 3'd1);
    y_single = y_operand == y_cell.pending;
    y_needs_entry = ~y_cell.index & ~y_cell.started;
    if (y_cell.index)
      y_allowed = x_index & x_first.valid ? address_two : address_one;
    else if (y_needs_entry)
      y_allowed = x_needs_entry & x_first.valid ? entry_two : entry_one;
    else
      y_allowed = 1'b1;
    y_read = cell_read(y_cell, y_bank, y_operand);
    y_read.valid = y_read.valid & ~(y_single & ~y_cell.index) & y_allowed
                 & ~|(y_operand & y_blocked) & ~x_second.valid;
  end

  // lane order key: address-unit heads first, then the row of X
  logic [3:0] age;

  always_comb begin
    age = 4'hf;
    if (head_valid)
      age = 4'h0;
    else
      for (int r = 0; r < ROWS; r++)
        if (x_row[r])
          age = 4'(r + 1);
  end

  always_comb begin
    offer = '0;
    offer.reads[0] = x_first;
    offer.reads[1] = x_second.valid ? x_second : y_read;
    offer.second_y = ~x_second.valid;
    offer.age = age;
    offer.x_complete = x_first.valid & (head_valid | (~x_cell.index & ((x_low_read | x_high_read) == x_cell.pending)));
    offer.x_dest = head_valid ? head_target[3:0] + head_vd : x_cell.element[3:0] + x_cell.vd;
    offer.x_source = head_valid;
    offer.x_index = x_index;
    offer.x_inplace = ~head_valid & (x_cell.inplace != '0);
    offer.x_row = x_row;
    offer.x_address = head;
    offer.x_needs_entry = x_needs_entry;
    offer.x_entry = x_needs_entry ? first_free : COLLECTOR_DEPTH'(x_cell.valid) << x_cell.entry;
    offer.x_slot = head_valid ? head_slot : x_cell.slot;
    offer.x_target = head_valid ? head_target : x_cell.element;
    offer.y_row = y_row;
    offer.y_index = y_cell.index;
    offer.y_needs_entry = y_needs_entry;
    offer.y_entry = ~y_needs_entry ? COLLECTOR_DEPTH'(y_cell.valid) << y_cell.entry : (x_needs_entry & x_first.valid ? second_free : first_free);
    offer.y_slot = y_cell.slot;
    offer.y_target = y_cell.element;
  end

endmodule
