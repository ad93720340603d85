module vec_collector_copy
  import vec_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic [LANES-1:0][COLLECTOR_DEPTH-1:0]    take,
  input  logic [LANES-1:0][COLLECTOR_DEPTH-1:0]    release_entry,

  output logic [LANES-1:0][3:0]                    free,
  output logic [LANES-1:0][COLLECTOR_DEPTH-1:0]    first_free,
  output logic [LANES-1:0][COLLECTOR_DEPTH-1:0]    second_free
);

  logic [LANES-1:0][COLLECTOR_DEPTH-1:0] busy_q;

  // lowest two free entries of each lane
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic seen_one;
      logic seen_two;
      free[l] = '0;
      first_free[l] = '0;
      second_free[l] = '0;
      seen_one = 1'b0;
      seen_two = 1'b0;
      for (int i = 0; i < COLLECTOR_DEPTH; i++) begin
        if (!busy_q[l][i]) begin
          free[l] = free[l] + 4'd1;
          first_free[l][i] = ~seen_one;
          second_free[l][i] = seen_one & ~seen_two;
          seen_two = seen_two | seen_one;
          seen_one = 1'b1;
        end
      end
    end
  end

  // an entry is taken at the first grant and free again one cycle after the
  // completing grant, which leads the real collector by the read latency
  always_ff @(posedge clk) begin
    if (!rst_n)
      busy_q <= '0;
    else
      for (int l = 0; l < LANES; l++)
        busy_q[l] <= (busy_q[l] | take[l]) & ~release_entry[l];
  end

endmodule
