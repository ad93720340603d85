module vec_fma_multiplier (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [47:0] sum,
  output logic [47:0] carry
);

  // the product is left in carry-save form, and the final addition is merged
  // with the addend in the next stage. every row is non-negative and the
  // product is below 2^48, so carries out of bit 47 are always zero.
  localparam int ROWS = 24;
  localparam int LEVELS = 7;

  function automatic int rows_after(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  logic [47:0] row [LEVELS+1][ROWS];

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int index = 0; index < ROWS; index++) begin
        row[level][index] = '0;
      end
    end

    // partial products
    for (int index = 0; index < ROWS; index++) begin
      row[0][index] = {24'd0, multiplier[index] ? multiplicand : 24'd0} << index;
    end

    // carry-save reduction, three rows to two at each level
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < rows_after(level) / 3; group++) begin
        row[level+1][2*group] = row[level][3*group] ^ row[level][3*group+1] ^ row[level][3*group+2];
        row[level+1][2*group+1] = ((row[level][3*group] & row[level][3*group+1]) | (row[level][3*group] & row[level][3*group+2]) | (row[level][3*group+1] & row[level][3*group+2])) << 1;
      end
      for (int index = 3 * (rows_after(level) / 3); index < rows_after(level); index++) begin
        row[level+1][index - (rows_after(level) / 3)] = row[level][index];
      end
    end
  end

  assign sum = row[LEVELS][0];
  assign carry = row[LEVELS][1];

endmodule
