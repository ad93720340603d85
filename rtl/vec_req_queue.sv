module vec_req_queue
  import vec_pkg::*;
  import vec_arb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // a group enters as the youngest row
  input  logic                                  group_valid,
  input  logic [SLOT_BITS-1:0]                  group_slot,
  input  logic [LANES-1:0]                      group_lanes,
  input  logic [LANES-1:0][6:0]                 group_elements,
  input  logic                                  group_index,
  input  logic [2:0]                            group_operands,
  input  logic [2:0]                            group_no_bank,
  input  logic [2:0]                            group_inplace,
  input  logic [2:0][4:0]                       group_registers,
  input  logic [4:0]                            group_vd,
  output logic                                  ready,

  // rows as the arbiter sees them, row r of lane l at [r][l]
  output logic [ROWS-1:0][LANES-1:0][2:0]       pending,
  output logic [ROWS-1:0][LANES-1:0]            started,
  output logic [ROWS-1:0][LANES-1:0][6:0]       element,
  output logic [ROWS-1:0][LANES-1:0][ENTRY_BITS-1:0] entry,
  output logic [ROWS-1:0][SLOT_BITS-1:0]        row_slot,
  output logic [ROWS-1:0]                       row_index,
  output logic [ROWS-1:0][2:0]                  row_no_bank,
  output logic [ROWS-1:0][2:0]                  row_inplace,
  output logic [ROWS-1:0][2:0][4:0]             row_registers,
  output logic [ROWS-1:0][4:0]                  row_vd,
  output logic [ROWS-1:0][LANES-1:0][2:0][3:0]  bank,
  output logic [ROWS-1:0][2:0]                  row_same_bank,

  // rows of X and Y, with the address-unit head ahead of the oldest row
  output logic [LANES-1:0][ROWS-1:0]            x_row,
  output logic [LANES-1:0][ROWS-1:0]            y_row,
  input  logic [LANES-1:0]                      address_next,

  // grants of this cycle, at the rows as they stand before the edge
  input  logic [ROWS-1:0][LANES-1:0][2:0]       clear,
  input  logic [ROWS-1:0][LANES-1:0]            start,
  input  logic [ROWS-1:0][LANES-1:0]            claim,
  input  logic [ROWS-1:0][LANES-1:0][COLLECTOR_DEPTH-1:0] start_entry,

  // the oldest or the next row of a lane loses its last read this cycle
  input  logic [LANES-1:0]                      first_gone,
  input  logic [LANES-1:0]                      second_gone
);

  localparam int COUNT_BITS = $clog2(ROWS + 1);

  logic [ROWS-1:0][LANES-1:0][2:0]                 pending_q;
  logic [ROWS-1:0][LANES-1:0]                      started_q;
  logic [ROWS-1:0][LANES-1:0][6:0]                 element_q;
  logic [ROWS-1:0][LANES-1:0][ENTRY_BITS-1:0]      entry_q;
  logic [ROWS-1:0][SLOT_BITS-1:0]                  slot_q;
  logic [ROWS-1:0]                                 index_q;
  logic [ROWS-1:0][2:0]                            no_bank_q;
  logic [ROWS-1:0][2:0]                            inplace_q;
  logic [ROWS-1:0][2:0][4:0]                       registers_q;
  logic [ROWS-1:0][4:0]                            vd_q;
  logic [ROWS-1:0][LANES-1:0][2:0][3:0]            bank_q;
  logic [ROWS-1:0][2:0]                            same_q;
  logic [LANES-1:0][ROWS-1:0]                      first_q;
  logic [LANES-1:0][ROWS-1:0]                      second_q;
  logic [LANES-1:0][ROWS-1:0]                      x_q;
  logic [LANES-1:0][ROWS-1:0]                      y_q;
  logic [COUNT_BITS-1:0]                           count_q;
  logic                                            head_done_q;
  logic                                            enter;

  assign pending = pending_q;
  assign started = started_q;
  assign element = element_q;
  assign entry = entry_q;
  assign row_slot = slot_q;
  assign row_index = index_q;
  assign row_no_bank = no_bank_q;
  assign row_inplace = inplace_q;
  assign row_registers = registers_q;
  assign row_vd = vd_q;
  assign bank = bank_q;
  assign row_same_bank = same_q;
  assign x_row = x_q;
  assign y_row = y_q;

  // the head row leaves one cycle after its last read is granted
  assign ready = (count_q < COUNT_BITS'(ROWS)) | head_done_q;
  assign enter = group_valid & ready;

  // grants applied in place. An offered cell that has not started takes its
  // offered entry whether or not it is granted, because the entry is read
  // only once the cell has started, so the grant reaches the started flag alone
  logic [ROWS-1:0][LANES-1:0][2:0]                 granted_pending;
  logic [ROWS-1:0][LANES-1:0]                      granted_started;
  logic [ROWS-1:0][LANES-1:0][ENTRY_BITS-1:0]      granted_entry;
  logic [COUNT_BITS-1:0]                           kept;

  always_comb begin
    for (int r = 0; r < ROWS; r++)
      for (int l = 0; l < LANES; l++) begin
        granted_pending[r][l] = pending_q[r][l] & ~clear[r][l];
        granted_started[r][l] = started_q[r][l] | start[r][l];
        granted_entry[r][l] = entry_q[r][l];
        if (claim[r][l]) begin
          granted_entry[r][l] = '0;
          for (int i = 0; i < COLLECTOR_DEPTH; i++)
            if (start_entry[r][l][i])
              granted_entry[r][l] = granted_entry[r][l] | ENTRY_BITS'(i);
        end
      end
    kept = count_q - COUNT_BITS'(head_done_q);
  end

  logic head_done_next;

  // shift and the new row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      count_q <= '0;
      head_done_q <= 1'b0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        if (enter && COUNT_BITS'(r) == kept) begin
          for (int l = 0; l < LANES; l++)
            pending_q[r][l] <= group_lanes[l] ? group_operands : 3'b000;
        end else if (r + 1 < ROWS && head_done_q) begin
          pending_q[r] <= granted_pending[r+1];
        end else if (head_done_q) begin
          pending_q[r] <= '0;
        end else begin
          pending_q[r] <= granted_pending[r];
        end
      end
      count_q <= kept + COUNT_BITS'(enter);
      head_done_q <= head_done_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (enter && COUNT_BITS'(r) == kept) begin
        slot_q[r] <= group_slot;
        index_q[r] <= group_index;
        no_bank_q[r] <= group_no_bank;
        inplace_q[r] <= group_inplace;
        registers_q[r] <= group_registers;
        vd_q[r] <= group_vd;
        same_q[r][0] <= group_registers[0][3:0] == group_registers[1][3:0];
        same_q[r][1] <= group_registers[0][3:0] == group_registers[2][3:0];
        same_q[r][2] <= group_registers[1][3:0] == group_registers[2][3:0];
        for (int l = 0; l < LANES; l++) begin
          started_q[r][l] <= 1'b0;
          element_q[r][l] <= group_elements[l];
          entry_q[r][l] <= '0;
          for (int k = 0; k < 3; k++)
            bank_q[r][l][k] <= group_elements[l][3:0] + group_registers[k][3:0];
        end
      end else if (r + 1 < ROWS && head_done_q) begin
        slot_q[r] <= slot_q[r+1];
        index_q[r] <= index_q[r+1];
        no_bank_q[r] <= no_bank_q[r+1];
        inplace_q[r] <= inplace_q[r+1];
        registers_q[r] <= registers_q[r+1];
        vd_q[r] <= vd_q[r+1];
        same_q[r] <= same_q[r+1];
        started_q[r] <= granted_started[r+1];
        element_q[r] <= element_q[r+1];
        bank_q[r] <= bank_q[r+1];
        entry_q[r] <= granted_entry[r+1];
      end else if (!head_done_q) begin
        started_q[r] <= granted_started[r];
        entry_q[r] <= granted_entry[r];
      end
    end
  end

  // row selects for the next cycle: only the oldest and the next row can
  // lose their last read, so the four oldest live rows after the shift and
  // the new row are found from registered state and the grants only steer
  logic [LANES-1:0][ROWS-1:0] first_next;
  logic [LANES-1:0][ROWS-1:0] second_next;
  logic [LANES-1:0]           head_left;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [ROWS-1:0] live;
      logic [3:0][ROWS-1:0] oldest;
      logic [2:0] seen;
      for (int r = 0; r < ROWS; r++) begin
        if (head_done_q)
          live[r] = (r + 1 < ROWS) ? |pending_q[(r+1)%ROWS][l] : 1'b0;
        else
          live[r] = |pending_q[r][l];
        if (enter && COUNT_BITS'(r) == kept)
          live[r] = group_lanes[l];
      end
      oldest = '0;
      seen = '0;
      for (int r = 0; r < ROWS; r++) begin
        for (int n = 0; n < 4; n++)
          oldest[n][r] = live[r] & (seen == 3'(n));
        if (live[r] && seen != 3'd4)
          seen = seen + 3'd1;
      end
      head_left[l] = ~live[0] | first_gone[l];
      case ({first_gone[l], second_gone[l]})
        2'b00: begin
          first_next[l] = oldest[0];
          second_next[l] = oldest[1];
        end
        2'b01: begin
          first_next[l] = oldest[0];
          second_next[l] = oldest[2];
        end
        2'b10: begin
          first_next[l] = oldest[1];
          second_next[l] = oldest[2];
        end
        default: begin
          first_next[l] = oldest[2];
          second_next[l] = oldest[3];
        end
      endcase
    end

    // the head row is empty after the edge once every lane's oldest row has
    // gone from it
    head_done_next = (kept != '0) & (&head_left);
    if (kept == '0 && enter)
      head_done_next = (group_lanes == '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= '0;
      second_q <= '0;
      x_q <= '0;
      y_q <= '0;
    end else begin
      first_q <= first_next;
      second_q <= second_next;
      for (int l = 0; l < LANES; l++) begin
        x_q[l] <= address_next[l] ? '0 : first_next[l];
        y_q[l] <= address_next[l] ? first_next[l] : second_next[l];
      end
    end
  end

endmodule
