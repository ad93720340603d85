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

  // subnormal multiplicands are normalized here, so the product is always
  // in [2^46, 2^48)
  logic [4:0] a_shift;
  logic [4:0] b_shift;

  vec_leading_zeros #(.WIDTH(24)) u_a_zeros (
    .value(a_mantissa),
    .count(a_shift)
  );

  vec_leading_zeros #(.WIDTH(24)) u_b_zeros (
    .value(b_mantissa),
    .count(b_shift)
  );

  // exponents
  // the sum is framed on 74 bits with the product in bits 47:0, and the top
  // exponent is the biased exponent of bit 73. the distance is how far the
  // addend moves down from the top of the frame. both are formed from the
  // raw exponents while the leading zeros are counted.
  logic [7:0]         a_exponent;
  logic [7:0]         b_exponent;
  logic signed [10:0] raw_top;
  logic signed [10:0] raw_distance;
  logic [5:0]         product_shift;
  logic signed [10:0] product_top;
  logic signed [10:0] distance;

  assign a_exponent = (operand_a[30:23] == '0) ? 8'd1 : operand_a[30:23];
  assign b_exponent = (multiplier_b[30:23] == '0) ? 8'd1 : multiplier_b[30:23];
  assign raw_top = 11'(a_exponent) + 11'(b_exponent) - 11'sd100;
  assign raw_distance = raw_top - 11'(c_exponent);
  assign product_shift = 6'(a_shift) + 6'(b_shift);
  assign product_top = raw_top - 11'(product_shift);
  assign distance = raw_distance - 11'(product_shift);

  // stage 1
  logic [23:0]        s1_a_mantissa;
  logic [23:0]        s1_b_mantissa;
  logic signed [10:0] s1_product_top;
  logic signed [10:0] s1_distance;
  logic [23:0]        s1_c_mantissa;
  logic [7:0]         s1_c_exponent;
  logic               s1_c_zero;
  logic               s1_product_sign;
  logic               s1_addend_sign;
  logic               s1_special;
  logic [31:0]        s1_special_value;

  always_ff @(posedge clk) begin
    s1_a_mantissa <= a_mantissa << a_shift;
    s1_b_mantissa <= b_mantissa << b_shift;
    s1_product_top <= product_top;
    s1_distance <= distance;
    s1_c_mantissa <= c_mantissa;
    s1_c_exponent <= c_exponent;
    s1_c_zero <= c_zero;
    s1_product_sign <= product_sign;
    s1_addend_sign <= addend_sign;
    s1_special <= special;
    s1_special_value <= special_value;
  end

  // multiply
  logic [47:0] product_sum;
  logic [47:0] product_carry;

  vec_fma_multiplier u_multiplier (
    .multiplicand(s1_a_mantissa),
    .multiplier(s1_b_mantissa),
    .sum(product_sum),
    .carry(product_carry)
  );

  // frame
  // an addend more than 27 above the product stays at the top of the frame,
  // and the product then only rounds, so the frame follows the addend. a zero
  // addend with a product below 2^-151 rounds to zero.
  logic signed [10:0] top_exponent;
  logic signed [10:0] limit;
  logic [6:0]         limit_short;
  logic [6:0]         align_shift;
  logic               align_out;
  logic               underflow_zero;

  assign top_exponent = (s1_c_zero || s1_distance >= 11'sd0) ? s1_product_top : 11'(s1_c_exponent);
  assign underflow_zero = s1_c_zero && s1_product_top < 11'sd1;
  assign limit = top_exponent - 11'sd1;
  assign limit_short = (limit > 11'sd127) ? 7'd127 : limit[6:0];

  always_comb begin
    align_out = 1'b0;
    align_shift = 7'd0;
    if (s1_distance >= 11'sd98) begin
      align_out = 1'b1;
      align_shift = 7'd98;
    end else if (s1_distance > 11'sd0) begin
      align_shift = s1_distance[6:0];
    end
  end

  // align the addend
  logic [97:0] aligned;
  logic [73:0] aligned_addend;
  logic        addend_sticky;
  logic        subtract;

  assign aligned = {s1_c_mantissa, 74'd0} >> align_shift;
  assign aligned_addend = aligned[97:24];
  assign addend_sticky = align_out ? s1_c_mantissa != '0 : aligned[23:0] != '0;
  assign subtract = s1_product_sign ^ s1_addend_sign;

  // merge the addend into the carry-save product
  // for a subtraction both differences are formed in the next stage, and the
  // one that is not negative is kept. addend bits below the frame count as one
  // less in the first, and they never occur when the addend is the larger.
  logic [74:0] product_sum_wide;
  logic [74:0] product_carry_wide;
  logic [74:0] addend_term;
  logic [74:0] forward_sum;
  logic [73:0] forward_carry;
  logic [73:0] reverse_sum;
  logic [72:0] reverse_carry;

  assign product_sum_wide = {27'd0, product_sum};
  assign product_carry_wide = {27'd0, product_carry};
  assign addend_term = subtract ? ~{1'b0, aligned_addend} : {1'b0, aligned_addend};
  assign forward_sum = product_sum_wide ^ product_carry_wide ^ addend_term;
  assign forward_carry = (product_sum_wide[73:0] & product_carry_wide[73:0]) | (product_sum_wide[73:0] & addend_term[73:0]) | (product_carry_wide[73:0] & addend_term[73:0]);
  assign reverse_sum = aligned_addend ^ ~product_sum_wide[73:0] ^ ~product_carry_wide[73:0];
  assign reverse_carry = (aligned_addend[72:0] & ~product_sum_wide[72:0]) | (aligned_addend[72:0] & ~product_carry_wide[72:0]) | (~product_sum_wide[72:0] & ~product_carry_wide[72:0]);

  // stage 2
  logic [74:0]        s2_forward_sum;
  logic [73:0]        s2_forward_carry;
  logic [73:0]        s2_reverse_sum;
  logic [72:0]        s2_reverse_carry;
  logic               s2_addend_sticky;
  logic               s2_subtract;
  logic               s2_product_sign;
  logic               s2_addend_sign;
  logic signed [10:0] s2_top_exponent;
  logic [6:0]         s2_limit;
  logic               s2_special;
  logic [31:0]        s2_special_value;

  always_ff @(posedge clk) begin
    s2_forward_sum <= forward_sum;
    s2_forward_carry <= forward_carry;
    s2_reverse_sum <= reverse_sum;
    s2_reverse_carry <= reverse_carry;
    s2_addend_sticky <= addend_sticky;
    s2_subtract <= subtract;
    s2_product_sign <= s1_product_sign;
    s2_addend_sign <= s1_addend_sign;
    s2_top_exponent <= top_exponent;
    s2_limit <= limit_short;
    s2_special <= s1_special || underflow_zero;
    s2_special_value <= s1_special ? s1_special_value : {s1_product_sign, 31'd0};
  end

  // add
  logic [74:0] forward;
  logic [73:0] reverse;
  logic [73:0] magnitude;
  logic        sum_sign;

  assign forward = s2_forward_sum + {s2_forward_carry, 1'b0} + 75'(s2_subtract && !s2_addend_sticky);
  assign reverse = s2_reverse_sum + {s2_reverse_carry, 1'b1} + 74'd1;

  always_comb begin
    if (s2_subtract && forward[74]) begin
      magnitude = reverse;
      sum_sign = s2_addend_sign;
    end else begin
      magnitude = forward[73:0];
      sum_sign = s2_product_sign;
    end
  end

  logic [6:0] leading_zeros;
  logic       exact_zero;

  vec_leading_zeros #(.WIDTH(74)) u_sum_zeros (
    .value(magnitude),
    .count(leading_zeros)
  );

  assign exact_zero = magnitude == '0 && !s2_addend_sticky;

  // stage 3
  logic [73:0]        s3_magnitude;
  logic [6:0]         s3_leading_zeros;
  logic signed [10:0] s3_top_exponent;
  logic [6:0]         s3_limit;
  logic               s3_sign;
  logic               s3_sticky;
  logic               s3_special;
  logic [31:0]        s3_special_value;

  always_ff @(posedge clk) begin
    s3_magnitude <= magnitude;
    s3_leading_zeros <= leading_zeros;
    s3_top_exponent <= s2_top_exponent;
    s3_limit <= s2_limit;
    s3_sign <= sum_sign && !exact_zero;
    s3_sticky <= s2_addend_sticky;
    s3_special <= s2_special;
    s3_special_value <= s2_special_value;
  end

  // normalize, stopping at the subnormal boundary
  logic [6:0]         shift;
  logic [73:0]        normalized;
  logic signed [10:0] exponent;
  logic               overflow;
  logic [30:0]        truncated;
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic [30:0]        rounded;

  assign shift = (s3_leading_zeros <= s3_limit) ? s3_leading_zeros : s3_limit;
  assign normalized = s3_magnitude << shift;
  assign exponent = s3_top_exponent - 11'(s3_leading_zeros);

  // round
  // only a normalized result takes the exponent. a stop at the boundary
  // leaves bit 73 clear and gives a subnormal encoding.
  assign overflow = normalized[73] && exponent > 11'sd254;
  assign truncated = {normalized[73] ? exponent[7:0] : 8'd0, normalized[72:50]};
  assign guard = normalized[49];
  assign sticky = normalized[48:0] != '0 || s3_sticky;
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
