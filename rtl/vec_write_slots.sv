module vec_write_slots
  import vec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // banks written by in-place micro-ops, reserved this cycle
  input  logic [BANKS-1:0] reserve,

  // banks whose in-place write lands on the edge that samples a read
  // granted now
  output logic [BANKS-1:0] inplace_writes
);

  // a write reserved at cycle t lands at E(t+10), on the edge that samples a
  // read granted at t+9
  localparam int STAGES = WRITE_DISTANCE - 1;

  logic [STAGES-1:0][BANKS-1:0] stage_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_q <= '0;
    else
      stage_q <= {stage_q[STAGES-2:0], reserve};
  end

  assign inplace_writes = stage_q[STAGES-1];

endmodule
