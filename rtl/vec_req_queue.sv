module vec_req_queue
  import vec_pkg::*;
#(
  parameter int ROWS = QUEUE_DEPTH
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // a group enters as the youngest row
  input  logic                               group_valid,
  input  logic [SLOT_BITS-1:0]               group_slot,
  input  logic [LANES-1:0]                   group_lanes,
  input  logic [LANES-1:0][6:0]              group_elements,
  input  logic                               group_index,
  input  logic [2:0]                         group_operands,
  input  logic [2:0]                         group_no_bank,
  input  logic [2:0]                         group_inplace,
  input  logic [2:0][4:0]                    group_registers,
  input  logic [3:0]                         group_dest_base,
  output logic                               ready,

  // rows as the arbiter sees them, row r lane l at r*LANES+l
  output logic [ROWS*LANES-1:0]              valid,
  output logic [ROWS*LANES-1:0]              index_read,
  output logic [ROWS*LANES-1:0]              started,
  output logic [ROWS*LANES-1:0][2:0]         pending,
  output logic [ROWS*LANES-1:0][2:0]         no_bank,
  output logic [ROWS*LANES-1:0][2:0]         inplace,
  output logic [ROWS*LANES-1:0][2:0][3:0]    bank,
  output logic [ROWS*LANES-1:0][3:0]         dest,
  output logic [ROWS*LANES-1:0][6:0]         element,
  output logic [ROWS*LANES-1:0][COLLECTOR_DEPTH-1:0] entry,
  output logic [ROWS-1:0][SLOT_BITS-1:0]     row_slot,
  output logic [ROWS-1:0]                    row_inplace,

  // grants of this cycle
  input  logic [ROWS*LANES-1:0][2:0]         grant,
  input  logic [ROWS*LANES-1:0][COLLECTOR_DEPTH-1:0] new_entry
);

  localparam int CELLS = ROWS * LANES;
  localparam int COUNT_BITS = $clog2(ROWS + 1);

  logic [ROWS-1:0]                     row_valid_q;
  logic [ROWS-1:0][SLOT_BITS-1:0]      row_slot_q;
  logic [ROWS-1:0]                     row_index_q;
  logic [ROWS-1:0][2:0]                row_no_bank_q;
  logic [ROWS-1:0][2:0]                row_inplace_q;
  logic [CELLS-1:0][2:0]               pending_q;
  logic [CELLS-1:0]                    started_q;
  logic [CELLS-1:0][6:0]               element_q;
  logic [CELLS-1:0][2:0][3:0]          bank_q;
  logic [CELLS-1:0][3:0]               dest_q;
  logic [CELLS-1:0][COLLECTOR_DEPTH-1:0] entry_q;
  logic [COUNT_BITS-1:0]               count_q;
  logic                                head_done_q;

  // window: the oldest WINDOW rows of each lane that still have reads
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      int older;
      older = 0;
      for (int r = 0; r < ROWS; r++) begin
        valid[r*LANES+l] = |pending_q[r*LANES+l] && older < WINDOW;
        if (|pending_q[r*LANES+l])
          older++;
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      for (int l = 0; l < LANES; l++) begin
        index_read[r*LANES+l] = row_index_q[r];
        no_bank[r*LANES+l] = row_no_bank_q[r];
        inplace[r*LANES+l] = row_inplace_q[r];
      end
      row_inplace[r] = |row_inplace_q[r];
    end
  end

  assign started = started_q;
  assign pending = pending_q;
  assign bank = bank_q;
  assign dest = dest_q;
  assign element = element_q;
  assign entry = entry_q;
  assign row_slot = row_slot_q;

  // the head row leaves one cycle after its last read is granted
  assign ready = (count_q < COUNT_BITS'(ROWS)) | head_done_q;

  // new row
  logic [LANES-1:0][2:0]      new_pending;
  logic [LANES-1:0][2:0][3:0] new_bank;
  logic [LANES-1:0][3:0]      new_dest;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      new_pending[l] = group_lanes[l] ? group_operands : 3'b000;
      for (int k = 0; k < 3; k++)
        new_bank[l][k] = group_elements[l][3:0] + group_registers[k][3:0];
      new_dest[l] = group_elements[l][3:0] + group_dest_base;
    end
  end

  // grants applied in place, then the shift and the new row
  logic [CELLS-1:0][2:0]                 granted_pending;
  logic [CELLS-1:0]                      granted_started;
  logic [CELLS-1:0][COLLECTOR_DEPTH-1:0] granted_entry;
  logic [COUNT_BITS-1:0]                 kept;
  logic                                  enter;

  always_comb begin
    for (int c = 0; c < CELLS; c++) begin
      granted_pending[c] = pending_q[c] & ~grant[c];
      granted_started[c] = started_q[c] | (|grant[c] & ~index_read[c]);
      granted_entry[c] = started_q[c] ? entry_q[c] : new_entry[c];
    end
    kept = count_q - COUNT_BITS'(head_done_q);
    enter = group_valid & ready;
  end

  logic head_done_next;

  always_comb begin
    logic [2:0] next_head;
    next_head = '0;
    for (int l = 0; l < LANES; l++)
      next_head = next_head | (head_done_q ? granted_pending[LANES+l] : granted_pending[l]);
    head_done_next = (kept != '0) & (next_head == 3'b000);
    if (kept == '0 && enter)
      head_done_next = (group_lanes == '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= '0;
      pending_q <= '0;
      count_q <= '0;
      head_done_q <= 1'b0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        int from;
        from = head_done_q ? r + 1 : r;
        if (enter && COUNT_BITS'(r) == kept) begin
          row_valid_q[r] <= 1'b1;
          for (int l = 0; l < LANES; l++)
            pending_q[r*LANES+l] <= new_pending[l];
        end else if (from < ROWS) begin
          row_valid_q[r] <= row_valid_q[from];
          for (int l = 0; l < LANES; l++)
            pending_q[r*LANES+l] <= granted_pending[from*LANES+l];
        end else begin
          row_valid_q[r] <= 1'b0;
          for (int l = 0; l < LANES; l++)
            pending_q[r*LANES+l] <= '0;
        end
      end
      count_q <= kept + COUNT_BITS'(enter);
      head_done_q <= head_done_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      int from;
      from = head_done_q ? r + 1 : r;
      if (enter && COUNT_BITS'(r) == kept) begin
        row_slot_q[r] <= group_slot;
        row_index_q[r] <= group_index;
        row_no_bank_q[r] <= group_no_bank;
        row_inplace_q[r] <= group_inplace;
        for (int l = 0; l < LANES; l++) begin
          started_q[r*LANES+l] <= 1'b0;
          element_q[r*LANES+l] <= group_elements[l];
          bank_q[r*LANES+l] <= new_bank[l];
          dest_q[r*LANES+l] <= new_dest[l];
          entry_q[r*LANES+l] <= '0;
        end
      end else if (from < ROWS) begin
        row_slot_q[r] <= row_slot_q[from];
        row_index_q[r] <= row_index_q[from];
        row_no_bank_q[r] <= row_no_bank_q[from];
        row_inplace_q[r] <= row_inplace_q[from];
        for (int l = 0; l < LANES; l++) begin
          started_q[r*LANES+l] <= granted_started[from*LANES+l];
          element_q[r*LANES+l] <= element_q[from*LANES+l];
          bank_q[r*LANES+l] <= bank_q[from*LANES+l];
          dest_q[r*LANES+l] <= dest_q[from*LANES+l];
          entry_q[r*LANES+l] <= granted_entry[from*LANES+l];
        end
      end
    end
  end

endmodule
