module vec_fma_multiplier (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  input  logic [74:0] addend,
  output logic [74:0] sum,
  output logic [74:0] carry,
  output logic [74:0] third
);

  // carry-save reduction, three rows to two at each level. the product rows
  // are non-negative and add up to less than 2^48, so until the addend joins
  // no row has a bit above 47. the addend joins at the input of level JOIN,
  // which gives it three levels of time for the alignment shift, and from
  // there on the rows add modulo 2^75. three rows are left for the next stage.
  localparam int ROWS = 24;
  localparam int LEVELS = 6;
  localparam int JOIN = 3;

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      if (step == JOIN) begin
        count = count + 1;
      end
      count = (count / 3) * 2 + count % 3;
    end
    if (level == JOIN) begin
      count = count + 1;
    end
    return count;
  endfunction

  logic [74:0] row [LEVELS+1][ROWS+1];

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int index = 0; index <= ROWS; index++) begin
        row[level][index] = '0;
      end
    end

    // partial products
    for (int index = 0; index < ROWS; index++) begin
      row[0][index] = 75'({24'd0, multiplier[index] ? multiplicand : 24'd0} << index);
    end

    for (int level = 0; level < LEVELS; level++) begin
      if (level == JOIN) begin
        row[level][rows_at(level) - 1] = addend;
      end
      for (int group = 0; group < rows_at(level) / 3; group++) begin
        row[level+1][2*group] = row[level][3*group] ^ row[level][3*group+1] ^ row[level][3*group+2];
        row[level+1][2*group+1] = ((row[level][3*group] & row[level][3*group+1]) | (row[level][3*group] & row[level][3*group+2]) | (row[level][3*group+1] & row[level][3*group+2])) << 1;
        if (level < JOIN) begin
          row[level+1][2*group+1][74:48] = '0;
        end
      end
      for (int index = 3 * (rows_at(level) / 3); index < rows_at(level); index++) begin
        row[level+1][index - (rows_at(level) / 3)] = row[level][index];
      end
    end
  end

  assign sum = row[LEVELS][0];
  assign carry = row[LEVELS][1];
  assign third = row[LEVELS][2];

endmodule
