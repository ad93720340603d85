module vec_slot_table
  import vec_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         issue,
  input  logic [SLOT_BITS-1:0]         issue_slot,
  input  logic                         issue_complete,
  input  logic [7:0]                   issue_elements,
  input  logic [13:0]                  issue_tag,
  input  logic [1:0]                   issue_status,
  output logic                         free_valid,
  output logic [SLOT_BITS-1:0]         free_slot,
  output logic [SLOTS-1:0]             active,
  input  logic [LANES-1:0]             done_lane_valid,
  input  logic [LANES*SLOT_BITS-1:0]   done_lane_slot,
  input  logic                         done_load_valid,
  input  logic [SLOT_BITS-1:0]         done_load_slot,
  input  logic                         done_store_valid,
  input  logic [SLOT_BITS-1:0]         done_store_slot,
  input  logic                         finish,
  input  logic [SLOT_BITS-1:0]         finish_slot,
  output logic                         cpl_valid,
  output logic [15:0]                  cpl_data
);

  logic [SLOTS-1:0] queued;
  logic [13:0] slot_tag [SLOTS];
  logic [1:0] slot_status [SLOTS];
  logic [7:0] slot_remaining [SLOTS];

  logic [LANES-1:0] lane_valid_q;
  logic [SLOT_BITS-1:0] lane_slot_q [LANES];
  logic load_valid_q;
  logic [SLOT_BITS-1:0] load_slot_q;
  logic store_valid_q;
  logic [SLOT_BITS-1:0] store_slot_q;

  logic [3:0] written [SLOTS];
  logic [3:0] decrement [SLOTS];
  logic [SLOTS-1:0] last_written;
  logic [SLOTS-1:0] finished;

  logic [SLOT_BITS-1:0] turn;
  logic send;
  logic [SLOT_BITS-1:0] send_slot;

  // done events, registered at the boundary to the dispatch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= '0;
      load_valid_q <= 1'b0;
      store_valid_q <= 1'b0;
    end else begin
      lane_valid_q <= done_lane_valid;
      load_valid_q <= done_load_valid;
      store_valid_q <= done_store_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      lane_slot_q[i] <= done_lane_slot[i*SLOT_BITS +: SLOT_BITS];
    end
    load_slot_q <= done_load_slot;
    store_slot_q <= done_store_slot;
  end

  // elements written against each slot, counted a cycle before they are subtracted
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [LANES-1:0] hits;
      logic beat;
      for (int i = 0; i < LANES; i++) begin
        hits[i] = lane_valid_q[i] && (lane_slot_q[i] == SLOT_BITS'(s));
      end
      beat = (load_valid_q && (load_slot_q == SLOT_BITS'(s))) || (store_valid_q && (store_slot_q == SLOT_BITS'(s)));
      written[s] = beat ? 4'd8 : 4'($countones(hits));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        decrement[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        decrement[s] <= written[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      last_written[s] = active[s] && (decrement[s] != 4'd0) && (slot_remaining[s] == {4'd0, decrement[s]});
      finished[s] = last_written[s] || (finish && (finish_slot == SLOT_BITS'(s)));
    end
  end

  // first free slot
  always_comb begin
    free_valid = 1'b0;
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!active[s] && !queued[s]) begin
        free_valid = 1'b1;
        free_slot = SLOT_BITS'(s);
      end
    end
  end

  // completion to send, in turn from the last one sent
  always_comb begin
    send = 1'b0;
    send_slot = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      logic [SLOT_BITS-1:0] candidate;
      candidate = turn + SLOT_BITS'(k);
      if (queued[candidate]) begin
        send = 1'b1;
        send_slot = candidate;
      end
    end
  end

  // slot states, a finished slot held until its completion is sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      queued <= '0;
      turn <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (issue && (issue_slot == SLOT_BITS'(s))) begin
          active[s] <= !issue_complete;
          queued[s] <= issue_complete;
        end else if (active[s] && finished[s]) begin
          active[s] <= 1'b0;
          queued[s] <= 1'b1;
        end else if (send && (send_slot == SLOT_BITS'(s))) begin
          queued[s] <= 1'b0;
        end
      end
      if (send) begin
        turn <= send_slot + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (issue && (issue_slot == SLOT_BITS'(s))) begin
        slot_tag[s] <= issue_tag;
        slot_status[s] <= issue_status;
        slot_remaining[s] <= issue_elements;
      end else begin
        slot_remaining[s] <= slot_remaining[s] - {4'd0, decrement[s]};
      end
    end
  end

  // completion port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      cpl_data <= {slot_status[send_slot], slot_tag[send_slot]};
    end
  end

endmodule
