module vec_alu
  import vec_pkg::*;
(
  input  logic        clk,
  input  logic [3:0]  func,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result
);

  // decode
  logic subtract;
  logic select_sum;
  logic select_and;
  logic select_or;
  logic select_xor;
  logic select_left;
  logic select_right;
  logic select_bound;
  logic select_less;
  logic select_a;
  logic signed_compare;
  logic take_larger;

  assign subtract = func != INT_ADD;
  assign select_sum = func == INT_ADD || func == INT_SUB;
  assign select_and = func == INT_AND;
  assign select_or = func == INT_OR;
  assign select_xor = func == INT_XOR;
  assign select_left = func == INT_SLL;
  assign select_right = func == INT_SRL || func == INT_SRA;
  assign select_bound = func == INT_MIN || func == INT_MAX || func == INT_MINU || func == INT_MAXU;
  assign select_less = func == INT_SLT || func == INT_SLTU;
  assign select_a = func == INT_MOV || func == 4'd15;
  assign signed_compare = func == INT_MIN || func == INT_MAX || func == INT_SLT;
  assign take_larger = func == INT_MAX || func == INT_MAXU;

  // shift set-up
  // a left shift runs through the right shifter on the reversed operand
  logic [31:0] reversed;
  logic [32:0] shift_source;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_reverse
    assign reversed[bit_index] = operand_a[31 - bit_index];
  end

  assign shift_source = (func == INT_SLL) ? {1'b0, reversed} : {func == INT_SRA && operand_a[31], operand_a};

  // stage 1
  logic        s1_select_sum;
  logic        s1_select_and;
  logic        s1_select_or;
  logic        s1_select_xor;
  logic        s1_select_left;
  logic        s1_select_right;
  logic        s1_select_bound;
  logic        s1_select_less;
  logic        s1_select_a;
  logic        s1_signed_compare;
  logic        s1_take_larger;
  logic        s1_carry_in;
  logic [31:0] s1_a;
  logic [31:0] s1_b;
  logic [31:0] s1_addend;
  logic [32:0] s1_shift_source;

  always_ff @(posedge clk) begin
    s1_select_sum <= select_sum;
    s1_select_and <= select_and;
    s1_select_or <= select_or;
    s1_select_xor <= select_xor;
    s1_select_left <= select_left;
    s1_select_right <= select_right;
    s1_select_bound <= select_bound;
    s1_select_less <= select_less;
    s1_select_a <= select_a;
    s1_signed_compare <= signed_compare;
    s1_take_larger <= take_larger;
    s1_carry_in <= subtract;
    s1_a <= operand_a;
    s1_b <= operand_b;
    s1_addend <= subtract ? ~operand_b : operand_b;
    s1_shift_source <= shift_source;
  end

  // compute
  logic [32:0] sum;
  logic        signed_less;
  logic        unsigned_less;
  logic        less;
  logic [31:0] bound;
  logic [32:0] right_wide;
  logic [31:0] right;
  logic [31:0] left;

  assign sum = 33'(s1_a) + 33'(s1_addend) + 33'(s1_carry_in);
  assign unsigned_less = !sum[32];
  assign signed_less = (s1_a[31] != s1_b[31]) ? s1_a[31] : sum[31];
  assign less = s1_signed_compare ? signed_less : unsigned_less;
  assign bound = (less != s1_take_larger) ? s1_a : s1_b;

  assign right_wide = $unsigned($signed(s1_shift_source) >>> s1_b[4:0]);
  assign right = right_wide[31:0];

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_left
    assign left[bit_index] = right[31 - bit_index];
  end

  logic [31:0] value;

  assign value = ({32{s1_select_sum}} & sum[31:0])
               | ({32{s1_select_and}} & (s1_a & s1_b))
               | ({32{s1_select_or}} & (s1_a | s1_b))
               | ({32{s1_select_xor}} & (s1_a ^ s1_b))
               | ({32{s1_select_left}} & left)
               | ({32{s1_select_right}} & right)
               | ({32{s1_select_bound}} & bound)
               | ({31'd0, s1_select_less && less})
               | ({32{s1_select_a}} & s1_a);

  // stage 2, then delayed to the FMA's latency
  logic [31:0] s2_result;
  logic [31:0] s3_result;

  always_ff @(posedge clk) begin
    s2_result <= value;
    s3_result <= s2_result;
  end

  assign result = s3_result;

endmodule
