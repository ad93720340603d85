module vec_arbiter
  import vec_pkg::*;
#(
  parameter int POSITIONS = 80,
  parameter int ROUNDS = 3
) (
  input  logic [POSITIONS-1:0]            valid,
  input  logic [POSITIONS-1:0]            index_read,
  input  logic [POSITIONS-1:0]            started,
  input  logic [POSITIONS-1:0][2:0]       pending,
  input  logic [POSITIONS-1:0][2:0]       no_bank,
  input  logic [POSITIONS-1:0][2:0]       inplace,
  input  logic [POSITIONS-1:0][2:0][3:0]  bank,
  input  logic [POSITIONS-1:0][3:0]       dest,

  input  logic [LANES-1:0][3:0]           free_entries,
  input  logic [LANES-1:0][2:0]           free_addresses,
  input  logic [BANKS-1:0]                store_banks,
  input  logic [BANKS-1:0]                load_banks,
  input  logic [BANKS-1:0]                inplace_writes,

  output logic [POSITIONS-1:0][2:0]       grant,
  output logic [POSITIONS-1:0]            complete,
  output logic [BANKS-1:0]                read_banks
);

  localparam int PER_LANE = POSITIONS / LANES;

  // reads that meet an in-place write on the edge they are sampled
  logic [POSITIONS-1:0][2:0] refused;
  logic [POSITIONS-1:0][2:0] live;

  always_comb begin
    for (int p = 0; p < POSITIONS; p++)
      for (int k = 0; k < 3; k++) begin
        refused[p][k] = inplace[p][k] & ~no_bank[p][k] & inplace_writes[bank[p][k]];
        live[p][k] = valid[p] & pending[p][k];
      end
  end

  // collector entries and address unit entries, counted by age in each lane
  logic [POSITIONS-1:0] allowed;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] entry_rank;
      logic [3:0] index_rank;
      entry_rank = '0;
      index_rank = '0;
      for (int j = 0; j < PER_LANE; j++) begin
        if (!valid[j*LANES+l]) begin
          allowed[j*LANES+l] = 1'b0;
        end else if (index_read[j*LANES+l]) begin
          allowed[j*LANES+l] = index_rank < 4'(free_addresses[l]);
          index_rank = index_rank + 4'd1;
        end else if (started[j*LANES+l]) begin
          allowed[j*LANES+l] = 1'b1;
        end else begin
          allowed[j*LANES+l] = entry_rank < free_entries[l];
          entry_rank = entry_rank + 4'd1;
        end
      end
    end
  end

  // rounds
  logic [ROUNDS:0][POSITIONS-1:0][2:0] granted;
  logic [ROUNDS:0][BANKS-1:0]          busy;
  logic [ROUNDS-1:0][POSITIONS-1:0]    round_complete;

  // the lane and write state after the last round is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROUNDS:0][LANES-1:0][1:0]     ports;
  logic [ROUNDS:0][LANES-1:0]          completed;
  logic [ROUNDS:0][BANKS-1:0]          used;
  /* verilator lint_on UNUSEDSIGNAL */

  assign granted[0] = '0;
  assign ports[0] = {LANES{2'd2}};
  assign completed[0] = '0;
  assign busy[0] = store_banks;
  assign used[0] = load_banks;

  for (genvar r = 0; r < ROUNDS; r++) begin : g_round
    vec_arb_round #(
      .POSITIONS(POSITIONS)
    ) u_round (
      .allowed       (allowed),
      .index_read    (index_read),
      .pending       (live),
      .no_bank       (no_bank),
      .refused       (refused),
      .bank          (bank),
      .dest          (dest),
      .granted       (granted[r]),
      .ports         (ports[r]),
      .completed     (completed[r]),
      .busy          (busy[r]),
      .used          (used[r]),
      .granted_next  (granted[r+1]),
      .complete      (round_complete[r]),
      .ports_next    (ports[r+1]),
      .completed_next(completed[r+1]),
      .busy_next     (busy[r+1]),
      .used_next     (used[r+1])
    );
  end

  assign read_banks = busy[ROUNDS];

  always_comb begin
    grant = granted[ROUNDS];
    complete = '0;
    for (int r = 0; r < ROUNDS; r++)
      complete = complete | round_complete[r];
  end

endmodule
