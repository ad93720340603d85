module vec_leading_zeros #(
  parameter int WIDTH = 24,
  localparam int COUNT_BITS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]      value,
  output logic [COUNT_BITS-1:0] count
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int PADDED = 1 << LEVELS;

  // the unused low end is filled with ones, so a zero value counts WIDTH.
  logic [PADDED-1:0] padded;

  if (PADDED > WIDTH) begin : g_pad
    assign padded = {value, {(PADDED - WIDTH){1'b1}}};
  end else begin : g_exact
    assign padded = value;
  end

  // binary tree, upper half first
  logic [PADDED-1:0] empty [LEVELS+1];
  logic [LEVELS-1:0] zeros [LEVELS+1][PADDED];

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      empty[level] = '0;
      for (int node = 0; node < PADDED; node++) begin
        zeros[level][node] = '0;
      end
    end

    for (int node = 0; node < PADDED; node++) begin
      empty[0][node] = !padded[node];
    end

    for (int level = 1; level <= LEVELS; level++) begin
      for (int node = 0; node < (PADDED >> level); node++) begin
        empty[level][node] = empty[level-1][2*node+1] && empty[level-1][2*node];
        if (empty[level-1][2*node+1]) begin
          zeros[level][node] = zeros[level-1][2*node] | LEVELS'(1 << (level - 1));
        end else begin
          zeros[level][node] = zeros[level-1][2*node+1];
        end
      end
    end
  end

  assign count = empty[LEVELS][0] ? COUNT_BITS'(WIDTH) : COUNT_BITS'(zeros[LEVELS][0]);

endmodule
