module vec_alu
  import vec_pkg::*;
(
  input  logic        clk,
  input  logic [3:0]  func,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result
);

  // stage 1
  logic [3:0]  s1_func;
  logic [31:0] s1_a;
  logic [31:0] s1_b;

  always_ff @(posedge clk) begin
    s1_func <= func;
    s1_a <= operand_a;
    s1_b <= operand_b;
  end

  // compute
  logic [4:0]  shift;
  logic        signed_less;
  logic        unsigned_less;
  logic [31:0] value;

  assign shift = s1_b[4:0];
  assign signed_less = $signed(s1_a) < $signed(s1_b);
  assign unsigned_less = s1_a < s1_b;

  always_comb begin
    case (s1_func)
      INT_ADD: value = s1_a + s1_b;
      INT_SUB: value = s1_a - s1_b;
      INT_AND: value = s1_a & s1_b;
      INT_OR: value = s1_a | s1_b;
      INT_XOR: value = s1_a ^ s1_b;
      INT_SLL: value = s1_a << shift;
      INT_SRL: value = s1_a >> shift;
      INT_SRA: value = $unsigned($signed(s1_a) >>> shift);
      INT_MIN: value = signed_less ? s1_a : s1_b;
      INT_MAX: value = signed_less ? s1_b : s1_a;
      INT_MINU: value = unsigned_less ? s1_a : s1_b;
      INT_MAXU: value = unsigned_less ? s1_b : s1_a;
      INT_SLT: value = {31'd0, signed_less};
      INT_SLTU: value = {31'd0, unsigned_less};
      default: value = s1_a;
    endcase
  end

  // stage 2, then delayed to the FMA's latency
  logic [31:0] s2_result;
  logic [31:0] s3_result;

  always_ff @(posedge clk) begin
    s2_result <= value;
    s3_result <= s2_result;
  end

  assign result = s3_result;

endmodule
