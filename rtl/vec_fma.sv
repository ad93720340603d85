module vec_fma
  import vec_pkg::*;
(
  input  logic        clk,
  input  logic [3:0]  func,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [31:0] operand_c,
  output logic [31:0] result
);

  localparam logic [31:0] ONE = 32'h3F80_0000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // function mapping
  logic        two_source;
  logic        negate_product;
  logic        negate_addend;
  logic [31:0] multiplier_b;
  logic [31:0] addend;

  assign two_source = func == FP_FADD || func == FP_FSUB;
  assign negate_product = func == FP_FNMSUB || func == FP_FNMADD;
  assign negate_addend = func == FP_FMSUB || func == FP_FNMADD || func == FP_FSUB;
  assign multiplier_b = two_source ? ONE : operand_b;

  always_comb begin
    addend = operand_c;
    if (two_source) begin
      addend = operand_b;
    end else if (func == FP_FMUL) begin
      addend = NEGATIVE_ZERO;
    end
  end

  // unpack
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_inf;
  logic        b_inf;
  logic        c_inf;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;
  logic [23:0] c_mantissa;
  logic [7:0]  c_exponent;
  logic        product_sign;
  logic        addend_sign;

  assign a_zero = operand_a[30:0] == '0;
  assign b_zero = multiplier_b[30:0] == '0;
  assign c_zero = addend[30:0] == '0;
  assign a_inf = operand_a[30:23] == 8'hFF && operand_a[22:0] == '0;
  assign b_inf = multiplier_b[30:23] == 8'hFF && multiplier_b[22:0] == '0;
  assign c_inf = addend[30:23] == 8'hFF && addend[22:0] == '0;
  assign a_nan = operand_a[30:23] == 8'hFF && operand_a[22:0] != '0;
  assign b_nan = multiplier_b[30:23] == 8'hFF && multiplier_b[22:0] != '0;
  assign c_nan = addend[30:23] == 8'hFF && addend[22:0] != '0;
  assign a_mantissa = {operand_a[30:23] != '0, operand_a[22:0]};
  assign b_mantissa = {multiplier_b[30:23] != '0, multiplier_b[22:0]};
  assign c_mantissa = {addend[30:23] != '0, addend[22:0]};
  assign c_exponent = (addend[30:23] == '0) ? 8'd1 : addend[30:23];
  assign product_sign = operand_a[31] ^ multiplier_b[31] ^ negate_product;
  assign addend_sign = addend[31] ^ negate_addend;

  // results that bypass the datapath
  logic        special;
  logic [31:0] special_value;
  logic        invalid;

  assign invalid = (a_inf && b_zero) || (a_zero && b_inf) || ((a_inf || b_inf) && c_inf && product_sign != addend_sign);

  always_comb begin
    special = 1'b1;
    special_value = CANONICAL_NAN;
    if (a_nan || b_nan || c_nan || invalid) begin
      special_value = CANONICAL_NAN;
    end else if (a_inf || b_inf) begin
      special_value = {product_sign, 8'hFF, 23'd0};
    end else if (c_inf) begin
      special_value = {addend_sign, 8'hFF, 23'd0};
    end else if (a_zero || b_zero) begin
      if (c_zero) begin
        special_value = {product_sign && addend_sign, 31'd0};
      end else begin
        special_value = {addend_sign, addend[30:0]};
      end
    end else begin
      special = 1'b0;
    end
  end

  // coarse normalization
  // a subnormal multiplicand moves up by 8 or 16 places, which leaves it at
  // most 7 leading zeros. the product then has its leading one at bit 32 or
  // above, so every bit that can reach the rounding position stays inside
  // the frame, and the sum's own leading zeros are counted after the add.
  logic        a_up_16;
  logic        a_up_8;
  logic        b_up_16;
  logic        b_up_8;
  logic [23:0] a_normalized;
  logic [23:0] b_normalized;

  assign a_up_16 = a_mantissa[23:8] == '0;
  assign a_up_8 = a_mantissa[23:16] == '0 && a_mantissa[15:8] != '0;
  assign b_up_16 = b_mantissa[23:8] == '0;
  assign b_up_8 = b_mantissa[23:16] == '0 && b_mantissa[15:8] != '0;

  always_comb begin
    a_normalized = a_mantissa;
    if (a_up_16) begin
      a_normalized = {a_mantissa[7:0], 16'd0};
    end else if (a_up_8) begin
      a_normalized = {a_mantissa[15:0], 8'd0};
    end
    b_normalized = b_mantissa;
    if (b_up_16) begin
      b_normalized = {b_mantissa[7:0], 16'd0};
    end else if (b_up_8) begin
      b_normalized = {b_mantissa[15:0], 8'd0};
    end
  end

  // exponents
  // the sum is framed on 74 bits with the product in bits 47:0, and the top
  // exponent is the biased exponent of bit 73. the distance is how far the
  // addend moves down from the top of the frame.
  logic [7:0]         a_exponent;
  logic [7:0]         b_exponent;
  logic [5:0]         product_shift;
  logic signed [10:0] product_top;
  logic signed [10:0] distance;
  logic [6:0]         align_shift;

  assign a_exponent = (operand_a[30:23] == '0) ? 8'd1 : operand_a[30:23];
  assign b_exponent = (multiplier_b[30:23] == '0) ? 8'd1 : multiplier_b[30:23];
  assign product_shift = 6'({a_up_16, a_up_8, 3'd0}) + 6'({b_up_16, b_up_8, 3'd0});
  assign product_top = 11'(a_exponent) + 11'(b_exponent) - 11'sd100 - 11'(product_shift);
  assign distance = 11'(a_exponent) + 11'(b_exponent) - 11'(c_exponent) - 11'sd100 - 11'(product_shift);

  // at 74 places or more every addend bit is below the frame
  always_comb begin
    align_shift = 7'd0;
    if (distance >= 11'sd74) begin
      align_shift = 7'd74;
    end else if (distance > 11'sd0) begin
      align_shift = distance[6:0];
    end
  end

  // trailing zeros of the addend, for its sticky bit
  logic [23:0] c_reversed;
  logic [4:0]  c_trailing;

  for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : g_c_reverse
    assign c_reversed[bit_index] = c_mantissa[23 - bit_index];
  end

  vec_leading_zeros #(.WIDTH(24)) u_c_trailing (
    .value(c_reversed),
    .count(c_trailing)
  );

  // stage 1
  logic [23:0]        s1_a_mantissa;
  logic [23:0]        s1_b_mantissa;
  logic signed [10:0] s1_product_top;
  logic               s1_frame_on_addend;
  logic [6:0]         s1_align_shift;
  logic [23:0]        s1_c_mantissa;
  logic [4:0]         s1_c_trailing;
  logic [7:0]         s1_c_exponent;
  logic               s1_c_zero;
  logic               s1_subtract;
  logic               s1_product_sign;
  logic               s1_addend_sign;
  logic               s1_special;
  logic [31:0]        s1_special_value;

  always_ff @(posedge clk) begin
    s1_a_mantissa <= a_normalized;
    s1_b_mantissa <= b_normalized;
    s1_product_top <= product_top;
    s1_frame_on_addend <= !c_zero && distance < 11'sd0;
    s1_align_shift <= align_shift;
    s1_c_mantissa <= c_mantissa;
    s1_c_trailing <= c_trailing;
    s1_c_exponent <= c_exponent;
    s1_c_zero <= c_zero;
    s1_subtract <= product_sign ^ addend_sign;
    s1_product_sign <= product_sign;
    s1_addend_sign <= addend_sign;
    s1_special <= special;
    s1_special_value <= special_value;
  end

  // align the addend
  // for a subtraction the addend goes in inverted, so the sum is one less
  // than the difference. bits below the frame only set the sticky bit, which
  // follows from the shift and the addend's trailing zeros.
  logic [73:0] aligned_addend;
  logic [74:0] addend_term;
  logic        addend_sticky;

  assign aligned_addend = {s1_c_mantissa, 50'd0} >> s1_align_shift;
  assign addend_term = s1_subtract ? ~{1'b0, aligned_addend} : {1'b0, aligned_addend};
  assign addend_sticky = !s1_c_zero && s1_align_shift > 7'd50 + 7'(s1_c_trailing);

  // multiply and add in carry-save form
  logic [74:0] partial_sum;
  logic [74:0] partial_carry;
  logic [74:0] partial_third;

  vec_fma_multiplier u_multiplier (
    .multiplicand(s1_a_mantissa),
    .multiplier(s1_b_mantissa),
    .addend(addend_term),
    .sum(partial_sum),
    .carry(partial_carry),
    .third(partial_third)
  );

  // frame
  // an addend more than 27 above the product stays at the top of the frame,
  // and the product then only rounds, so the frame follows the addend. a zero
  // addend with a product below 2^-151 rounds to zero.
  logic signed [10:0] top_exponent;
  logic signed [10:0] limit;
  logic [6:0]         limit_short;
  logic               underflow_zero;

  assign top_exponent = s1_frame_on_addend ? 11'(s1_c_exponent) : s1_product_top;
  assign underflow_zero = s1_c_zero && s1_product_top < 11'sd1;
  assign limit = top_exponent - 11'sd1;
  assign limit_short = (limit > 11'sd127) ? 7'd127 : limit[6:0];

  // stage 2
  logic [74:0]        s2_sum;
  logic [74:0]        s2_carry;
  logic [74:0]        s2_third;
  logic               s2_addend_sticky;
  logic               s2_subtract;
  logic               s2_carry_in;
  logic               s2_product_sign;
  logic               s2_addend_sign;
  logic signed [10:0] s2_top_exponent;
  logic [6:0]         s2_limit;
  logic               s2_special;
  logic [31:0]        s2_special_value;

  always_ff @(posedge clk) begin
    s2_sum <= partial_sum;
    s2_carry <= partial_carry;
    s2_third <= partial_third;
    s2_addend_sticky <= addend_sticky;
    s2_subtract <= s1_subtract;
    s2_carry_in <= s1_subtract && !addend_sticky;
    s2_product_sign <= s1_product_sign;
    s2_addend_sign <= s1_addend_sign;
    s2_top_exponent <= top_exponent;
    s2_limit <= limit_short;
    s2_special <= s1_special || underflow_zero;
    s2_special_value <= s1_special ? s1_special_value : {s1_product_sign, 31'd0};
  end

  // last carry-save level
  logic [74:0] x;
  logic [74:0] y;

  assign x = s2_sum ^ s2_carry ^ s2_third;
  assign y = ((s2_sum & s2_carry) | (s2_sum & s2_third) | (s2_carry & s2_third)) << 1;

  // add
  // the forward sum is x + y + carry_in. when a subtraction comes out
  // negative, the magnitude is the complement of x + y, whatever the sticky
  // bit. the sum is built in blocks of 8 bits from the top of the magnitude
  // (the lowest block has 2), each with both carries in, and every block
  // counts the leading zeros and leading ones of both, so the count is
  // chosen by the block carries instead of waiting for the whole sum.
  localparam int BLOCKS = 10;

  logic [BLOCKS-1:0] block_generate;
  logic [BLOCKS-1:0] block_carry_out;
  logic [7:0]        block_sum_0 [BLOCKS];
  logic [7:0]        block_sum_1 [BLOCKS];
  logic [3:0]        zeros_0 [BLOCKS];
  logic [3:0]        zeros_1 [BLOCKS];
  logic [3:0]        ones_0 [BLOCKS];
  logic [3:0]        ones_1 [BLOCKS];

  for (genvar block = 0; block < BLOCKS - 1; block++) begin : g_block
    localparam int LOW = 66 - 8 * block;
    logic [8:0] with_0;
    logic [8:0] with_1;
    logic [7:0] inverse_0;
    logic [7:0] inverse_1;

    assign with_0 = 9'(x[LOW +: 8]) + 9'(y[LOW +: 8]);
    assign with_1 = 9'(x[LOW +: 8]) + 9'(y[LOW +: 8]) + 9'd1;
    assign block_sum_0[block] = with_0[7:0];
    assign block_sum_1[block] = with_1[7:0];
    assign block_generate[block] = with_0[8];
    assign block_carry_out[block] = with_1[8];
    assign inverse_0 = ~with_0[7:0];
    assign inverse_1 = ~with_1[7:0];

    vec_leading_zeros #(.WIDTH(8)) u_zeros_0 (.value(with_0[7:0]), .count(zeros_0[block]));
    vec_leading_zeros #(.WIDTH(8)) u_zeros_1 (.value(with_1[7:0]), .count(zeros_1[block]));
    vec_leading_zeros #(.WIDTH(8)) u_ones_0 (.value(inverse_0), .count(ones_0[block]));
    vec_leading_zeros #(.WIDTH(8)) u_ones_1 (.value(inverse_1), .count(ones_1[block]));
  end

  // lowest block, bits 1:0
  logic [2:0] low_with_0;
  logic [2:0] low_with_1;
  logic [1:0] low_zeros_0;
  logic [1:0] low_zeros_1;
  logic [1:0] low_ones_0;
  logic [1:0] low_ones_1;

  assign low_with_0 = 3'(x[1:0]) + 3'(y[1:0]);
  assign low_with_1 = 3'(x[1:0]) + 3'(y[1:0]) + 3'd1;
  assign block_sum_0[BLOCKS-1] = {6'd0, low_with_0[1:0]};
  assign block_sum_1[BLOCKS-1] = {6'd0, low_with_1[1:0]};
  assign block_generate[BLOCKS-1] = low_with_0[2];
  assign block_carry_out[BLOCKS-1] = low_with_1[2];

  vec_leading_zeros #(.WIDTH(2)) u_low_zeros_0 (.value(low_with_0[1:0]), .count(low_zeros_0));
  vec_leading_zeros #(.WIDTH(2)) u_low_zeros_1 (.value(low_with_1[1:0]), .count(low_zeros_1));
  vec_leading_zeros #(.WIDTH(2)) u_low_ones_0 (.value(~low_with_0[1:0]), .count(low_ones_0));
  vec_leading_zeros #(.WIDTH(2)) u_low_ones_1 (.value(~low_with_1[1:0]), .count(low_ones_1));

  assign zeros_0[BLOCKS-1] = 4'(low_zeros_0);
  assign zeros_1[BLOCKS-1] = 4'(low_zeros_1);
  assign ones_0[BLOCKS-1] = 4'(low_ones_0);
  assign ones_1[BLOCKS-1] = 4'(low_ones_1);

  // block carries, a prefix over the blocks from the lowest up. a group's
  // pair gives its carry out for a carry in of 0 and of 1.
  logic [BLOCKS-1:0] group_0 [5];
  logic [BLOCKS-1:0] group_1 [5];
  logic [BLOCKS-1:0] carry_in_0;
  logic [BLOCKS-1:0] carry_in_1;
  logic              top_carry_0;
  logic              top_carry_1;

  always_comb begin
    group_0[0] = block_generate;
    group_1[0] = block_carry_out;
    for (int level = 0; level < 4; level++) begin
      for (int block = 0; block < BLOCKS; block++) begin
        if (block + (1 << level) < BLOCKS) begin
          group_0[level+1][block] = group_0[level][block + (1 << level)] ? group_1[level][block] : group_0[level][block];
          group_1[level+1][block] = group_1[level][block + (1 << level)] ? group_1[level][block] : group_0[level][block];
        end else begin
          group_0[level+1][block] = group_0[level][block];
          group_1[level+1][block] = group_1[level][block];
        end
      end
    end
    for (int block = 0; block < BLOCKS - 1; block++) begin
      carry_in_0[block] = group_0[4][block + 1];
      carry_in_1[block] = group_1[4][block + 1];
    end
    carry_in_0[BLOCKS-1] = 1'b0;
    carry_in_1[BLOCKS-1] = 1'b1;
    top_carry_0 = group_0[4][0];
    top_carry_1 = group_1[4][0];
  end

  logic negative;
  logic reverse;
  logic [BLOCKS-1:0] block_carry;

  assign negative = s2_subtract && (x[74] ^ y[74] ^ (s2_carry_in ? top_carry_1 : top_carry_0));
  assign reverse = negative || !s2_carry_in;
  assign block_carry = reverse ? carry_in_0 : carry_in_1;

  // magnitude and block counts
  logic [73:0] magnitude;
  logic [3:0]  block_zeros [BLOCKS];
  logic [BLOCKS-1:0] block_empty;

  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      logic [7:0] chosen;
      chosen = block_carry[block] ? block_sum_1[block] : block_sum_0[block];
      if (negative) begin
        chosen = ~chosen;
        block_zeros[block] = block_carry[block] ? ones_1[block] : ones_0[block];
      end else begin
        block_zeros[block] = block_carry[block] ? zeros_1[block] : zeros_0[block];
      end
      if (block < BLOCKS - 1) begin
        magnitude[66 - 8 * block +: 8] = chosen;
        block_empty[block] = block_zeros[block][3];
      end else begin
        magnitude[1:0] = chosen[1:0];
        block_empty[block] = block_zeros[block][1];
      end
    end
  end

  // leading zeros from the block counts: the upper 64 bits as a tree of
  // eight blocks, then the lower 10
  logic [6:0] upper_zeros;
  logic       upper_empty;
  logic [3:0] lower_zeros;
  logic [6:0] leading_zeros;
  logic       magnitude_zero;

  always_comb begin
    logic [5:0] pair_zeros [4];
    logic [3:0] pair_empty;
    logic [5:0] quad_zeros [2];
    logic [1:0] quad_empty;

    for (int pair = 0; pair < 4; pair++) begin
      pair_empty[pair] = block_empty[2*pair] && block_empty[2*pair+1];
      pair_zeros[pair] = block_empty[2*pair] ? 6'(8 + block_zeros[2*pair+1]) : 6'(block_zeros[2*pair]);
    end
    for (int quad = 0; quad < 2; quad++) begin
      quad_empty[quad] = pair_empty[2*quad] && pair_empty[2*quad+1];
      quad_zeros[quad] = pair_empty[2*quad] ? 6'(16 + pair_zeros[2*quad+1]) : pair_zeros[2*quad];
    end
    upper_empty = quad_empty[0] && quad_empty[1];
    upper_zeros = quad_empty[0] ? 7'(32 + quad_zeros[1]) : 7'(quad_zeros[0]);
    lower_zeros = block_empty[8] ? 4'(8 + block_zeros[9]) : block_zeros[8];
  end

  assign leading_zeros = upper_empty ? 7'(64 + lower_zeros) : upper_zeros;
  assign magnitude_zero = upper_empty && block_empty[8] && block_empty[9];

  // normalization distance, stopping at the subnormal boundary
  logic [6:0] shift;
  logic       normal;

  assign normal = leading_zeros <= s2_limit && !magnitude_zero;
  assign shift = (leading_zeros <= s2_limit) ? leading_zeros : s2_limit;

  // trailing zeros of the forward sum, for the sticky bit after the shift.
  // the lowest set bit of x + y + c is the lowest set bit of
  // (x ^ y) ^ ((x | y) << 1) with c in bit 0 of y. a negative difference is
  // the complement of x + y, whose trailing zeros are those of x + y + 1,
  // and that is the forward sum whenever the sticky bit is clear.
  logic [74:0] y_in;
  logic [73:0] lowest;
  logic [73:0] lowest_reversed;
  logic [6:0]  trailing_zeros;

  assign y_in = {y[74:1], s2_carry_in};
  assign lowest = (x[73:0] ^ y_in[73:0]) ^ {x[72:0] | y_in[72:0], 1'b0};

  for (genvar bit_index = 0; bit_index < 74; bit_index++) begin : g_lowest_reverse
    assign lowest_reversed[bit_index] = lowest[73 - bit_index];
  end

  vec_leading_zeros #(.WIDTH(74)) u_trailing_zeros (
    .value(lowest_reversed),
    .count(trailing_zeros)
  );

  // stage 3
  logic [73:0]        s3_magnitude;
  logic [6:0]         s3_shift;
  logic [6:0]         s3_leading_zeros;
  logic [6:0]         s3_trailing_zeros;
  logic               s3_normal;
  logic signed [10:0] s3_top_exponent;
  logic               s3_sign;
  logic               s3_sticky;
  logic               s3_special;
  logic [31:0]        s3_special_value;

  always_ff @(posedge clk) begin
    s3_magnitude <= magnitude;
    s3_shift <= shift;
    s3_leading_zeros <= leading_zeros;
    s3_trailing_zeros <= trailing_zeros;
    s3_normal <= normal;
    s3_top_exponent <= s2_top_exponent;
    s3_sign <= (negative ? s2_addend_sign : s2_product_sign) && !(magnitude_zero && !s2_addend_sticky);
    s3_sticky <= s2_addend_sticky;
    s3_special <= s2_special;
    s3_special_value <= s2_special_value;
  end

  // normalize
  logic [73:0]        normalized;
  logic signed [10:0] exponent;
  logic               overflow;
  logic [30:0]        truncated;
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic [30:0]        rounded;

  assign normalized = s3_magnitude << s3_shift;
  assign exponent = s3_top_exponent - 11'(s3_leading_zeros);

  // round
  // only a normalized result takes the exponent. a stop at the boundary
  // leaves bit 73 clear and gives a subnormal encoding. the bits shifted
  // below the guard bit are nonzero when the lowest set bit of the
  // magnitude lands at 48 or below.
  assign overflow = s3_normal && exponent > 11'sd254;
  assign truncated = {s3_normal ? exponent[7:0] : 8'd0, normalized[72:50]};
  assign guard = normalized[49];
  assign sticky = s3_sticky || 8'(s3_trailing_zeros) + 8'(s3_shift) <= 8'd48;
  assign round_up = guard && (sticky || truncated[0]);
  assign rounded = truncated + 31'(round_up);

  always_comb begin
    if (s3_special) begin
      result = s3_special_value;
    end else if (overflow) begin
      result = {s3_sign, 8'hFF, 23'd0};
    end else begin
      result = {s3_sign, rounded};
    end
  end

endmodule
