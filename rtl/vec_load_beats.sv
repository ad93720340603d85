module vec_load_beats
  import vec_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       load_issue,
  input  logic [SLOT_BITS-1:0]       load_slot,
  input  logic [4:0]                 load_vd,

  input  logic                       ls_ld_valid,
  output logic                       ls_ld_ready,
  input  logic [255:0]               ls_ld_data,

  // write slots taken this cycle, ten cycles ahead of the write
  output logic [BANKS-1:0]           reserve_banks,

  // the beat for the write crossbar, in the cycle before its write
  output logic                       write_valid,
  output logic [4:0]                 write_vd,
  output logic [3:0]                 write_beat,
  output logic [7:0][31:0]           write_data,

  output logic                       done_valid,
  output logic [SLOT_BITS-1:0]       done_slot
);

  // A reservation is made a cycle after it is decided, so that the port's
  // valid never reaches the arbiter. The port is made ready for a reserved
  // beat eight cycles after the reservation, so the beat buffer is one
  // register.
  localparam int LEAD = 8;

  typedef struct packed {
    logic                 valid;
    logic [SLOT_BITS-1:0] slot;
    logic [4:0]           vd;
    logic [3:0]           beat;
  } beat_t;

  logic [SLOTS-1:0][SLOT_BITS-1:0] fifo_slot_q;
  logic [SLOTS-1:0][4:0]           fifo_vd_q;
  logic [SLOT_BITS:0]              tail_q;
  logic [SLOT_BITS:0]              head_q;
  logic [SLOT_BITS:0]              reserve_q;
  logic [3:0]                      reserve_beat_q;
  logic [3:0]                      expected_q;
  beat_t [LEAD-1:0]                lead_q;
  logic [SLOT_BITS-1:0]            offered_slot_q;
  logic [4:0]                      offered_vd_q;
  logic [3:0]                      offered_beat_q;
  logic                            write_valid_q;
  logic [SLOT_BITS-1:0]            write_slot_q;
  logic [4:0]                      write_vd_q;
  logic [3:0]                      write_beat_q;
  logic [255:0]                    data_q;
  logic                            done_valid_q;
  logic [SLOT_BITS-1:0]            done_slot_q;

  logic             ready_q;
  logic [BANKS-1:0] reserve_next;
  logic reserving;
  logic transfer;
  logic missed;
  beat_t reservation;

  // no beat is taken while the core is in reset
  assign ls_ld_ready = ready_q & rst_n;
  assign transfer = ls_ld_ready & ls_ld_valid;
  assign missed = ls_ld_ready & ~ls_ld_valid;
  assign reserving = (reserve_q != tail_q) & ~missed;

  always_comb begin
    reservation.valid = reserving;
    reservation.slot = fifo_slot_q[reserve_q[SLOT_BITS-1:0]];
    reservation.vd = fifo_vd_q[reserve_q[SLOT_BITS-1:0]];
    reservation.beat = reserve_beat_q;
    reserve_next = '0;
    for (int i = 0; i < 8; i++) begin
      logic [3:0] target;
      target = {reserve_beat_q[0], 3'(i)} + reservation.vd[3:0];
      if (reserving)
        reserve_next[target] = 1'b1;
    end
  end

  logic [BANKS-1:0] reserved_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reserved_q <= '0;
    else
      reserved_q <= reserve_next;
  end

  assign reserve_banks = reserved_q;

  // expected beat after this edge
  logic [SLOT_BITS:0] head_next;
  logic [3:0]         expected_next;

  always_comb begin
    head_next = head_q;
    expected_next = expected_q;
    if (transfer) begin
      expected_next = expected_q + 4'd1;
      if (expected_q == 4'd15)
        head_next = head_q + 1'b1;
    end
  end

  // a reservation whose beat is no longer the next one goes unused
  logic offer_next;

  assign offer_next = lead_q[LEAD-1].valid & (head_next != tail_q)
                    & (lead_q[LEAD-1].slot == fifo_slot_q[head_next[SLOT_BITS-1:0]])
                    & (lead_q[LEAD-1].beat == expected_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
      head_q <= '0;
      reserve_q <= '0;
      reserve_beat_q <= '0;
      expected_q <= '0;
      lead_q <= '0;
      ready_q <= 1'b0;
      write_valid_q <= 1'b0;
      done_valid_q <= 1'b0;
    end else begin
      if (load_issue)
        tail_q <= tail_q + 1'b1;

      // a missed beat takes the reservations back to it
      if (missed) begin
        reserve_q <= head_q;
        reserve_beat_q <= expected_q;
      end else if (reserving) begin
        reserve_beat_q <= reserve_beat_q + 4'd1;
        if (reserve_beat_q == 4'd15)
          reserve_q <= reserve_q + 1'b1;
      end

      head_q <= head_next;
      expected_q <= expected_next;
      lead_q <= {lead_q[LEAD-2:0], reservation};
      ready_q <= offer_next;
      write_valid_q <= transfer;
      done_valid_q <= write_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (load_issue) begin
      fifo_slot_q[tail_q[SLOT_BITS-1:0]] <= load_slot;
      fifo_vd_q[tail_q[SLOT_BITS-1:0]] <= load_vd;
    end
    offered_slot_q <= lead_q[LEAD-1].slot;
    offered_vd_q <= lead_q[LEAD-1].vd;
    offered_beat_q <= lead_q[LEAD-1].beat;
    if (transfer) begin
      write_slot_q <= offered_slot_q;
      write_vd_q <= offered_vd_q;
      write_beat_q <= offered_beat_q;
      data_q <= ls_ld_data;
    end
    done_slot_q <= write_slot_q;
  end

  assign write_valid = write_valid_q;
  assign write_vd = write_vd_q;
  assign write_beat = write_beat_q;
  assign write_data = data_q;
  assign done_valid = done_valid_q;
  assign done_slot = done_slot_q;

endmodule
